#!/usr/bin/env python3
# ====================================================================
# check_scan_shift.py: shift a pattern through every scan chain
# ====================================================================

import argparse
import re
import sys
from pathlib import Path

from check_netlist import (MACRO_MODELS, CheckError, bit_names, drivers, output_pins,
                           read_netlist, run_simulation, write_cell_models)

PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
TB_NAME = "check_scan_tb"
RESULT = re.compile(r"^chain (\d+): length (\d+) parity (\d) compared (\d+) mismatches (\d+) unknown (\d+)$")


# --------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {name: drivers(module, outputs) for name, module in modules.items()}
        self.instances = {name: {instance[1]: instance for instance in module.instances}
                          for name, module in modules.items()}
        self.loads = {name: loads(module, outputs) for name, module in modules.items()}

    def trace(self, module_name, bit, path=()):
        """Walks back from a net to the scan input port of the top.

        path holds (module, instance) pairs of the hierarchy above. The
        result is the input port bit, the flop count and the number of
        inversions.
        """
        flops = 0
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 1_000_000:
                raise CheckError(f"loop behind {bit} in {module_name}")
            if bit.startswith("1'b"):
                raise CheckError(f"chain tied to {bit} in {module_name}")
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                raise CheckError(f"net {bit} in {module_name} has no driver")
            instance, pin, cell = driver
            if instance == "port":
                if not path:
                    return pin, flops, inversions
                module_name, outer_instance = path[-1]
                path = path[:-1]
                bit = self.pin_net(module_name, outer_instance, pin)
                continue
            if instance == "assign":
                if pin.startswith("1'b"):
                    raise CheckError(f"chain tied to {pin} in {module_name}")
                bit = pin
                continue
            if cell in self.modules:
                path = path + ((module_name, instance),)
                module_name = cell
                bit = pin
                continue
            pins = self.instances[module_name][instance][2]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops += 1
                inversions += 1
                bit = single(pins, "SI", instance)
            elif PASS_THROUGH.match(cell):
                bit = single(pins, "A", instance)
            elif INVERTER.match(cell):
                inversions += 1
                bit = single(pins, "A", instance)
            else:
                raise CheckError(f"chain passes through {cell} {instance}.{pin} in {module_name}")

    def heads(self, module_name, bit):
        """Every pin that a net of the top reaches through buffers,
        inverters and the hierarchy, as (instance path, pin, cell)."""
        found = []
        pending = [(module_name, bit, ())]
        steps = 0
        while pending:
            steps += 1
            if steps > 1_000_000:
                raise CheckError(f"loop ahead of {bit} in {module_name}")
            module_name, bit, path = pending.pop()
            for instance, pin, cell in self.loads[module_name].get(bit, []):
                if instance == "assign":
                    pending.append((module_name, pin, path))
                elif instance == "port":
                    if not path:
                        found.append(("", pin, "port"))
                        continue
                    outer_module, outer_instance = path[-1]
                    pending.append((outer_module, self.pin_net(outer_module, outer_instance, pin), path[:-1]))
                elif cell in self.modules:
                    pending.append((cell, pin, path + ((module_name, instance),)))
                elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                    pins = self.instances[module_name][instance][2]
                    (output,) = [name for name in pins if name in self.outputs[cell]]
                    pending.append((module_name, pins[output][0], path))
                else:
                    name = "/".join([outer for _, outer in path] + [instance])
                    found.append((name, pin, cell))
        return found

    def pin_net(self, module_name, instance, pin):
        name, index = (pin.split("[") + [None])[:2]
        pins = self.instances[module_name][instance][2]
        if name not in pins:
            raise CheckError(f"pin {name} of {instance} is not connected")
        bits = pins[name]
        if index is None:
            return bits[0]
        return bits[len(bits) - 1 - int(index.rstrip("]"))]


def loads(module, outputs):
    """Net bit to the (instance, pin, cell) of each input pin it drives,
    ('assign', net) for each assignment from it and ('port', name) for
    each output port bit it is."""
    found = {}
    for name, (direction, width) in module.ports.items():
        if direction == "output":
            for bit in bit_names(name, width):
                found.setdefault(bit, []).append(("port", bit, None))
    for cell, name, pins in module.instances:
        cell_outputs = outputs.get(cell, ())
        for pin, bits in pins.items():
            if pin in cell_outputs:
                continue
            width = len(bits)
            for index, bit in enumerate(bits):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                found.setdefault(bit, []).append((name, pin_bit, cell))
    for left, right in module.assigns:
        for bit_left, bit_right in zip(left, right):
            found.setdefault(bit_right, []).append(("assign", bit_left, None))
    return found


def check_heads(tracer, top, chains):
    """Each chain's input port must reach only the SI pin of one scan flop."""
    problems = []
    for index, source, _, _, _ in chains:
        heads = tracer.heads(top, source)
        if len(heads) != 1 or not SCAN_FLOP.match(heads[0][2]) or heads[0][1] != "SI":
            named = ", ".join(f"{cell} {name}.{pin}" for name, pin, cell in heads[:4]) or "nothing"
            problems.append(f"{source} reaches {len(heads)} pins: {named}")
    return problems


def single(pins, pin, instance):
    bits = pins.get(pin)
    if not bits:
        raise CheckError(f"{instance}.{pin} is not connected")
    return bits[0]


def count_scan_flops(modules, name):
    count = 0
    for cell, _, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += count_scan_flops(modules, cell)
    return count


