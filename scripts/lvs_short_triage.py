#!/usr/bin/env python3
# ====================================================================
# lvs_short_triage.py: locate LVS shorts in the routed database
# ====================================================================
"""Places each short that the LVS report names at a layer, a point and a cell."""

import argparse
import itertools
import json
import os
import re
import sys
from dataclasses import dataclass
from pathlib import Path

import klayout.db as db

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ASAP7 stream numbers, datatype 0
GDS_LAYERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95,
}
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# LEF blocks that close with END, by the block they stand in
BLOCKS = {
    None: ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT",
           "ARRAY", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"),
    "MACRO": ("OBS", "DENSITY", "TIMING"),
    "PIN": ("PORT",),
}

CLASSES = ["power to ground", "power to power", "supply to signal", "signal to signal"]
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
# Crossings printed in full for each short
SHOWN = 20
PICTURE_PIXELS = 480


class TriageError(Exception):
    pass


@dataclass
class Shape:
    net: str
    layer: str
    box: db.Box
    owner: str  # "top" or an instance name
    what: str
    master: str = ""
    line: int = 0


# --------------------------------------------------------------------
# Shorts named by the sign-off
# --------------------------------------------------------------------

def split_outside_brackets(text, separator):
    parts, depth, start = [], 0, 0
    for i, character in enumerate(text):
        depth += character in "([" and 1 or character in ")]" and -1 or 0
        if depth == 0 and text.startswith(separator, i):
            parts.append(text[start:i])
            start = i + len(separator)
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def shorts_from_text(text):
    """[(names, hint)] from the text of the lvs check's shorts item."""
    body = text.split(":", 1)[1] if re.match(r"\s*\d+ shorts?:", text) else text
    more = re.search(r" and (\d+) more\s*$", body)
    if more:
        body = body[:more.start()]
    shorts = []
    for entry in split_outside_brackets(body, ", "):
        hint = ""
        match = re.search(r"\s*\((.*)\)\s*$", entry)
        if match:
            entry, hint = entry[:match.start()], match.group(1)
        shorts.append((split_outside_brackets(entry, " to "), hint))
    return shorts, int(more.group(1)) if more else 0


def shorts_from_report(path):
    path = Path(path)
    if path.is_dir():
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise TriageError(f"{path}: {error}") from None
    lvs = report.get("checks", {}).get("lvs")
    if not lvs:
        raise TriageError(f"{path}: no lvs check in this run")
    item = next((item for item in lvs.get("items", []) if item.get("name") == "shorts"), None)
    if item is None:
        raise TriageError(f"{path}: the lvs check has no shorts item (status {lvs.get('status')})")
    if item.get("status") == "pass":
        return [], 0
    return shorts_from_text(item.get("text", ""))


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------

class Library:
    """Layer widths, vias and macro pins, in DEF units once scaled."""

    def __init__(self):
        self.widths = {}     # layer: um
        self.vias = {}       # name: [(layer, DBox)]
        self.macros = {}     # name: {"size", "origin", "class", "pins": {pin: [(layer, DBox)]}}

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TriageError(f"{path}: {error}") from None
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r'"[^"]*"', '""', text)
        stack, layer = [], None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "END":
                if stack:
                    stack.pop()
                continue
            opening = ";" not in words
            kind = stack[-1][0] if stack else None
            if opening and key in ("LAYER", "VIA", "MACRO") and kind is None:
                stack.append((key, words[1]))
                if key == "VIA":
                    self.vias[words[1]] = []
                elif key == "MACRO":
                    self.macros[words[1]] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "class": "", "pins": {}}
                continue
            if opening and key == "PIN" and kind == "MACRO":
                stack.append((key, words[1]))
                self.macros[stack[0][1]]["pins"].setdefault(words[1], [])
                continue
            if opening and key in BLOCKS.get(kind, ()):
                stack.append((key, words[1] if len(words) > 1 else ""))
                continue
            path_kinds = [entry[0] for entry in stack]
            if path_kinds == ["LAYER"] and key == "WIDTH":
                self.widths[stack[0][1]] = float(words[1])
            elif path_kinds in (["VIA"], ["MACRO", "PIN", "PORT"]) and key == "LAYER":
                layer = words[1]
            elif path_kinds in (["VIA"], ["MACRO", "PIN", "PORT"]) and key in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if key == "RECT" and words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                box = db.DBox(min(xs), min(ys), max(xs), max(ys))
                if path_kinds == ["VIA"]:
                    self.vias[stack[0][1]].append((layer, box))
                else:
                    self.macros[stack[0][1]]["pins"][stack[1][1]].append((layer, box))
            elif path_kinds == ["MACRO"] and key == "SIZE":
                self.macros[stack[0][1]]["size"] = (float(words[1]), float(words[3]))
            elif path_kinds == ["MACRO"] and key == "ORIGIN":
                self.macros[stack[0][1]]["origin"] = (float(words[1]), float(words[2]))
            elif path_kinds == ["MACRO"] and key == "CLASS":
                self.macros[stack[0][1]]["class"] = words[1]


