#!/usr/bin/env python3
# ====================================================================
# mask_changes.py: mask layers that differ between two GDS files
# ====================================================================
"""Names the mask layers on which two layouts of one top differ.

Cells other than the top are compared shape by shape, the top's own
instances by cell and placement, and its own shapes layer by layer.
Around each difference found so, both layouts are flattened on every
layer and compared as merged geometry, so that a via whose enclosures
lie inside metal that stays changes its cut layer only.
"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def layer_names(lyt: Path) -> dict:
    names = {}
    text = lyt.read_text()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path: Path) -> db.Layout:
    layout = db.Layout()
    layout.read(str(path))
    return layout


def layer_keys(layout: db.Layout) -> dict:
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def own_region(cell: db.Cell, index) -> db.Region:
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def changed_cells(old: db.Layout, new: db.Layout, top: str) -> list:
    changed = []
    old_names = {cell.name for cell in old.each_cell()} - {top}
    new_names = {cell.name for cell in new.each_cell()} - {top}
    changed.extend(sorted(old_names ^ new_names))
    old_keys, new_keys = layer_keys(old), layer_keys(new)
    for name in sorted(old_names & new_names):
        old_cell, new_cell = old.cell(name), new.cell(name)
        for key in set(old_keys) | set(new_keys):
            if not (own_region(old_cell, old_keys.get(key)) ^ own_region(new_cell, new_keys.get(key))).is_empty():
                changed.append(name)
                break
    return changed


def instance_windows(old: db.Layout, new: db.Layout, top: str, changed: list) -> list:
    boxes = []
    for layout, other in ((old, new), (new, old)):
        mine, theirs = Counter(), Counter()
        for cell_layout, counter in ((layout, mine), (other, theirs)):
            for instance in cell_layout.cell(top).each_inst():
                name = cell_layout.cell(instance.cell_index).name
                counter[(name, str(instance.cplx_trans))] += 1
        for instance in layout.cell(top).each_inst():
            name = layout.cell(instance.cell_index).name
            key = (name, str(instance.cplx_trans))
            if name in changed or mine[key] > theirs[key]:
                boxes.append(instance.dbbox())
    return boxes


def shape_windows(old: db.Layout, new: db.Layout, top: str) -> list:
    boxes = []
    old_keys, new_keys = layer_keys(old), layer_keys(new)
    for key in set(old_keys) | set(new_keys):
        difference = own_region(old.cell(top), old_keys.get(key)) ^ own_region(new.cell(top), new_keys.get(key))
        for polygon in difference.each():
            boxes.append(polygon.bbox().to_dtype(old.dbu))
    return boxes


def flat_region(layout: db.Layout, top: str, index, window: db.DBox) -> db.Region:
    if index is None:
        return db.Region()
    box = window.to_itype(layout.dbu)
    region = db.Region(layout.begin_shapes_touching(layout.cell(top).cell_index(), index, box))
    return region & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", type=Path, help="GDS before the change")
    parser.add_argument("new", type=Path, help="GDS after the change")
    parser.add_argument("--top", default="", help="top cell; default the only top cell")
    parser.add_argument("--lyt", type=Path, help="KLayout technology file that names the layers")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each difference")
    arguments = parser.parse_args()

    lyt = arguments.lyt or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"
    try:
        names = layer_names(lyt)
        old, new = read(arguments.old), read(arguments.new)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1
    top = arguments.top or old.top_cell().name
    if old.cell(top) is None or new.cell(top) is None:
        print(f"FAIL: top cell {top} is missing from a layout")
        return 1

    changed = changed_cells(old, new, top)
    for name in changed:
        print(f"cell differs: {name}")
    windows = instance_windows(old, new, top, changed) + shape_windows(old, new, top)

    # A changed cell deeper down is looked for over the whole top.
    direct = {old.cell(instance.cell_index).name for instance in old.cell(top).each_inst()}
    if any(name not in direct for name in changed):
        windows.append(old.cell(top).dbbox())
    print(f"differences: {len(changed)} cells, {len(windows)} spots in {top}")

    # Each layer is compared as merged geometry in every window.
    old_keys, new_keys = layer_keys(old), layer_keys(new)
    merged = db.Region([window.enlarged(arguments.margin, arguments.margin).to_itype(old.dbu)
                        for window in windows]).merged()
    masks = []
    for key in sorted(set(old_keys) | set(new_keys)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = 0.0
        spots = 0
        for polygon in merged.each():
            window = polygon.bbox().to_dtype(old.dbu)
            difference = flat_region(old, top, old_keys.get(key), window) ^ flat_region(new, top, new_keys.get(key), window)
            if not difference.is_empty():
                spots += 1
                area += difference.area() * old.dbu * old.dbu
        if spots:
            masks.append(name)
            print(f"layer {name} ({key[0]}/{key[1]}): changed in {spots} windows, {area:.6f} um2")
        else:
            print(f"layer {name} ({key[0]}/{key[1]}): unchanged")
    print(f"masks changed: {', '.join(masks) if masks else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
