#!/usr/bin/env python3
# ====================================================================
# report_repair_buffers.py: layout-added buffers by net class
# ====================================================================

import argparse
import os
import re
import statistics
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
STAGES = ["1_floorplan", "2_scan", "3_place", "4_cts", "5_global_route", "5_route", "6_final"]

# --------------------------------------------------------------------
# Net classes
# --------------------------------------------------------------------

CLASSES = ["hit", "distributor", "merger", "test", "other", "clock", "hold"]
TITLES = {
    "hit": "hit bus",
    "distributor": "distributor",
    "merger": "request merger",
    "test": "AXI and test",
    "other": "other",
    "clock": "clock tree",
    "hold": "hold repair",
}
# A net driven or read by several groups goes to the first of them.
PRECEDENCE = ["hit", "distributor", "merger", "test", "other"]

INSTANCE_GROUPS = [
    (r"u_hit_pipe\.", "hit"),
    (r"u_distributor\.", "distributor"),
    (r"u_merger_[ab]\.", "merger"),
    (r"u_(axi_slave|register_file|tap|bist_sequencer|reset_control|clk_mux|axi_clk_mux)\.", "test"),
]
PORT_GROUPS = [
    (r"hit_(in|out)\b", "hit"),
    (r"trk\d_", "distributor"),
    (r"req\d_", "merger"),
]
MACRO_PIN_GROUPS = [
    (r"trk_", "distributor"),
    (r"req_", "merger"),
    (r"lat_", "other"),
]
CLOCK_PORTS = ["clk", "axi_clk", "tck"]

# Resets and scan reach registers through these pins, so they count as
# test whatever block the register sits in.
TEST_PINS = {"SETN", "RESETN", "SE", "SI"}
CLOCK_PINS = {"CLK"}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Hold repair is told apart by the name that the router gives its cells.
HOLD_NAME = re.compile(r"^hold\d")
# Share of the netlist's registers and blocks that a stage's DEF must hold.
MATCH_SHARE = 0.95


class ReportError(Exception):
    pass


