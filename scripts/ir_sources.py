#!/usr/bin/env python3
# ====================================================================
# ir_sources.py: sign-off supply feed points from the floorplan
# ====================================================================

import argparse
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_HALF = 8.0
STRAP_GAP = 0.7
STRAP_WIDTH = 2.0
STRAP_SPACING = 1.0
POINT_X = (STRAP_GAP + 0.5, STRAP_GAP + STRAP_WIDTH - 0.5,
           STRAP_GAP + STRAP_WIDTH + STRAP_SPACING + 0.5, STRAP_GAP + 2 * STRAP_WIDTH + STRAP_SPACING - 0.5)
POINT_Y = (-6.0, -2.0, 2.0, 6.0)
ENGINE_COPY = "g_engine[0].u_engine"


def read_def(path):
    text = Path(path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    die = (min(numbers[0::2]) / unit, min(numbers[1::2]) / unit,
           max(numbers[0::2]) / unit, max(numbers[1::2]) / unit)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = {}
    for statement in special.split(" ;"):
        name = re.search(r"- (\S+)", statement)
        if not name:
            continue
        shapes = []
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement):
            half = int(width) / 2
            shapes.append((layer, (min(int(x1), int(x2)) - half) / unit, (min(int(y1), int(y2)) - half) / unit,
                           (max(int(x1), int(x2)) + half) / unit, (max(int(y1), int(y2)) + half) / unit))
        vias = [(via, int(x) / unit, int(y) / unit)
                for x, y, via in re.findall(r"(?:ROUTED|NEW) M\d \d+ (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) (\S+)", statement)]
        nets[name.group(1)] = {"shapes": shapes, "vias": vias}
    components = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)
    return die, nets, components


def on_net(nets, net, layer, x, y):
    return any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
               for shape in nets[net]["shapes"])


def top_sources(die, nets):
    """Points spread over each bump's pad on the two M9 straps of its net."""
    sources = {"VDD": [], "VSS": []}
    column = 0
    while BUMP_OFFSET + column * BUMP_PITCH < die[2]:
        row = 0
        while BUMP_OFFSET + row * BUMP_PITCH < die[3]:
            centre_x = die[0] + BUMP_OFFSET + column * BUMP_PITCH
            centre_y = die[1] + BUMP_OFFSET + row * BUMP_PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            side = -1 if net == "VDD" else 1
            for step_x in POINT_X:
                for step_y in POINT_Y:
                    sources[net].append(("M9", round(centre_x + side * step_x, 3), round(centre_y + step_y, 3)))
            row += 1
        column += 1
    return sources


def engine_sources(nets, components, engine_width, engine_height):
    """Points on the engine's M6 straps where the top's via stacks land,
    in the coordinates of the engine, taken from one unmirrored copy."""
    master, origin_x, origin_y, orient = components[ENGINE_COPY]
    if orient != "N":
        raise ValueError(f"{ENGINE_COPY} is {orient}, expected an unmirrored copy")
    sources = {}
    for net in ("VDD", "VSS"):
        points = set()
        for via, x, y in nets[net]["vias"]:
            if (via.startswith("via6_7") and 0 <= x - origin_x <= engine_width
                    and 0 <= y - origin_y <= engine_height):
                points.add(("M6", round(x - origin_x, 3), round(y - origin_y, 3)))
        sources[net] = sorted(points, key=lambda point: (point[1], point[2]))
    return sources


def write_sources(sources, path, origin):
    lines = [f"# feed points for sign-off, written by scripts/ir_sources.py from {origin}", "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points)
        lines.append("]")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes sign-off feed points from the top's floorplan DEF.")
    parser.add_argument("level", choices=("top", "engine"))
    parser.add_argument("top_def", type=Path, help="the top's floorplan or placed DEF")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--engine-lef", type=Path, help="the engine's abstract, for its outline")
    args = parser.parse_args()

    die, nets, components = read_def(args.top_def)
    if args.level == "top":
        sources = top_sources(die, nets)
        layer_note = "M9 straps under the bumps"
    else:
        if not args.engine_lef:
            sys.exit("the engine level needs --engine-lef")
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", args.engine_lef.read_text(), re.M)
        if not size:
            sys.exit(f"no SIZE in {args.engine_lef}")
        sources = engine_sources(nets, components, float(size.group(1)), float(size.group(2)))
        layer_note = "V6 landings of copy 0"

    # Every top point must lie inside the die, on a shape of its own net,
    # so that the floorplan and this file cannot drift apart unseen.
    if args.level == "top":
        outside = [(net, point) for net, points in sources.items() for point in points
                   if not (die[0] <= point[1] <= die[2] and die[1] <= point[2] <= die[3])]
        if outside:
            sys.exit(f"{len(outside)} points lie outside the die, first {outside[0]}")
        stray = [(net, point) for net, points in sources.items() for point in points
                 if not on_net(nets, net, *point)]
        if stray:
            sys.exit(f"{len(stray)} points miss their net's M9, first {stray[0]}")
    if not all(sources.values()):
        sys.exit(f"no {layer_note} found for a net")
    write_sources(sources, args.output, args.top_def.name)
    print(f"{args.output}: " + ", ".join(f"{net} {len(points)} points" for net, points in sources.items()))


if __name__ == "__main__":
    main()
