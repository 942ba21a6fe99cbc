#!/usr/bin/env python3
# ====================================================================
# change_picture.py: close view of one spot in two GDS files
# ====================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# M1, V1 and M2 of the kit's GDS, drawn and pin shapes
LAYERS = [
    ("M1", (19, 0), 0x4060ff),
    ("M1 pin", (19, 251), 0x4060ff),
    ("M2", (20, 0), 0xff4040),
    ("V1", (21, 0), 0x101010),
]


def draw(gds: Path, window: db.DBox, size: int) -> lay.LayoutView:
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(str(gds), True)
    view.clear_layers()
    for name, (layer, datatype), colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if name == "V1" else 5
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    return view


def main():
    parser = argparse.ArgumentParser(description="Draws one window of two layouts side by side.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("output", type=Path, help="PNG of both views, before on the left")
    parser.add_argument("--center", type=float, nargs=2, required=True, metavar=("X", "Y"), help="um")
    parser.add_argument("--span", type=float, default=0.6, help="width and height of the window, um")
    parser.add_argument("--size", type=int, default=320, help="pixels of each view")
    arguments = parser.parse_args()

    x, y = arguments.center
    half = arguments.span / 2
    window = db.DBox(x - half, y - half, x + half, y + half)
    parts = []
    for gds in (arguments.before, arguments.after):
        if not gds.is_file():
            print(f"FAIL: no file {gds}")
            return 1
        parts.append(arguments.output.with_suffix(f".{len(parts)}.png"))
        draw(gds, window, arguments.size).save_image(str(parts[-1]), arguments.size, arguments.size)

    # both views in one image, before on the left
    images = [lay.PixelBuffer.read_png(str(part)) for part in parts]
    joined = lay.PixelBuffer(2 * arguments.size + 8, arguments.size)
    joined.fill(0xffffffff)
    for index, image in enumerate(images):
        for row in range(arguments.size):
            for column in range(arguments.size):
                joined.set_pixel(index * (arguments.size + 8) + column, row, image.pixel(column, row))
    joined.write_png(str(arguments.output))
    for part in parts:
        part.unlink()
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
