#!/usr/bin/env python3
# ====================================================================
# plant_short.py: deliberate VDD-VSS via over an engine
# ====================================================================
"""Adds one M7-M6 via of the ground net on a power strap of an engine."""

import argparse
import re
import sys
from pathlib import Path

VIA = "via6_7_544_544_7_2_340_80"
ENGINE = "svx_engine"
# A crossing counts as over an engine only if both nets already have a
# via of their own this close to it, in nm.
NEAR_STRAP = 1000
NEAR_COLUMN = 2000

NET_LINE = re.compile(r"^\s*-\s+(\S+)")
VIA_SHAPE = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class PlantError(Exception):
    pass


def special_nets(lines):
    """{net: (first line, last line)} of the SPECIALNETS section."""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END SPECIALNETS"))
    except StopIteration:
        raise PlantError("the DEF has no SPECIALNETS section") from None
    nets, name = {}, None
    for i in range(start + 1, end):
        match = NET_LINE.match(lines[i])
        if match:
            name = match.group(1)
            nets[name] = [i, i]
        elif name:
            nets[name][1] = i
    return nets


def via_places(lines, span, via):
    places = set()
    for line in lines[span[0]:span[1] + 1]:
        for x, y, name in VIA_SHAPE.findall(line):
            if name == via:
                places.add((int(x), int(y)))
    return places


def engines(lines, master):
    placed = []
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) == master:
            placed.append((match.group(1).replace("\\", ""), int(match.group(3)), int(match.group(4))))
    return placed


def crossing(columns_net, straps_net):
    """Lowest, then leftmost, point of a column of one net on a strap of the other."""
    columns = sorted({x for x, _ in columns_net})
    straps = sorted({y for _, y in straps_net})
    for y in straps:
        for x in columns:
            if (x, y) in columns_net or (x, y) in straps_net:
                continue
            beside_column = any(cx == x and abs(cy - y) <= NEAR_STRAP for cx, cy in columns_net)
            beside_strap = any(sy == y and abs(sx - x) <= NEAR_COLUMN for sx, sy in straps_net)
            if beside_column and beside_strap:
                return x, y
    raise PlantError("no column crosses a strap of the other net next to the grid's own vias")


def plant(lines, net, onto, via, master):
    nets = special_nets(lines)
    for name in (net, onto):
        if name not in nets:
            raise PlantError(f"special net {name} not found")
    own = via_places(lines, nets[net], via)
    other = via_places(lines, nets[onto], via)
    if not own or not other:
        raise PlantError(f"no {via} on {net} or on {onto}")
    x, y = crossing(own, other)

    # new via after the net's ROUTED line
    first, last = nets[net]
    routed = next((i for i in range(first, last + 1) if "+ ROUTED" in lines[i]), None)
    if routed is None:
        raise PlantError(f"special net {net} has no routing")
    text = f"      NEW M6 0 + SHAPE STRIPE ( {x} {y} ) {via}"
    if lines[routed].rstrip().endswith(";"):
        lines[routed] = lines[routed].rstrip()[:-1].rstrip() + "\n"
        text += " ;"
    lines.insert(routed + 1, text + "\n")

    below = [(ox, oy, name) for name, ox, oy in engines(lines, master) if ox <= x and oy <= y]
    return x, y, max(below, default=(0, 0, "no engine"))[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed top DEF, edited in place")
    parser.add_argument("--net", default="VSS", help="net of the planted via")
    parser.add_argument("--onto", default="VDD", help="net of the strap it lands on")
    parser.add_argument("--via", default=VIA)
    parser.add_argument("--master", default=ENGINE)
    args = parser.parse_args()

    try:
        lines = args.def_file.read_text().splitlines(keepends=True)
        x, y, owner = plant(lines, args.net, args.onto, args.via, args.master)
    except (OSError, PlantError) as error:
        sys.exit(f"plant_short: {error}")
    args.def_file.write_text("".join(lines))
    print(f"plant_short: {args.net} {args.via} at ({x / 1000:.3f}, {y / 1000:.3f}) um "
          f"on a {args.onto} strap of {owner}")


if __name__ == "__main__":
    main()
