# ====================================================================
# check_netlist.py: gate netlist reader shared by the checks
# ====================================================================

import os
import re
import shlex
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
MACRO_MODELS = sorted((REPO / "models").glob("*.sv"))
FLAVOURS = ("R", "L", "SL")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []


# --------------------------------------------------------------------
# Tokens and buses
# --------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(text)]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_range(items, position):
    if items[position] != "[":
        return None, position
    msb = int(items[position + 1])
    lsb = int(items[position + 3])
    return (msb, lsb), position + 5


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(items, position, module):
    """Bits of one connection, most significant first."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = read_expression(items, position, module)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        width = int(size)
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
    name = plain_name(token)
    position += 1
    if position < len(items) and items[position] == "[":
        if items[position + 2] == "]":
            return [f"{name}[{items[position + 1]}]"], position + 3
        msb, lsb = int(items[position + 1]), int(items[position + 3])
        return bit_names(name, (msb, lsb)), position + 5
    return bit_names(name, module.widths.get(name)), position


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    items = tokens(path.read_text())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(plain_name(items[position + 1]))
        modules[module.name] = module
        position += 2
        if items[position] == "(":
            while items[position] != ")":
                if items[position] not in "(,":
                    module.port_order.append(plain_name(items[position]))
                position += 1
        position += 2
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width, position = read_range(items, position)
                while items[position] != ";":
                    if items[position] != ",":
                        name = plain_name(items[position])
                        module.widths[name] = width
                        if keyword != "wire":
                            module.ports[name] = (keyword, width)
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = read_expression(items, position + 1, module)
                right, position = read_expression(items, position + 1, module)
                module.assigns.append((left, right))
                position += 1
            else:
                cell = keyword
                name = plain_name(items[position + 1])
                position += 2
                if items[position] == "#":
                    raise CheckError(f"{path}: parameters on {name} are not supported")
                position += 1
                pins = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        position += 3
                        if items[position] == ")":
                            bits = []
                        else:
                            bits, position = read_expression(items, position, module)
                        pins[pin] = bits
                    position += 1
                module.instances.append((cell, name, pins))
                position += 2
        position += 1
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# --------------------------------------------------------------------
# Cell pins
# --------------------------------------------------------------------

def output_pins(extra_modules=()):
    """Output pin names by cell, from the kit's and the macros' models."""
    outputs = {}
    for model in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + MACRO_MODELS:
        text = model.read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^]]*\]", "", declaration.group(1)))
                names.update(word for word in words if word not in ("logic", "wire", "reg", "output"))
            cell = match.group(1)
            for flavour in FLAVOURS:
                outputs[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", cell)] = names
    if not outputs:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    for module in extra_modules:
        outputs[module.name] = {name for name, (direction, _) in module.ports.items() if direction == "output"}
    return outputs


def drivers(module, outputs):
    """Net bit to (instance, pin, cell) of its driver, or ('port', name)."""
    driven = {}
    for name, (direction, width) in module.ports.items():
        if direction == "input":
            for bit in bit_names(name, width):
                driven[bit] = ("port", bit, None)
    for cell, name, pins in module.instances:
        cell_outputs = outputs.get(cell)
        if cell_outputs is None and not pins:
            continue
        if cell_outputs is None:
            raise CheckError(f"no model of cell {cell} ({name})")
        for pin, bits in pins.items():
            if pin in cell_outputs:
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    driven[bit] = (name, pin_bit, cell)
    for left, right in module.assigns:
        for bit_left, bit_right in zip(left, right):
            driven[bit_left] = ("assign", bit_right, None)
    return driven


# --------------------------------------------------------------------
# Simulation models
# --------------------------------------------------------------------

def write_cell_models(folder, q_delay="0.010"):
    """Run-time copies of the kit's models for every flavour.

    The kit models only the RVT cells, so each file is copied with the
    suffix of the other flavours. Every register output gets a small
    delay, so that a flop clocked a few zero-delay buffers later still
    takes the old value of its neighbour.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for model in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]:
        text = model.read_text(errors="replace")
        if "_SEQ_" in model.name:
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\)", rf"buf #{q_delay} (\1, \2)", text)
        for flavour in FLAVOURS:
            target = folder / model.name.replace("_RVT_", f"_{flavour}VT_").replace("empty", f"empty_{flavour}")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    if not written:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    return written


# --------------------------------------------------------------------
# Simulator runs
# --------------------------------------------------------------------

def run_simulation(template, files, top, plusargs, work, log_name):
    """Runs the simulator command of the make rules on a file list.

    The command holds {filelist} and {top}, and {plusargs} where the
    plusargs go. Returns the exit code and the output.
    """
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [str(file) for file in files if not Path(file).is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    filelist = work / f"{log_name}.f"
    filelist.write_text("\n".join(str(Path(file).resolve()) for file in files) + "\n")
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            command.extend(plusargs)
        else:
            command.append(word.format(filelist=filelist, top=top))
    if "{plusargs}" not in template:
        command.extend(plusargs)
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    output = run.stdout + run.stderr
    (work / f"{log_name}.log").write_text(output)
    return run.returncode, output