def find_chains(modules, top):
    outputs = output_pins(modules.values())
    tracer = Tracer(modules, outputs)
    module = modules[top]
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise CheckError(f"{top} has no scan_in and scan_out ports")
    chains = []
    for bit in bit_names("scan_out", module.ports["scan_out"][1]):
        index = int(bit[len("scan_out["):-1])
        try:
            source, flops, inversions = tracer.trace(top, bit)
        except CheckError as error:
            chains.append((index, None, 0, 0, str(error)))
            continue
        if source != f"scan_in[{index}]":
            chains.append((index, None, flops, 0, f"starts at {source}"))
        elif flops == 0:
            chains.append((index, None, 0, 0, "holds no flop"))
        else:
            chains.append((index, source, flops, inversions % 2, None))
    return sorted(chains)


# --------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------

def port_declaration(name, width):
    if width is None:
        return f"  logic {name};"
    return f"  logic [{width[0]}:{width[1]}] {name};"


def write_testbench(path, module, chains, clock, settings):
    longest = max(length for _, _, length, _, _ in chains)
    cycles = 2 * longest + 64
    lines = [
        "`timescale 1ns/1ps",
        f"module {TB_NAME};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int PORT[CHAINS]   = '{" + ", ".join(str(chain[0]) for chain in chains) + "};",
        "  localparam int LENGTH[CHAINS] = '{" + ", ".join(str(chain[2]) for chain in chains) + "};",
        "  localparam bit PARITY[CHAINS] = '{" + ", ".join(f"1'b{chain[3]}" for chain in chains) + "};",
        "",
    ]
    lines += [port_declaration(name, width) for name, (_, width) in module.ports.items()]
    lines += [
        "  logic sent     [CHAINS][CYCLES];",
        "  logic received [CHAINS][CYCLES];",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.port_order),
        "  );",
        "",
        "  initial begin",
        "    int state;",
        "    int mismatches;",
        "    int unknown;",
    ]
    for name, (direction, width) in module.ports.items():
        if direction == "input":
            value = settings.get(name, "'0")
            lines.append(f"    {name} = {value};")
    lines += [
        "    state = 32'h5eed_1234;",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        sent[chain][cycle] = state[7];",
        "      end",
        "    #10;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        received[chain][cycle] = scan_out[PORT[chain]];",
        "        scan_in[PORT[chain]] = sent[chain][cycle];",
        "      end",
        f"      #5 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches = 0;",
        "      unknown = 0;",
        "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin",
        "        if ($isunknown(received[chain][cycle]))",
        "          unknown++;",
        "        else if (received[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ PARITY[chain]))",
        "          mismatches++;",
        "      end",
        '      $display("chain %0d: length %0d parity %0d compared %0d mismatches %0d unknown %0d",',
        "               PORT[chain], LENGTH[chain], PARITY[chain], CYCLES - LENGTH[chain], mismatches, unknown);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="top netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="port that clocks the shift")
    parser.add_argument("--chains", type=int, required=True, help="expected chain count")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {filelist} and {top} in place of the file list and top")
    arguments = parser.parse_args()

    try:
        modules = {}
        for netlist in reversed(arguments.netlists):
            modules.update(read_netlist(netlist))
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlists[0]}")
        module = modules[arguments.top]

        chains = find_chains(modules, arguments.top)
        broken = [chain for chain in chains if chain[4]]
        for index, _, flops, parity, problem in chains:
            state = f"broken, {problem}" if problem else f"{flops} flops, parity {parity}"
            print(f"scan_out[{index}]: {state}")
        if broken:
            print(f"FAIL: {len(broken)} of {len(chains)} chains broken in the netlist")
            return 1
        if len(chains) != arguments.chains:
            print(f"FAIL: {len(chains)} chains found, {arguments.chains} expected")
            return 1
        chained = sum(chain[2] for chain in chains)
        scan_flops = count_scan_flops(modules, arguments.top)
        print(f"chains: {len(chains)}, {chained} of {scan_flops} scan flops")
        if chained != scan_flops:
            print(f"FAIL: {scan_flops - chained} scan flops are on no chain")
            return 1

        tracer = Tracer(modules, output_pins(modules.values()))
        problems = check_heads(tracer, arguments.top, chains)
        for problem in problems:
            print(problem)
        if problems:
            print(f"FAIL: {len(problems)} of {len(chains)} chain inputs reach more than their first flop's SI pin")
            return 1
        print(f"chain inputs: each of {len(chains)} reaches only the SI pin of its first flop")

        settings = {"test_mode": "1'b1", "scan_en": "1'b1"}
        settings.update({name: "1'b1" for name in module.ports if name.endswith("_n")})
        for item in arguments.set:
            name, value = item.split("=", 1)
            settings[name] = value

        work = arguments.work
        work.mkdir(parents=True, exist_ok=True)
        testbench = work / f"{TB_NAME}.sv"
        write_testbench(testbench, module, chains, arguments.clock, settings)
        files = write_cell_models(work / "cells") + MACRO_MODELS + list(arguments.netlists) + [testbench]
        code, output = run_simulation(arguments.simulator, files, TB_NAME, [], work, "simulation")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    if code != 0:
        print("\n".join(output.splitlines()[-20:]))
        print(f"FAIL: simulation ended with exit code {code}")
        return 1

    results = {}
    for line in output.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            print(line.strip())
    failed = 0
    for index, _, flops, parity, _ in chains:
        if index not in results:
            print(f"chain {index}: no result in the simulation log")
            failed += 1
            continue
        length, found_parity, compared, mismatches, unknown = results[index]
        if (length, found_parity) != (flops, parity) or compared <= 0 or mismatches or unknown:
            failed += 1
    if failed:
        print(f"FAIL: {failed} of {len(chains)} chains did not shift")
        return 1
    print(f"PASS: {len(chains)} chains shifted, lengths {min(c[2] for c in chains)} "
          f"to {max(c[2] for c in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
