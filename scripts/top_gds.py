#!/usr/bin/env python3
# ====================================================================
# top_gds.py: GDS of the routed top with cells and engines
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
]
CELL_GDS = [
    PLATFORM / "gds" / "asap7sc7p5t_28_R_220121a.gds",
    PLATFORM / "gds" / "asap7sc7p5t_28_L_220121a.gds",
    PLATFORM / "gds" / "asap7sc7p5t_28_SL_220121a.gds",
]
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN, PIN = 0, 251


def main():
    parser = argparse.ArgumentParser(description="Merges a routed top DEF with the cells and the hardened blocks.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and its own GDS")
    parser.add_argument("--allow-empty", default="fake.*",
                        help="pattern of cells that may stay without layout")
    args = parser.parse_args()

    # The kit's technology gives the layer map. Its LEF paths are relative
    # to the DEF, so they are set again here with full paths.
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(lef) for lef in LEFS] + [str(Path(lef).resolve()) for lef, _ in args.block]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file.resolve()), options)
    top = layout.top_cell()

    for gds in CELL_GDS:
        layout.read(str(gds))

    # A block's GDS holds its own copies of the standard cells. Those are
    # skipped, so that no cell gets its shapes twice, and only the block's
    # own cell fills the empty one of the DEF.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for _, gds in args.block:
        layout.read(str(Path(gds).resolve()), block_options)

    # Cells that no GDS filled
    allowed = re.compile(args.allow_empty)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    below = set()
    for name in used:
        below.update(layout.cell(index).name for index in layout.cell(name).each_child_cell())
    empty = sorted(name for name in used | below
                   if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
    refused = [name for name in empty if not allowed.fullmatch(name)]
    if refused:
        sys.exit(f"no layout for {len(refused)} cells, such as {', '.join(refused[:5])}")
    for name in empty:
        layout.cell(name).ghost_cell = False

    # The decks read metal on datatype 0 only, so the port shapes, which
    # the DEF reader puts on the pin datatype, are copied there.
    copied = 0
    for number in METAL_LAYERS:
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        target = layout.layer(number, DRAWN)
        for shape in top.shapes(source).each():
            if not shape.is_text():
                top.shapes(target).insert(shape)
                copied += 1

    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.delete_cell_rec(index)
    layout.write(str(args.gds_file))
    print(f"wrote {args.gds_file}: {len(used)} cells in the top, {len(empty)} without layout "
          f"({', '.join(empty)}), {copied} port shapes copied to datatype {DRAWN}")


if __name__ == "__main__":
    main()
