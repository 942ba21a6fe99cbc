#!/usr/bin/env python3
# ====================================================================
# check_simulation.py: run a self-checking check testbench
# ====================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from check_netlist import MACRO_MODELS, REPO, CheckError, run_simulation, write_cell_models

def verdict_pattern(word):
    """Lines that give the verdict: WORD PASS or WORD FAIL at the start."""
    return re.compile(rf"^{re.escape(word)} (PASS|FAIL)\b.*$", re.M)


def read_design(path):
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"design file {path}: {error}") from None
    if not isinstance(design.get("files"), list):
        raise CheckError(f"design file {path} has no file list")
    return design


def write_defines(path, defines):
    """Macros as a source file that goes first in the file list, so that
    the simulator command needs no option of its own for them."""
    lines = []
    for name, value in defines.items():
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise CheckError(f"bad macro name {name!r}")
        lines.append(f"`define {name} {value}".rstrip())
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("testbench", type=Path)
    parser.add_argument("--top", required=True, help="module name of the testbench")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    parser.add_argument("--design", type=Path, default=REPO / "designs" / "svx_top_1125.json",
                        help="design file giving the RTL and the macros it is elaborated with")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="macro for every file, beside those of the design file")
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--expect-lines", nargs=2, action="append", default=[], metavar=("COUNT", "TEXT"),
                        help="fail unless exactly COUNT lines of the output contain TEXT")
    parser.add_argument("--verdict", default="CHECK", metavar="WORD",
                        help="the testbench's verdict lines start with WORD PASS or WORD FAIL")
    parser.add_argument("--name", default="run", help="name of the log in the work folder")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {filelist} and {top}, and {plusargs} where they go")
    arguments = parser.parse_args()

    try:
        expected = [(int(count), text) for count, text in arguments.expect_lines]
    except ValueError:
        print(f"FAIL: --expect-lines needs a whole number, not {arguments.expect_lines}")
        return 1

    try:
        design = read_design(arguments.design)
        defines = {str(name): str(value) for name, value in design.get("defines", {}).items()}
        for item in arguments.define:
            name, _, value = item.partition("=")
            defines[name] = value or "1"
        files = [write_defines(arguments.work / f"{arguments.name}_defines.sv", defines)] if defines else []
        files += write_cell_models(arguments.work / "cells") + MACRO_MODELS
        replacements = dict(item.split("=", 1) for item in arguments.replace)
        rtl_files = [REPO / name for name in design["files"]]
        rtl = [Path(replacements.pop(file.name, file)) for file in rtl_files] if arguments.rtl else []
        if replacements:
            raise CheckError(f"no RTL file {', '.join(replacements)} to replace")
        files += rtl
        files += arguments.netlist + [arguments.testbench]
        code, output = run_simulation(arguments.simulator, files, arguments.top,
                                      arguments.plusarg, arguments.work, arguments.name)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    verdict = verdict_pattern(arguments.verdict)
    found = [(count, text, [line for line in output.splitlines() if text in line]) for count, text in expected]
    for _, _, matches in found:
        shown = [line for line in matches if not line.startswith("check:")]
        if shown:
            print("\n".join(shown[:10]))
    lines = [line for line in output.splitlines() if line.startswith("check:") or verdict.match(line)]
    print("\n".join(lines[-40:]))
    verdicts = verdict.findall(output)
    if code != 0:
        print("\n".join(output.splitlines()[-15:]))
        print(f"FAIL: simulation ended with exit code {code}")
        return 1
    if not verdicts:
        print(f"FAIL: no verdict in {arguments.work / (arguments.name + '.log')}")
        return 1
    if "FAIL" in verdicts:
        print("FAIL: the testbench reported a failure")
        return 1
    for count, text, matches in found:
        if len(matches) != count:
            print(f"FAIL: {len(matches)} lines contain '{text}', expected {count}")
            return 1
    print(f"PASS: {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