# --------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------

def def_name(word):
    return word.replace("\\", "")


def section(text, name):
    """The body of a DEF section and the number of its first line."""
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        return "", 0
    return match.group(1), text.count("\n", 0, match.start(1)) + 1


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def numbered_tokens(statement, first_line):
    words, lines = [], []
    for number, text in enumerate(statement.split("\n"), first_line):
        found = tokens(text)
        words += found
        lines += [number] * len(found)
    return words, lines


def placement(origin, orientation, size):
    """Transformation of a macro placed with its box's lower left at origin."""
    rotation = db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), 0, 0)
    box = rotation * db.Box(0, 0, *size)
    return db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), origin[0] - box.left, origin[1] - box.bottom)


class Design:
    def __init__(self, path, library):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TriageError(f"{path}: {error}") from None
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not re.search(r"^DESIGN\s+\S+", text, re.M) or not units:
            raise TriageError(f"{path}: not a DEF (no DESIGN or UNITS)")
        self.path = path
        self.units = int(units.group(1))
        self.library = library
        self.vias = {name: [(layer, self.scaled(box)) for layer, box in shapes]
                     for name, shapes in library.vias.items()}
        self.read_vias(section(text, "VIAS")[0])
        self.components = self.read_components(section(text, "COMPONENTS")[0])
        self.pins = section(text, "PINS")[0]
        self.nets = {}
        for kind in ("SPECIALNETS", "NETS"):
            body, line = section(text, kind)
            for statement in body.split(";"):
                match = re.match(r"\s*-\s+(\S+)", statement)
                if match:
                    self.nets.setdefault(def_name(match.group(1)), []).append((kind, statement, line))
                line += statement.count("\n")

    def scaled(self, box):
        return db.Box(round(box.left * self.units), round(box.bottom * self.units),
                      round(box.right * self.units), round(box.top * self.units))

    def read_vias(self, text):
        for statement in text.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name, shapes, rule = words[1], [], {}
            i = 2
            while i < len(words):
                if words[i] == "+" and i + 1 < len(words):
                    key = words[i + 1]
                    if key == "RECT":
                        numbers = [int(word) for word in words[i + 3:i + 11] if word not in "()"]
                        shapes.append((words[i + 2], db.Box(*numbers)))
                    elif key == "POLYGON":
                        end = next((j for j in range(i + 3, len(words)) if words[j] == "+"), len(words))
                        numbers = [int(word) for word in words[i + 3:end] if word not in "()*"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((words[i + 2], db.Box(min(xs), min(ys), max(xs), max(ys))))
                    else:
                        end = next((j for j in range(i + 2, len(words)) if words[j] == "+"), len(words))
                        rule[key] = words[i + 2:end]
                    i += 2
                else:
                    i += 1
            if "CUTSIZE" in rule:
                shapes = self.generated_via(rule)
            self.vias[name] = shapes

    @staticmethod
    def generated_via(rule):
        """Metal of a VIARULE via, and its cut array as one box."""
        cut_x, cut_y = map(int, rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = map(int, rule.get("CUTSPACING", ["0", "0"]))
        rows, columns = map(int, rule.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, rule.get("ENCLOSURE", ["0"] * 4)))
        origin = list(map(int, rule.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, rule.get("OFFSET", ["0"] * 4)))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        array = db.Box(-width // 2, -height // 2, width - width // 2, height - height // 2).moved(*origin)
        return [
            (bottom, array.enlarged(enclosure[0], enclosure[1]).moved(offset[0], offset[1])),
            (cut, array),
            (top, array.enlarged(enclosure[2], enclosure[3]).moved(offset[2], offset[3])),
        ]

    def read_components(self, text):
        components = {}
        pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
        for statement in text.split(";"):
            match = pattern.search(statement)
            if match:
                name, master, x, y, orientation = match.groups()
                components[def_name(name)] = (master, (int(x), int(y)), orientation)
        return components

    def macro_trans(self, master, origin, orientation):
        macro = self.library.macros[master]
        size = [round(value * self.units) for value in macro["size"]]
        shift = db.Trans(-round(macro["origin"][0] * self.units), -round(macro["origin"][1] * self.units))
        return placement(origin, orientation, size) * shift

    def use(self, net):
        uses = re.findall(r"\+\s*USE\s+(\w+)", " ".join(entry[1] for entry in self.nets.get(net, [])))
        return uses[0] if uses else "SIGNAL"

    # Shapes of one net

    def shapes(self, net):
        if net not in self.nets:
            raise TriageError(f"{self.path}: no net {net}")
        found = []
        for kind, statement, line in self.nets[net]:
            words, lines = numbered_tokens(statement, line)
            found += self.route_shapes(net, words, lines, kind == "SPECIALNETS")
            found += self.connected_pins(net, words)
        found += self.port_shapes(net)
        return found

    def via_shapes(self, net, name, point, orientation="N"):
        if name not in self.vias:
            raise TriageError(f"{self.path}: via {name} of net {net} is defined neither in the DEF nor in a LEF")
        move = db.Trans(ORIENTATIONS.get(orientation, db.Trans.R0), *point)
        return [Shape(net, layer, move * box, "top", f"via {name}") for layer, box in self.vias[name]]

    @staticmethod
    def wire_shape(net, layer, start, end, width):
        """Box of a wire between two (x, y, extension) points. A diagonal wire gives its bounding box."""
        half = width // 2
        (x1, y1, extension1), (x2, y2, extension2) = sorted([start, end])
        if x1 == x2:
            box = db.Box(x1 - half, y1 - extension1, x2 + half, y2 + extension2)
        elif y1 == y2:
            box = db.Box(x1 - extension1, y1 - half, x2 + extension2, y2 + half)
        else:
            box = db.Box(x1, min(y1, y2), x2, max(y1, y2)).enlarged(half, half)
        return Shape(net, layer, box, "top", f"{layer} wire")

    def route_shapes(self, net, words, lines, special):
        found, i, layer, width, point, routing, last_via = [], 0, None, 0, None, False, None
        marked, start = 0, 0
        while i < len(words):
            for shape in found[marked:]:
                shape.line = lines[start]
            marked, start, word = len(found), i, words[i]
            if word == "+" and i + 1 < len(words):
                key = words[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing, layer, point = True, words[i + 2], None
                    width, i = self.width_after(words, i + 3, layer, special)
                    continue
                if routing and key in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                    continue
                routing = False
                if key == "RECT" and special:
                    numbers = [int(value) for value in words[i + 3:i + 11] if value not in "()"]
                    found.append(Shape(net, words[i + 2], db.Box(*numbers), "top", f"{words[i + 2]} rectangle"))
                elif key == "POLYGON" and special:
                    end = next((j for j in range(i + 3, len(words)) if words[j] == "+"), len(words))
                    numbers = [int(value) for value in words[i + 3:end] if value not in "()"]
                    xs, ys = numbers[0::2], numbers[1::2]
                    found.append(Shape(net, words[i + 2], db.Box(min(xs), min(ys), max(xs), max(ys)), "top",
                                       f"{words[i + 2]} polygon"))
                elif key == "VIA" and special:
                    orientation = words[i + 3] if words[i + 3] in ORIENTATIONS else "N"
                    end = next((j for j in range(i + 3, len(words)) if words[j] == "+"), len(words))
                    numbers = [int(value) for value in words[i + 3:end] if re.fullmatch(r"-?\d+", value)]
                    for x, y in zip(numbers[0::2], numbers[1::2]):
                        found += self.via_shapes(net, words[i + 2], (x, y), orientation)
                i += 2
                continue
            if not routing:
                i += 1
                continue
            if word == "NEW":
                layer, point = words[i + 1], None
                width, i = self.width_after(words, i + 2, layer, special)
            elif word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = width // 2 if not special else 0
                if len(values) > 2 and values[2] != "*":
                    extension = int(values[2])
                if point is not None:
                    found.append(self.wire_shape(net, layer, point, (x, y, extension), width))
                point, i = (x, y, extension), end + 1
            elif word == "RECT" and point is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in words[i + 2:i + 6])
                found.append(Shape(net, layer, db.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                                   "top", f"{layer} patch"))
                i += 7
            elif word == "VIRTUAL":
                end = words.index(")", i)
                values = words[i + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]), 0)
                i = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif word == "DO" and point is not None:
                count_x, count_y, step_x, step_y = (int(words[i + k]) for k in (1, 3, 5, 6))
                for column, row in itertools.product(range(count_x), range(count_y)):
                    if (column or row) and last_via:
                        found += self.via_shapes(net, last_via, (point[0] + column * step_x, point[1] + row * step_y))
                i += 7
            elif word in self.vias and point is not None:
                oriented = i + 1 < len(words) and words[i + 1] in ORIENTATIONS
                found += self.via_shapes(net, word, point[:2], words[i + 1] if oriented else "N")
                last_via, layer = word, self.other_layer(word, layer)
                point = (point[0], point[1], 0)
                i += 2 if oriented else 1
            else:
                i += 1
        for shape in found[marked:]:
            shape.line = lines[start]
        return found

    def width_after(self, words, i, layer, special):
        if special and i < len(words) and re.fullmatch(r"\d+", words[i]):
            return int(words[i]), i + 1
        if layer not in self.library.widths:
            raise TriageError(f"no width for {layer}: give the technology LEF with --lef")
        return round(self.library.widths[layer] * self.units), i

    def other_layer(self, via, layer):
        metals = [name for name, _ in self.vias[via] if name.startswith("M")]
        others = [name for name in metals if name != layer]
        return others[0] if others else layer

    def connected_pins(self, net, words):
        found = []
        end = words.index("+") if "+" in words else len(words)
        for i in range(2, end):
            if words[i] != "(" or i + 3 >= len(words) or words[i + 3] != ")":
                continue
            instance, pin = def_name(words[i + 1]), words[i + 2]
            if instance == "PIN":
                continue
            if instance == "*":
                # Standard cells' supply pins lie under the followpins,
                # so only macros are taken for a wildcard.
                places = [(name, *place) for name, place in self.components.items()
                          if self.library.macros.get(place[0], {}).get("class") == "BLOCK"]
            elif instance in self.components:
                places = [(instance, *self.components[instance])]
            else:
                continue
            for name, master, origin, orientation in places:
                macro = self.library.macros.get(master)
                if not macro or pin not in macro["pins"]:
                    continue
                move = self.macro_trans(master, origin, orientation)
                for layer, box in macro["pins"][pin]:
                    found.append(Shape(net, layer, move * self.scaled(box), name, f"pin {pin}", master))
        return found

    def port_shapes(self, net):
        found = []
        for statement in self.pins.split(";"):
            if not re.search(rf"\+\s*NET\s+{re.escape(net)}(\s|$)", def_name(statement)):
                continue
            words, boxes, i = tokens(statement), [], 0
            while i < len(words):
                if words[i] == "PORT":
                    boxes = []
                elif words[i] == "LAYER":
                    numbers = [int(value) for value in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", value)][:4]
                    boxes.append((words[i + 1], db.Box(*numbers)))
                elif words[i] in ("PLACED", "FIXED", "COVER"):
                    move = db.Trans(ORIENTATIONS.get(words[i + 5], db.Trans.R0), int(words[i + 2]), int(words[i + 3]))
                    found += [Shape(net, layer, move * box, "top", f"port {words[1]}") for layer, box in boxes]
                i += 1
        return found


# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

def short_class(design, first, second):
    uses = sorted(design.use(net) for net in (first, second))
    supplies = [use for use in uses if use in ("POWER", "GROUND")]
    if uses == ["GROUND", "POWER"]:
        return 0
    if len(supplies) == 2:
        return 1
    return 2 if supplies else 3


def crossings(first_shapes, second_shapes):
    """[(layer, box, first shape, second shape)] where the two nets touch."""
    found = []
    layers = {shape.layer for shape in first_shapes} & {shape.layer for shape in second_shapes}
    for layer in sorted(layers, key=lambda name: STACK.index(name) if name in STACK else 99):
        ones = [shape for shape in first_shapes if shape.layer == layer]
        others = [shape for shape in second_shapes if shape.layer == layer]
        regions = [db.Region(), db.Region()]
        for region, group in zip(regions, (ones, others)):
            for shape in group:
                region.insert(shape.box)
        touching = regions[0] & regions[1].sized(1)
        for polygon in touching.each_merged():
            spot = polygon.bbox()
            one = [shape for shape in ones if shape.box.enlarged(1, 1).overlaps(spot)]
            other = [shape for shape in others if shape.box.enlarged(1, 1).overlaps(spot)]
            if one and other:
                exact = db.Box()
                for a, b in itertools.product(one, other):
                    if a.box.touches(b.box):
                        exact += a.box & b.box
                found.append((layer, spot if exact.empty() else exact, one, other))
    return found


def offender(spot, shapes):
    """The shape that lies most within the spot: a via or a jog on a strap."""
    def share(shape):
        inside = shape.box & spot.enlarged(1, 1)
        return (inside.area() / max(shape.box.area(), 1), -shape.box.area())
    return max(shapes, key=share)


class Stream:
    """The merged GDS, and which placed cell holds a shape."""

    def __init__(self, path, design):
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except (OSError, RuntimeError) as error:
            raise TriageError(f"{path}: {error}") from None
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise TriageError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.design = design
        self.places = {}
        for name, (master, origin, orientation) in design.components.items():
            if master in design.library.macros:
                move = design.macro_trans(master, origin, orientation)
                self.places[(master, move.disp.x, move.disp.y)] = name

    def holders(self, layer, spot, units):
        """{owner: cell} for the metal of this layer on the spot, the owner being "top" or an instance."""
        index = self.layout.find_layer(GDS_LAYERS.get(layer, -1), 0)
        if index is None:
            return {}
        area = db.DBox(spot.left / units, spot.bottom / units, spot.right / units, spot.top / units)
        found = {}
        shapes = self.top.begin_shapes_rec_touching(index, area.to_itype(self.layout.dbu))
        while not shapes.at_end():
            path = shapes.path()
            if not path:
                found.setdefault("top", "top")
            else:
                child = path[0].inst()
                master = self.layout.cell(child.cell_index).name
                move = child.dcplx_trans
                key = (master, round(move.disp.x * units), round(move.disp.y * units))
                if key in self.places:
                    found[self.places[key]] = f"{self.places[key]} ({master})"
                elif master in self.design.library.macros:
                    found[f"{master} {move.disp}"] = f"a {master} at ({move.disp.x:.3f}, {move.disp.y:.3f})"
                else:
                    found["top"] = f"top ({master})"
            shapes.next()
        return found


# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

def picture(path, spot, layer, first_shapes, second_shapes, nets, units):
    import klayout.lay as lay

    size = max(spot.width(), spot.height(), 2 * units)
    window = spot.enlarged(3 * size, 3 * size)
    position = STACK.index(layer) if layer in STACK else 0
    shown = [name for name in STACK[max(0, position - 2):position + 3] if name.startswith("M")] or [layer]

    layout = db.Layout()
    layout.dbu = 1 / units
    cell = layout.create_cell("triage")
    layers = []
    for net, shapes, colour in ((nets[0], first_shapes, 0xd03030), (nets[1], second_shapes, 0x3050d0)):
        for order, name in enumerate(shown):
            index = layout.layer(db.LayerInfo(len(layers) + 1, 0, f"{net} {name}"))
            for shape in shapes:
                if shape.layer == name and shape.box.overlaps(window):
                    cell.shapes(index).insert(shape.box & window)
            layers.append((index, colour, 2 + order * 3, name == layer))
    marker = layout.layer(db.LayerInfo(100, 0, "crossing"))
    cell.shapes(marker).insert(spot.enlarged(units // 20, units // 20))
    text = layout.layer(db.LayerInfo(101, 0, "label"))
    label = f"{nets[0]} red, {nets[1]} blue, crossing on {layer} in yellow"
    cell.shapes(text).insert(db.Text(label, window.left + size // 4, window.top - size // 2))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, pattern, current in layers + [(marker, 0xf0c000, 1, True), (text, 0x000000, 1, True)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern if index != marker else 1
        node.width = 2 if current or index == marker else 1
        node.transparent = not current
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("default-text-size", str(size / units / 3))
    view.max_hier()
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    view.save_image(str(path), PICTURE_PIXELS, PICTURE_PIXELS)


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def describe(shape, design):
    if shape.owner == "top":
        line = f", {Path(design.path).name} line {shape.line}" if shape.line else ""
        return f"{shape.net} {shape.what} of the top{line}"
    return f"{shape.net} {shape.what} of {shape.owner} ({shape.master})"


def triage(design, stream, names, hint, number, pictures):
    """Prints one short, and tells whether its crossings join all of its nets."""
    nets = [name for name in names if name in design.nets]
    strangers = [name for name in names if name not in design.nets]
    shapes = {net: design.shapes(net) for net in nets}
    pairs = sorted(itertools.combinations(nets, 2), key=lambda pair: short_class(design, *pair))
    kind = CLASSES[short_class(design, *pairs[0])] if pairs else "not between nets"
    print(f"short {number}: {' to '.join(names)} ({kind})")
    if hint:
        print(f"  report: {hint}")
    for name in strangers:
        print(f"  {name}: no such net in the database, so it cannot be placed from it")

    joined = {net: net for net in nets}

    def root(net):
        while joined[net] != net:
            net = joined[net]
        return net

    for first, second in pairs:
        found = crossings(shapes[first], shapes[second])
        confirmed = 0
        for layer, spot, ones, others in found:
            cause = offender(spot, ones + others)
            victim = offender(spot, others if cause in ones else ones)
            holders = stream.holders(layer, spot, design.units)
            if not {cause.owner, victim.owner} <= holders.keys():
                continue
            confirmed += 1
            if confirmed > SHOWN:
                continue
            center = spot.center()
            print(f"  {cause.net} to {victim.net} on {layer} at ({center.x / design.units:.3f}, "
                  f"{center.y / design.units:.3f}) um, box ({spot.left / design.units:.3f} "
                  f"{spot.bottom / design.units:.3f} {spot.right / design.units:.3f} {spot.top / design.units:.3f})")
            print(f"    offending: {describe(cause, design)}")
            print(f"    lands on:  {describe(victim, design)}")
            print(f"    GDS {layer} here: {', '.join(sorted(holders.values()))}")
            if pictures and confirmed == 1:
                image = pictures / f"short_{number}_{first}_{second}.png".replace("/", "_")
                picture(image, spot, layer, shapes[first], shapes[second], (first, second), design.units)
                print(f"    picture: {image}")
        if confirmed > SHOWN:
            print(f"  ... and {confirmed - SHOWN} more crossings of {first} and {second}")
        database_only = len(found) - confirmed
        if database_only:
            print(f"  {database_only} crossings of {first} and {second} are in the database, "
                  f"but the GDS lacks one side's metal there (a GDS older than the database)")
        if confirmed:
            joined[root(first)] = root(second)
    located = not strangers and len(nets) > 1 and len({root(net) for net in nets}) == 1
    if not located:
        print(f"  not located: the database and the GDS show no crossing that joins {' and '.join(nets) or 'these names'}")
    return located


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF (the database)")
    parser.add_argument("--gds", type=Path, required=True, help="merged GDS that the sign-off read")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of a block or the kit")
    parser.add_argument("--no-kit", action="store_true", help="leave out the kit's technology and cell LEFs")
    parser.add_argument("--report", help="report.json of a sign-off run, or its folder")
    parser.add_argument("--short", nargs="+", action="append", default=[], metavar="NET",
                        help="nets of one short, as the report names them")
    parser.add_argument("--pictures", type=Path, help="folder for a PNG of each short")
    args = parser.parse_args()

    try:
        shorts, more = [], 0
        if args.report:
            shorts, more = shorts_from_report(args.report)
        shorts += [(names, "") for names in args.short]
        if not shorts:
            raise TriageError("no short to locate: the report names none and none was given")
        library = Library()
        for path in ([KIT_LEF / name for name in KIT_LEFS] if not args.no_kit else []) + args.lef:
            library.read(path)
        design = Design(args.def_file, library)
        stream = Stream(args.gds, design)
        if args.pictures:
            args.pictures.mkdir(parents=True, exist_ok=True)

        def rank(short):
            nets = [name for name in short[0] if name in design.nets]
            return min((short_class(design, *pair) for pair in itertools.combinations(nets, 2)), default=len(CLASSES))

        located = 0
        for number, (names, hint) in enumerate(sorted(shorts, key=rank), 1):
            located += triage(design, stream, names, hint, number, args.pictures)
    except TriageError as error:
        print(f"lvs_short_triage: {error}")
        return 2
    if more:
        print(f"the report leaves out {more} more shorts, which were not triaged")
    print(f"{located} of {len(shorts)} shorts located")
    return 0 if located == len(shorts) else 1


if __name__ == "__main__":
    sys.exit(main())
