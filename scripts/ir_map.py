#!/usr/bin/env python3
# ====================================================================
# ir_map.py: static IR maps per rail and drop check
# ====================================================================
"""Static IR-drop maps of the die, one per rail, at a multiple of peak power."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# A drop below minus this share of the supply means the supply is not
# the one the voltage files were made with.
NEGATIVE_SHARE = 0.01
# Slack in microns for points on an outline's edge.
EDGE = 0.001

EMPTY = (0, 0, 0)
OVER = (255, 255, 255)
RAMP = ((0.0, (0, 0, 255)), (0.25, (0, 255, 255)), (0.5, (0, 255, 0)),
        (0.75, (255, 255, 0)), (1.0, (255, 0, 0)))


class CheckError(Exception):
    pass


# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

def read_voltages(path, rail, supply, scale):
    """Rows of a voltage file as (instance, terminal, x, y, scaled drop in V)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        try:
            header = next(reader, None)
            if header is None:
                raise CheckError(f"{path}: empty")
            if [field.strip() for field in header] != HEADER:
                raise CheckError(f"{path}:1: unexpected header {','.join(header)}")
            for fields in reader:
                line = reader.line_num
                if len(fields) != len(HEADER):
                    raise CheckError(f"{path}:{line}: {len(fields)} fields, expected {len(HEADER)}")
                instance, terminal = fields[0].strip().replace("\\", ""), fields[1].strip()
                try:
                    x, y, voltage = (float(value) for value in fields[3:6])
                except ValueError:
                    raise CheckError(f"{path}:{line}: does not parse: {','.join(fields)}") from None
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise CheckError(f"{path}:{line}: not a finite number: {','.join(fields)}")
                drop = supply - voltage if rail == "VDD" else voltage
                if drop < -NEGATIVE_SHARE * supply:
                    raise CheckError(f"{path}:{line}: voltage {voltage:g} V does not fit a "
                                     f"supply of {supply:g} V")
                rows.append((instance, terminal, x, y, drop * scale))
        except csv.Error as error:
            raise CheckError(f"{path}:{reader.line_num}: {error}") from None
    if not rows:
        raise CheckError(f"{path}: no data rows")
    return rows


def read_def(path):
    """Die box in microns and placed components as name: (master, x, y, orient)."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units or int(units.group(1)) == 0:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    unit = int(units.group(1))
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE | re.DOTALL)
    if not area:
        raise CheckError(f"{path}: no DIEAREA")
    points = [int(value) for value in re.findall(r"-?\d+", area.group(1))]
    if len(points) < 4 or len(points) % 2:
        raise CheckError(f"{path}: DIEAREA does not parse: {area.group(1).strip()}")
    die = (min(points[0::2]) / unit, min(points[1::2]) / unit,
           max(points[0::2]) / unit, max(points[1::2]) / unit)
    components = {}
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.MULTILINE)
    if start:
        end = text.find("END COMPONENTS", start.end())
        if end < 0:
            raise CheckError(f"{path}: no END COMPONENTS")
        for statement in text[start.end():end].split(";"):
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not head:
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              statement)
            location = (int(place.group(1)) / unit, int(place.group(2)) / unit,
                        place.group(3)) if place else (None, None, None)
            components[head.group(1).replace("\\", "")] = (head.group(2),) + location
    return die, components


# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

def transform(orient, width, height):
    """Maps a point of the master's frame, origin at its lower left, to
    the offset from the placed bounding box's lower left."""
    moves = {
        "N": lambda u, v: (u, v),
        "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u),
        "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u),
        "FE": lambda u, v: (height - v, width - u),
    }
    if orient not in moves:
        raise CheckError(f"orientation {orient} is not supported")
    return moves[orient]


def engine_points(rows, outline, name, placement):
    """Engine rows moved into die coordinates for one placed instance."""
    x0, y0, x1, y1 = outline
    width, height = x1 - x0, y1 - y0
    _, px, py, orient = placement
    move = transform(orient, width, height)
    points = []
    for _, _, x, y, drop in rows:
        u, v = move(x - x0, y - y0)
        points.append((px + u, py + v, name, drop))
    return points


# --------------------------------------------------------------------
# Maps
# --------------------------------------------------------------------

def worst(rows):
    return max(rows, key=lambda row: row[-1])


