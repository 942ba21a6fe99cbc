#!/usr/bin/env python3
# ====================================================================
# check_vt_share.py: threshold flavour shares of a final netlist
# ====================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_netlist import CheckError, read_netlist

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        logic = Counter()
        physical = Counter()
        others = Counter()
        for cell, _, _ in modules[arguments.top].instances:
            match = CELL.match(cell)
            if not match:
                others[cell] += 1
            elif PHYSICAL.match(cell):
                physical[match.group(2)] += 1
            else:
                logic[match.group(2)] += 1
        total = sum(logic.values())
        if total == 0:
            raise CheckError(f"no standard cells in {arguments.top}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s} {'fill, decap, tap':>17s}")
    for flavour in ("R", "L", "SL"):
        print(f"{NAMES[flavour]:8s} {logic[flavour]:8d} {100 * logic[flavour] / total:6.1f}% "
              f"{physical[flavour]:17d}")
    print(f"{'total':8s} {total:8d} {'':7s} {sum(physical.values()):17d}")
    for cell, count in sorted(others.items()):
        print(f"not counted: {count} x {cell}")

    share = 100 * logic["SL"] / total
    if share > arguments.limit:
        print(f"FAIL: SLVT {share:.1f}% of {total} standard cells, above {arguments.limit:g}%")
        return 1
    print(f"PASS: SLVT {share:.1f}% of {total} standard cells, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
