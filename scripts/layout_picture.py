#!/usr/bin/env python3
# ====================================================================
# layout_picture.py: small PNG of a placed or routed DEF
# ====================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram7_128x64.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="extra LEF, such as a hardened block's abstract")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--hide", action="append", default=[],
                        help="layer to hide, such as M2")
    args = parser.parse_args()

    lines = [f"read_lef {lef}" for lef in KIT_LEFS + args.lef]
    lines.append(f"read_def {args.def_file.resolve()}")
    for layer in args.hide:
        lines.append(f"gui::set_display_controls {{Layers/{layer}}} visible false")
    lines.append("gui::set_display_controls {Instances/Physical/*} visible true")
    # A window that has never been shown has no size, so the area is given.
    lines.append("set die [[ord::get_db_block] getDieArea]")
    lines.append("set unit [[ord::get_db_block] getDbUnitsPerMicron]")
    lines.append("set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "
                 "{expr {double($value) / $unit}}]")
    lines.append(f"save_image -area $area -width {args.width} {args.png_file.resolve()}")
    lines.append("exit")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        run = subprocess.run(["openroad", "-gui", "-no_splash", "-threads", "4", script.name],
                             env=environment, capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if run.returncode != 0 or not args.png_file.is_file():
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"no picture written to {args.png_file}")
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
