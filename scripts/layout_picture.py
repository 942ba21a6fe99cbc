#!/usr/bin/env python3
# ====================================================================
# layout_picture.py: small PNG of a placed or routed DEF
# ====================================================================

import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram7_128x64.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
]


# --------------------------------------------------------------------
# Palette PNG
# --------------------------------------------------------------------

def read_png(path):
    """Pixels of an 8-bit RGB or RGBA PNG without interlace, as rows of RGB."""
    data = Path(path).read_bytes()
    position, chunks = 8, {}
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.setdefault(kind, []).append(data[position + 8:position + 8 + length])
        position += 12 + length
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[b"IHDR"][0])
    if depth != 8 or colour not in (2, 6) or interlace:
        raise ValueError(f"{path}: unsupported PNG (depth {depth}, colour type {colour})")
    channels = 3 if colour == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks[b"IDAT"])), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + value) & 0xFF
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_palette_png(path, pixels, colours):
    """Writes the picture with its most common colours, each pixel taking the nearest."""
    height, width, _ = pixels.shape
    flat = pixels.reshape(-1, 3).astype(numpy.int32)
    keys = (flat[:, 0] << 16) | (flat[:, 1] << 8) | flat[:, 2]
    values, counts = numpy.unique(keys, return_counts=True)
    chosen = values[numpy.argsort(counts)[::-1][:colours]]
    palette = numpy.stack([(chosen >> 16) & 0xFF, (chosen >> 8) & 0xFF, chosen & 0xFF], axis=1)
    nearest = numpy.zeros(len(flat), dtype=numpy.uint8)
    for start in range(0, len(flat), 65536):
        block = flat[start:start + 65536, None, :] - palette[None, :, :]
        nearest[start:start + 65536] = numpy.argmin((block * block).sum(axis=2), axis=1)
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), nearest.reshape(height, width)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
                           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="extra LEF, such as a hardened block's abstract")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--show", action="append", default=[],
                        help="layer to draw, such as M7; by default only cells and blocks are drawn")
    parser.add_argument("--max-kb", type=int, default=300, help="largest file size in KB")
    parser.add_argument("--colours", type=int, default=16, help="palette size for a picture over that size")
    parser.add_argument("--density", action="store_true",
                        help="draw the placement density over the cells")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die to draw, in microns")
    args = parser.parse_args()

    lines = [f"read_lef {lef}" for lef in KIT_LEFS + args.lef]
    lines.append(f"read_def {args.def_file.resolve()}")
    # The supply straps would cover every cell, so layers are drawn only
    # on request.
    lines.append("gui::set_display_controls {Layers/*} visible false")
    for layer in args.show:
        lines.append(f"gui::set_display_controls {{Layers/{layer}}} visible true")
    lines.append("gui::set_display_controls {Instances/*} visible true")
    lines.append("gui::set_display_controls {Instances/Physical/*} visible false")
    # Cells under about a pixel are not drawn, so on a large die their
    # density can be shown instead.
    if args.density:
        lines.append("gui::set_display_controls {Heat Maps/Placement Density} visible true")
    # A window that has never been shown has no size, so the area is given.
    lines.append("set die [[ord::get_db_block] getDieArea]")
    lines.append("set unit [[ord::get_db_block] getDbUnitsPerMicron]")
    if args.area:
        lines.append("set area {%s}" % " ".join(f"{value:g}" for value in args.area))
    else:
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

    # Cell outlines compress badly in full colour, so a large picture is
    # written again with a small palette.
    if args.png_file.stat().st_size > args.max_kb * 1024:
        write_palette_png(args.png_file, read_png(args.png_file), args.colours)
    size = args.png_file.stat().st_size
    if size > args.max_kb * 1024:
        sys.exit(f"{args.png_file} is {size // 1024} KB, over {args.max_kb} KB")
    print(f"wrote {args.png_file}, {size // 1024} KB")


if __name__ == "__main__":
    main()