def rail_map(rail, top_rows, engine_rows, die, outline, engines):
    """Combined points of one rail and its figures."""
    x0, y0, x1, y1 = outline
    for _, _, x, y, _ in engine_rows:
        if not (x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE):
            raise CheckError(f"{rail}: engine point ({x:g}, {y:g}) is outside the engine outline "
                             f"({x0:g}, {y0:g}) ({x1:g}, {y1:g})")
    feeds, counts = {}, []
    for name in engines:
        pins = [row for row in top_rows if row[0] == name]
        if not pins:
            raise CheckError(f"{rail}: the top voltage file has no row of engine instance {name}")
        feeds[name] = worst(pins)
        counts.append(len(pins))
    inside = []
    for name, placement in engines.items():
        feed = feeds[name][4]
        inside.extend((x, y, where, drop + feed)
                      for x, y, where, drop in engine_points(engine_rows, outline, name, placement))
    points = [(x, y, "top", drop) for _, _, x, y, drop in top_rows] + inside
    for x, y, where, _ in points:
        if not (die[0] - EDGE <= x <= die[2] + EDGE and die[1] - EDGE <= y <= die[3] + EDGE):
            raise CheckError(f"{rail}: point ({x:g}, {y:g}) of {where} is outside the die")
    return {"top": worst(top_rows), "engine": worst(engine_rows), "feeds": feeds,
            "pins": (min(counts), max(counts)),
            "inside": worst(inside), "combined": worst(points), "points": points}


def tiles(points, die, size):
    """Worst drop per tile as {(column, row): drop} and the grid size."""
    columns = max(1, math.ceil((die[2] - die[0]) / size - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / size - 1e-9))
    grid = {}
    for x, y, _, drop in points:
        key = (min(columns - 1, max(0, int((x - die[0]) / size))),
               min(rows - 1, max(0, int((y - die[1]) / size))))
        if key not in grid or drop > grid[key]:
            grid[key] = drop
    return grid, columns, rows


def colour(share):
    """Ramp colour of a share of the scale, white over its top."""
    if share > 1.0:
        return OVER
    share = max(0.0, share)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return RAMP[-1][1]


# Digits and signs for the scale bar's labels, 3 by 5 pixels.
FONT = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), "%": ("101", "001", "010", "100", "101"),
}


