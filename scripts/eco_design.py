#!/usr/bin/env python3
# ====================================================================
# eco_design.py: design description of the patched copy
# ====================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Points design.json's RTL and bench at a patched copy.")
    parser.add_argument("design", type=Path, help="the released design.json")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    moved = 0
    for section in (design, design["bench"]):
        for index, name in enumerate(section["files"]):
            if name.startswith(("rtl/", "tb/")):
                section["files"][index] = f"{arguments.copy}/{name}"
                moved += 1
    if moved == 0:
        print("FAIL: no RTL or bench file to move", file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