def group_of(name, table):
    for pattern, group in table:
        if re.match(pattern, name):
            return group
    return None


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    base = STD_CELL.sub("", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

def clean(name):
    return name.replace("\\", "").strip()


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    """Flat gate-level netlist: instances, pin nets and net pins."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ReportError(f"{self.path}: missing")
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.pin_net = {}
        self.net_pins = {}
        self._parse(self.path.read_text(errors="replace"))
        if not self.instances:
            raise ReportError(f"{self.path}: no instances")

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\?[^\s(;#]+)[^;]*;(.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ReportError(f"{self.path}: no module")
        self.top, body = clean(modules[-1][0]), modules[-1][1]
        for statement in self._statements(body):
            self._statement(statement)

    def _statements(self, body):
        # Escaped names may hold ';', so they are skipped as a whole.
        statements, current, index = [], [], 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    def _statement(self, statement):
        declaration = re.match(r"(input|output|inout|wire|reg)\b\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)",
                               statement, flags=re.S)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = clean(name)
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
            return
        if statement.startswith("assign"):
            raise ReportError(f"{self.path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$",
                            statement, flags=re.S)
        if not instance:
            if statement and not statement.startswith(("module", "parameter", "localparam", "(")):
                raise ReportError(f"{self.path}: statement not read: {statement[:80]}")
            return
        master, _, name, connections = instance.groups()
        name = clean(name)
        self.instances[name] = clean(master)
        for connection in split_top(connections):
            pin = re.match(r"\.\s*(\\?\S+?)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin:
                raise ReportError(f"{self.path}: {name}: only named connections are read")
            pin_name, expression = clean(pin.group(1)), pin.group(2).strip()
            if not expression:
                continue
            bits = self._bits(expression)
            for offset, bit in enumerate(bits):
                key = pin_name if len(bits) == 1 else f"{pin_name}[{len(bits) - 1 - offset}]"
                if bit is None:
                    continue
                self.pin_net[(name, key)] = bit
                self.net_pins.setdefault(bit, []).append((name, key))

    def _bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self._bits(part))
            return bits
        constant = re.match(r"(\d+)'[bhdo]", expression)
        if constant:
            return [None] * int(constant.group(1))
        select = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
        if select and not expression.startswith("\\"):
            name, high, low = clean(select.group(1)), int(select.group(2)), select.group(3)
            if low is None:
                return [f"{name}[{high}]"]
            low = int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = clean(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_names(self):
        """Every port bit with its direction."""
        names = {}
        for port, kind in self.ports.items():
            if port in self.widths:
                msb, lsb = self.widths[port]
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    names[f"{port}[{bit}]"] = kind
            else:
                names[port] = kind
        return names


# --------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------

def read_lefs(paths):
    """Masters as name: (width, height, {pin: (direction, x, y)}) in microns."""
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise ReportError(f"{path}: missing")
        master = pin = None
        rects = []
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master is None:
                continue
            elif words[0] == "SIZE":
                masters[master][0], masters[master][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, rects = words[1], []
                masters[master][2][pin] = ["INPUT", 0.0, 0.0]
            elif words[0] == "DIRECTION" and pin:
                masters[master][2][pin][0] = words[1]
            elif words[0] == "RECT" and pin:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                rects.append(((x1 + x2) / 2, (y1 + y2) / 2))
                masters[master][2][pin][1] = sum(x for x, _ in rects) / len(rects)
                masters[master][2][pin][2] = sum(y for _, y in rects) / len(rects)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }.get(orient, (x, y))


class Layout:
    """One stage's DEF: components, ports and the pins of each net."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ReportError(f"{self.path}: missing")
        self.design = None
        self.unit = 1000.0
        self.components = {}
        self.ports = {}
        self.nets = {}
        self._parse()
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net

    def _parse(self):
        section = None
        statement = []
        net = None
        net_open = False
        with self.path.open(errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "DESIGN":
                        self.design = words[1]
                    elif head == "UNITS" and "MICRONS" in words:
                        self.unit = float(words[words.index("MICRONS") + 1])
                    elif head in ("COMPONENTS", "PINS", "NETS"):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    if section == "NETS":
                        net = None
                    section = None
                    continue
                if section == "NETS":
                    if head == "-":
                        net = clean(words[1])
                        self.nets[net] = []
                        net_open = True
                        words = words[2:]
                    if net_open and net is not None:
                        for index, word in enumerate(words):
                            if word in ("+", ";"):
                                net_open = False
                                words = words[:index]
                                break
                        text = " ".join(words)
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                            if instance == "PIN":
                                self.nets[net].append((None, clean(pin)))
                            else:
                                self.nets[net].append((clean(instance), clean(pin)))
                    continue
                statement.extend(words)
                if statement[-1] == ";" or line.rstrip().endswith(";"):
                    self._statement(section, statement)
                    statement = []
        if self.design is None or not self.components:
            raise ReportError(f"{self.path}: no design or no components")

    def _statement(self, section, words):
        if not words or words[0] != "-":
            return
        name = clean(words[1])
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                place = (float(words[index + 2]) / self.unit, float(words[index + 3]) / self.unit,
                         words[index + 5])
        if section == "COMPONENTS":
            self.components[name] = (words[2], place)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            self.ports[name] = (direction, place)


# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

class Design:
    """Netlist with its pin directions, net classes and endpoint groups."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.port_kinds = netlist.port_names()
        self.macros = {name for name, master in netlist.instances.items() if not STD_CELL.search(master)}
        self.macro_outputs = self._macro_outputs()
        self._pins_of = {}
        for (name, pin), net in netlist.pin_net.items():
            self._pins_of.setdefault(name, []).append(((name, pin), net))
        self.drivers = {}
        self.loads = {}
        for net, pins in netlist.net_pins.items():
            for instance, pin in pins:
                if self.is_output(instance, netlist.instances[instance], pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, kind in self.port_kinds.items():
            if kind == "input":
                self.drivers.setdefault(port, (None, port))
            else:
                self.loads.setdefault(port, []).append((None, port))
        self.clock_nets = self._clock_nets()
        self._forward = {}
        self._backward = {}
        self.net_class = {}

    def _macro_outputs(self):
        # A macro pin drives its net when no cell output and no input port does.
        outputs = set()
        for net, pins in self.netlist.net_pins.items():
            driven = self.port_kinds.get(net) == "input" or any(
                instance not in self.macros and self._cell_output(self.netlist.instances[instance], pin)
                for instance, pin in pins)
            if not driven:
                outputs.update((self.netlist.instances[instance], pin) for instance, pin in pins
                               if instance in self.macros)
        return outputs

    def _cell_output(self, master, pin):
        if master in self.masters:
            pins = self.masters[master][2]
            entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin)) or ["INPUT"]
            return entry[0] in ("OUTPUT", "INOUT")
        return pin in OUTPUT_PINS

    def is_output(self, instance, master, pin):
        if master in self.masters or STD_CELL.search(master):
            return self._cell_output(master, pin)
        return (master, pin) in self.macro_outputs

    def is_sequential(self, instance):
        master = self.netlist.instances[instance]
        return instance in self.macros or bool(SEQUENTIAL.match(master))

    def _clock_nets(self):
        nets, frontier = set(), [port for port in CLOCK_PORTS if port in self.port_kinds]
        while frontier:
            net = frontier.pop()
            if net in nets:
                continue
            nets.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    continue
                master = self.netlist.instances[instance]
                if instance in self.macros or (SEQUENTIAL.match(master) and not master.startswith("ICG")):
                    continue
                if master.startswith("ICG") and pin != "CLK":
                    continue
                frontier.extend(net_out for (name, out), net_out in self._outputs(instance))
        return nets

    def _outputs(self, instance):
        master = self.netlist.instances[instance]
        return [((instance, pin), net) for (name, pin), net in self._instance_pins(instance)
                if self.is_output(instance, master, pin)]

    def _instance_pins(self, instance):
        return self._pins_of.get(instance, [])

    def endpoint_group(self, instance, pin):
        if instance is None:
            return group_of(pin, PORT_GROUPS) or "test"
        if instance in self.macros:
            return group_of(pin, MACRO_PIN_GROUPS) or "test"
        if pin in TEST_PINS:
            return "test"
        return group_of(instance, INSTANCE_GROUPS) or "other"

    def forward(self, net):
        """Groups of the registers, macros and ports that a net reaches."""
        if net in self._forward:
            return self._forward[net]
        self._forward[net] = frozenset()
        groups = set()
        for instance, pin in self.loads.get(net, []):
            if instance is None or self.is_sequential(instance):
                if pin not in CLOCK_PINS:
                    groups.add(self.endpoint_group(instance, pin))
                continue
            for _, out in self._outputs(instance):
                groups |= self.forward(out)
        self._forward[net] = frozenset(groups)
        return self._forward[net]

    def backward(self, net):
        """Groups of the registers, macros and ports that drive a net."""
        if net in self._backward:
            return self._backward[net]
        self._backward[net] = frozenset()
        instance, pin = self.drivers.get(net, (None, None))
        if pin is None:
            groups = set()
        elif instance is None or self.is_sequential(instance):
            groups = {self.endpoint_group(instance, pin)}
        else:
            groups = set()
            for (name, input_pin), input_net in self._instance_pins(instance):
                if input_net != net and not self.is_output(instance, self.netlist.instances[instance], input_pin):
                    groups |= self.backward(input_net)
        self._backward[net] = frozenset(groups)
        return self._backward[net]

    def classify(self, net):
        if net in self.net_class:
            return self.net_class[net]
        if net in self.clock_nets:
            result = "clock"
        else:
            sources, sinks = self.backward(net), self.forward(net)
            candidates = sources or sinks
            if len(candidates) > 1 and sources & sinks:
                candidates = sources & sinks
            result = next((group for group in PRECEDENCE if group in candidates), "other")
        self.net_class[net] = result
        return result

    def reaches_macro(self, net):
        return any(instance in self.macros for instance, _ in self.loads.get(net, []))


# --------------------------------------------------------------------
# Stage
# --------------------------------------------------------------------

def check_match(design, layout):
    netlist = design.netlist
    if layout.design != netlist.top:
        raise ReportError(f"{layout.path}: design {layout.design}, netlist {netlist.top}")
    kept = [name for name in netlist.instances if design.is_sequential(name)]
    found = sum(name in layout.components for name in kept)
    if kept and found < MATCH_SHARE * len(kept):
        raise ReportError(f"{layout.path}: {found} of the netlist's {len(kept)} registers and macros, "
                          f"too few for a layout of this netlist")
    for name, master in netlist.instances.items():
        if name in layout.components and name in design.macros and layout.components[name][0] != master:
            raise ReportError(f"{layout.path}: {name} is a {layout.components[name][0]}, not a {master}")
    missing_ports = [port for port in design.port_kinds if port not in layout.ports]
    if len(missing_ports) > len(design.port_kinds) // 2:
        raise ReportError(f"{layout.path}: {len(missing_ports)} of {len(design.port_kinds)} ports missing, "
                          f"such as {missing_ports[0]}")


class Stage:
    """Added, resized and removed cells of one DEF against the netlist."""

    def __init__(self, name, layout, design):
        self.name = name
        self.layout = layout
        self.design = design
        self.netlist = design.netlist
        check_match(design, layout)
        self.cells = {}
        self._lengths = {}
        self._pins_of = {}
        for (name, pin), net in layout.pin_net.items():
            if name is not None:
                self._pins_of.setdefault(name, []).append(((name, pin), net))
        self.trace_failures = 0
        self._classify_cells()

    def master_pin_output(self, instance, pin):
        if instance is None:
            return self.layout.ports.get(pin, ("INPUT", None))[0] == "INPUT"
        master = self.layout.components[instance][0]
        if instance in self.netlist.instances:
            return self.design.is_output(instance, master, pin)
        return self.design._cell_output(master, pin)

    def net_driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if self.master_pin_output(instance, pin):
                return instance, pin
        return None

    def original_net(self, instance):
        """Netlist net that the added cell's tree hangs from, traced back to its original driver."""
        seen = set()
        while instance not in seen:
            seen.add(instance)
            master = self.layout.components[instance][0]
            inputs = [(pin, net) for (name, pin), net in self._pins(instance)
                      if not self.design._cell_output(master, pin) and net not in ("VDD", "VSS")]
            inputs.sort(key=lambda item: (item[0] != "A", item[0]))
            step = None
            for _, net in inputs:
                driver = self.net_driver(net)
                if driver is None:
                    continue
                driver_instance, driver_pin = driver
                if driver_instance is None:
                    return driver_pin
                if driver_instance in self.netlist.instances:
                    key = (driver_instance, driver_pin)
                    if key not in self.netlist.pin_net:
                        key = (driver_instance, driver_pin + "[0]")
                    if key in self.netlist.pin_net:
                        return self.netlist.pin_net[key]
                    continue
                step = driver_instance
                break
            if step is None:
                return None
            instance = step
        return None

    def _pins(self, instance):
        return self._pins_of.get(instance, [])

    def output_net(self, instance):
        outputs = self.design._outputs(instance)
        return outputs[0][1] if outputs else None

    def _classify_cells(self):
        components = self.layout.components
        for name, (master, _) in components.items():
            if PHYSICAL.match(master):
                self.cells[name] = ("physical", None, None)
                continue
            if name in self.netlist.instances:
                original = self.netlist.instances[name]
                if master == original:
                    continue
                kind = "resized" if function_of(master) == function_of(original) else "swapped"
                net = self.output_net(name)
                self.cells[name] = (kind, self.design.classify(net) if net else "other", net)
                continue
            if BUFFER.match(master) or INVERTER.match(master):
                kind = "inverter" if INVERTER.match(master) else "buffer"
            else:
                kind = "logic"
            net = self.original_net(name)
            if net is None:
                self.trace_failures += 1
                group = "other"
            else:
                group = self.design.classify(net)
            if kind != "logic" and (HOLD_NAME.match(name) or master.startswith("HB")):
                group = "hold"
            self.cells[name] = (kind, group, net)
        self.removed = {}
        for name in self.netlist.instances:
            if name not in components:
                net = self.output_net(name)
                self.removed[name] = self.design.classify(net) if net else "other"

    def position(self, instance, pin):
        if instance is None:
            port = self.layout.ports.get(pin)
            if not port or not port[1]:
                return None
            return port[1][0], port[1][1]
        component = self.layout.components.get(instance)
        if not component or not component[1]:
            return None
        master, (x, y, orient) = component
        if master in self.design.masters:
            width, height, pins = self.design.masters[master]
            entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
            if entry:
                dx, dy = orient_point(entry[1], entry[2], width, height, orient)
                return x + dx, y + dy
            dx, dy = orient_point(width / 2, height / 2, width, height, orient)
            return x + dx, y + dy
        return x, y

    def net_length(self, net):
        """Half perimeter and farthest load from the driver, in microns, of the net's tree at this stage.

        The loads are the pins that the original driver reaches through added
        buffers and inverters, so pins that the layout connected (scan enable,
        for one) count as well."""
        if net in self._lengths:
            return self._lengths[net]
        self._lengths[net] = None
        driver = self.design.drivers.get(net)
        if driver is None:
            return None
        start = self.position(*driver)
        layout_net = self.layout.pin_net.get(driver)
        if start is None or layout_net is None:
            return None
        points, frontier, seen = [], [layout_net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.layout.nets.get(current, []):
                if (instance, pin) == driver or self.master_pin_output(instance, pin):
                    continue
                kind = self.cells.get(instance, ("",))[0]
                if kind in ("buffer", "inverter"):
                    master = self.layout.components[instance][0]
                    frontier.extend(out for (_, out_pin), out in self._pins(instance)
                                    if self.design._cell_output(master, out_pin))
                    continue
                point = self.position(instance, pin)
                if point is not None:
                    points.append(point)
        if not points:
            return None
        xs, ys = [x for x, _ in points] + [start[0]], [y for _, y in points] + [start[1]]
        reach = max(abs(x - start[0]) + abs(y - start[1]) for x, y in points)
        self._lengths[net] = (max(xs) - min(xs) + max(ys) - min(ys), reach, len(points))
        return self._lengths[net]


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def median_max(values):
    if not values:
        return "-", "-"
    return f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def stage_rows(stage, previous):
    rows = {group: dict(buffers=0, inverters=0, new=0, gone=0, logic=0, resized=0, macro=0, nets=set())
            for group in CLASSES}
    for name, (kind, group, net) in stage.cells.items():
        if kind == "physical":
            continue
        row = rows[group]
        if kind in ("buffer", "inverter"):
            row["buffers" if kind == "buffer" else "inverters"] += 1
            if previous is not None and name not in previous.cells:
                row["new"] += 1
            if net is not None:
                row["nets"].add(net)
                if stage.design.reaches_macro(net):
                    row["macro"] += 1
        elif kind == "logic":
            row["logic"] += 1
        elif kind == "resized":
            row["resized"] += 1
    if previous is not None:
        for name, (kind, group, _) in previous.cells.items():
            if kind in ("buffer", "inverter") and name not in stage.cells:
                rows[group]["gone"] += 1
    return rows


def report_stage(stage, previous, top_count):
    lines = []
    layout = stage.layout
    kinds = {}
    for kind, _, _ in stage.cells.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    kept = sum(name in layout.components for name in stage.netlist.instances)
    lines.append(f"stage {stage.name}: {len(layout.components):,} components, {kept:,} of the netlist's "
                 f"{len(stage.netlist.instances):,} instances, {len(stage.removed):,} removed, "
                 f"{kinds.get('physical', 0):,} physical-only")
    added = kinds.get("buffer", 0) + kinds.get("inverter", 0)
    lines.append(f"  added {added:,} buffers and inverters, {kinds.get('logic', 0):,} other cells; "
                 f"{kinds.get('resized', 0):,} resized, {kinds.get('swapped', 0):,} of another function")
    if stage.trace_failures:
        lines.append(f"  {stage.trace_failures} added cells traced to no netlist net (class other)")
    rows = stage_rows(stage, previous)
    header = (f"  {'class':<15} {'buffers':>7} {'inv':>5} {'new':>6} {'gone':>6} {'logic':>6} "
              f"{'resized':>7} {'nets':>6} {'macro':>6} {'hpwl med':>8} {'hpwl max':>8} "
              f"{'reach med':>9} {'reach max':>9}")
    lines.append(header)
    totals = dict(buffers=0, inverters=0, new=0, gone=0, logic=0, resized=0, macro=0, nets=0)
    for group in CLASSES:
        row = rows[group]
        lengths = [stage.net_length(net) for net in row["nets"]]
        lengths = [length for length in lengths if length is not None]
        hpwl = median_max([length[0] for length in lengths])
        reach = median_max([length[1] for length in lengths])
        new = row["new"] if previous is not None else "-"
        gone = row["gone"] if previous is not None else "-"
        lines.append(f"  {TITLES[group]:<15} {row['buffers']:>7,} {row['inverters']:>5,} {new:>6} {gone:>6} "
                     f"{row['logic']:>6,} {row['resized']:>7,} {len(row['nets']):>6,} {row['macro']:>6,} "
                     f"{hpwl[0]:>8} {hpwl[1]:>8} {reach[0]:>9} {reach[1]:>9}")
        for key in ("buffers", "inverters", "new", "gone", "logic", "resized", "macro"):
            totals[key] += row[key]
        totals["nets"] += len(row["nets"])
    new = totals["new"] if previous is not None else "-"
    gone = totals["gone"] if previous is not None else "-"
    lines.append(f"  {'total':<15} {totals['buffers']:>7,} {totals['inverters']:>5,} {new:>6} {gone:>6} "
                 f"{totals['logic']:>6,} {totals['resized']:>7,} {totals['nets']:>6,} {totals['macro']:>6,}")
    if top_count:
        trees = {}
        for name, (kind, group, net) in stage.cells.items():
            if kind in ("buffer", "inverter") and net is not None and group != "hold":
                trees[net] = trees.get(net, 0) + 1
        largest = sorted(trees.items(), key=lambda item: (-item[1], item[0]))[:top_count]
        if largest:
            lines.append("  largest trees:")
        for net, count in largest:
            length = stage.net_length(net)
            length_text = f"hpwl {length[0]:.1f} um, reach {length[1]:.1f} um" if length else "no places"
            driver = stage.design.drivers.get(net, (None, "?"))
            driver = driver[1] if driver[0] is None else f"{driver[0]}/{driver[1]}"
            lines.append(f"    {count:>4} on {net} ({TITLES[stage.design.classify(net)]}) from {driver}, "
                         f"{length[2] if length else '?'} loads, {length_text}")
    return lines


def stage_files(arguments):
    files = []
    for item in arguments:
        path = Path(item)
        if path.is_dir():
            found = [path / f"{name}.def" for name in STAGES if (path / f"{name}.def").is_file()]
            if not found:
                raise ReportError(f"{path}: no stage DEF")
            files.extend(found)
        else:
            files.append(path)
    return files


def main(argv=None):
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Buffers, inverters and other cells that the layout "
                                     "added to a synthesized netlist, by net class and stage.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or cells, repeatable")
    parser.add_argument("--kit-lefs", action="store_true", help="also read the platform's cell LEFs")
    parser.add_argument("--top", type=int, default=8, help="largest buffer trees listed per stage")
    parser.add_argument("defs", nargs="+", help="stage DEFs in flow order, or a folder holding them")
    options = parser.parse_args(argv)

    try:
        lefs = list(options.lef)
        if options.kit_lefs:
            lefs = [PLATFORM / "lef" / name for name in KIT_LEFS] + lefs
        design = Design(Netlist(options.netlist), read_lefs(lefs))
        previous = None
        output = [f"netlist {options.netlist}: {design.netlist.top}, {len(design.netlist.instances):,} "
                  f"instances, {len(design.macros)} macros"]
        for path in stage_files(options.defs):
            stage = Stage(path.stem, Layout(path), design)
            output.append("")
            output.extend(report_stage(stage, previous, options.top))
            previous = stage
    except ReportError as error:
        print(f"report_repair_buffers: {error}", file=sys.stderr)
        return 1
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