def draw_text(pixels, text, left, top, zoom):
    for index, character in enumerate(text):
        for row, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(zoom):
                        for dx in range(zoom):
                            y = top + row * zoom + dy
                            x = left + (index * 4 + column) * zoom + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = (255, 255, 255)


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def picture(path, grid, columns, rows, top_percent, supply):
    """Heat map of the tiles, north up, with a scale bar from 0 to
    top_percent; tiles over it are white and tiles without points dark."""
    pitch = max(1, min(8, 720 // max(columns, rows)))
    zoom = max(1, pitch // 2)
    label = 4 * zoom * len(f"{top_percent:.2f}%") + 2 * zoom
    bar_left = columns * pitch + 4 * pitch
    width = bar_left + 3 * pitch + zoom + label
    height = rows * pitch
    pixels = [[EMPTY] * width for _ in range(height)]
    for (column, row), drop in grid.items():
        tint = colour(100 * drop / supply / top_percent)
        for y in range((rows - 1 - row) * pitch, (rows - row) * pitch):
            pixels[y][column * pitch:(column + 1) * pitch] = [tint] * pitch
    for y in range(height):
        tint = colour(1.0 - y / max(1, height - 1))
        pixels[y][bar_left:bar_left + 3 * pitch] = [tint] * (3 * pitch)
    text_left = bar_left + 3 * pitch + zoom
    draw_text(pixels, f"{top_percent:.2f}%", text_left, 0, zoom)
    draw_text(pixels, "0%", text_left, height - 5 * zoom, zoom)
    write_png(path, pixels)


# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

def place(row):
    return f"({row[2]:.3f}, {row[3]:.3f}) um"


def feeds_text(pins):
    low, high = pins
    count = f"{low}" if low == high else f"{low} to {high}"
    return f"{count} row{'' if high == 1 else 's'}"


def write_table(path, rail, grid, die, size, supply, scale, sources):
    lines = [f"# Generated by scripts/ir_map.py: worst static {rail} drop per {size:g} um tile "
             f"at {scale:g} times peak power",
             f"# from {sources[0]} and {sources[1]}, each drop scaled by {scale:g}, "
             f"supply {supply:g} V",
             "x_um,y_um,drop_mV,drop_percent"]
    for column, row in sorted(grid, key=lambda key: (key[1], key[0])):
        drop = grid[(column, row)]
        lines.append(f"{die[0] + (column + 0.5) * size:.3f},{die[1] + (row + 0.5) * size:.3f},"
                     f"{1000 * drop:.4f},{100 * drop / supply:.4f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", type=Path, required=True, help="folder of the top's voltage files")
    parser.add_argument("--engine-ir", type=Path, required=True,
                        help="folder of the engine's voltage files")
    parser.add_argument("--top-def", type=Path, required=True, help="final DEF of the top")
    parser.add_argument("--engine-def", type=Path, required=True, help="final DEF of the engine")
    parser.add_argument("--out", type=Path, required=True, help="folder for the maps and summary")
    parser.add_argument("--engine-master", default="svx_engine")
    parser.add_argument("--engines", type=int, default=8, help="engine instances the top must hold")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple of the maps")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop in percent of supply")
    parser.add_argument("--tile", type=float, default=2.0, help="tile side in um")
    arguments = parser.parse_args()

    try:
        if arguments.supply <= 0 or arguments.scale <= 0 or arguments.tile <= 0 or arguments.limit <= 0:
            raise CheckError("--supply, --scale, --tile and --limit must be above zero")
        die, components = read_def(arguments.top_def)
        outline, _ = read_def(arguments.engine_def)
        engines = {name: entry for name, entry in components.items()
                   if entry[0] == arguments.engine_master}
        if not engines:
            raise CheckError(f"{arguments.top_def}: no {arguments.engine_master} component")
        if len(engines) != arguments.engines:
            raise CheckError(f"{arguments.top_def}: {len(engines)} {arguments.engine_master} components, "
                             f"expected {arguments.engines}")
        for name, entry in engines.items():
            if entry[1] is None:
                raise CheckError(f"{arguments.top_def}: {name} is not placed")
        maps = {}
        for rail in RAILS:
            sources = (arguments.top_ir / f"{rail}.voltage.csv", arguments.engine_ir / f"{rail}.voltage.csv")
            top_rows = read_voltages(sources[0], rail, arguments.supply, arguments.scale)
            engine_rows = read_voltages(sources[1], rail, arguments.supply, arguments.scale)
            maps[rail] = rail_map(rail, top_rows, engine_rows, die, outline, engines)
            maps[rail]["sources"] = sources
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    supply, limit = arguments.supply, arguments.limit
    summary = [f"Static IR drop at {arguments.scale:g} times peak power, generated by scripts/ir_map.py",
               f"top DEF {arguments.top_def}, engine DEF {arguments.engine_def}",
               f"supply {supply:g} V, tiles of {arguments.tile:g} um, limit {limit:g}% per rail",
               f"{len(engines)} engine instances of {arguments.engine_master}, outline "
               f"{outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um", ""]
    verdicts, failed = [], []

    def percent(drop):
        return 100 * drop / supply

    for rail in RAILS:
        figures = maps[rail]
        grid, columns, rows = tiles(figures["points"], die, arguments.tile)
        write_table(arguments.out / f"{rail}.csv", rail, grid, die, arguments.tile, supply,
                    arguments.scale, figures["sources"])
        picture(arguments.out / f"{rail}.png", grid, columns, rows, limit, supply)
        top, engine, inside, combined = (figures[key] for key in ("top", "engine", "inside", "combined"))
        feed_name, feed = max(figures["feeds"].items(), key=lambda item: item[1][4])
        where = "the top" if combined[2] == "top" else combined[2]
        summary += [f"{rail} (from {figures['sources'][0]} and {figures['sources'][1]})",
                    f"  top worst       {1000 * top[4]:7.3f} mV {percent(top[4]):6.3f}%  at {place(top)}, "
                    f"{top[0]} {top[1]}",
                    f"  engine worst    {1000 * engine[4]:7.3f} mV {percent(engine[4]):6.3f}%  at "
                    f"{place(engine)} of the engine's own frame, {engine[0]}",
                    f"  worst feed      {1000 * feed[4]:7.3f} mV {percent(feed[4]):6.3f}%  at {place(feed)}, "
                    f"{feed_name} {feed[1]}, the worst of {feeds_text(figures['pins'])} of the top "
                    f"per engine instance",
                    f"  worst in engine {1000 * inside[3]:7.3f} mV {percent(inside[3]):6.3f}%  at "
                    f"({inside[0]:.3f}, {inside[1]:.3f}) um, in {inside[2]}, feed and engine added",
                    f"  combined worst  {1000 * combined[3]:7.3f} mV {percent(combined[3]):6.3f}%  at "
                    f"({combined[0]:.3f}, {combined[1]:.3f}) um, in {where}",
                    f"  limit           {limit:g}%, {'over' if percent(combined[3]) > limit else 'met'}", ""]
        verdicts.append(f"{rail}: combined worst {percent(combined[3]):.2f}% at ({combined[0]:.3f}, "
                        f"{combined[1]:.3f}) um in {where} (top {percent(top[4]):.2f}%, engine "
                        f"{percent(engine[4]):.2f}%), limit {limit:g}%")
        if percent(combined[3]) > limit:
            failed.append(f"{rail} {percent(combined[3]):.2f}%")
    (arguments.out / "summary.txt").write_text("\n".join(summary))

    for line in verdicts:
        print(line)
    if failed:
        print(f"FAIL: static IR drop at {arguments.scale:g} times peak power over {limit:g}% on "
              f"{', '.join(failed)}; maps in {arguments.out}")
        return 1
    print(f"PASS: static IR drop at {arguments.scale:g} times peak power within {limit:g}% on "
          f"{' and '.join(RAILS)}; maps in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
