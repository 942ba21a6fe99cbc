#!/usr/bin/env python3
# ====================================================================
# handoff_digest.py: hand-off checksums without time stamps or paths
# ====================================================================

"""Checksums of a hand-off folder that two builds of one release share.

A GDS file carries the time of its writing in the dates of its library
and of every structure, so those dates are set to zero before the
checksum. Text files that name the checkout's folder get that folder
replaced by a fixed word. Every other byte counts.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ROOT_WORD = b"<checkout>"


def gds_without_dates(data: bytes) -> bytes:
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4 or offset + length > len(out):
            raise ValueError(f"broken GDS record at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("GDS ends without ENDLIB")
    return bytes(out)


def digest(path: Path, root: bytes) -> str:
    data = path.read_bytes()
    if path.suffix == ".gds":
        data = gds_without_dates(data)
    elif root and root in data and b"\0" not in data[:4096]:
        data = data.replace(root, ROOT_WORD)
    return hashlib.sha256(data).hexdigest()


def folder_digests(folder: Path, root: str) -> dict:
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "SHA256SUMS")
    if not files:
        raise ValueError(f"no files in {folder}")
    root_bytes = (root.rstrip("/") + "/").encode() if root else b""
    return {str(path.relative_to(folder)): digest(path, root_bytes) for path in files}


def read_list(path: Path) -> dict:
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            raise ValueError(f"{path}:{number}: not a digest line")
        entries[parts[1]] = parts[0]
    if not entries:
        raise ValueError(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--root", default="", help="checkout folder named in text files")
    parser.add_argument("--compare", type=Path, help="digest list to compare with")
    parser.add_argument("--leave-out", default="", help="folder of the list not compared, such as ir_maps/")
    arguments = parser.parse_args()

    try:
        digests = folder_digests(arguments.folder, arguments.root)
        if arguments.compare is None:
            for name, value in digests.items():
                print(f"{value}  {name}")
            return 0
        wanted = read_list(arguments.compare)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # A folder left out is named with the count of its listed files, and
    # the rest must still be listed.
    if arguments.leave_out:
        prefix = arguments.leave_out.rstrip("/") + "/"
        left = [name for name in wanted if name.startswith(prefix)]
        if not left or len(left) == len(wanted):
            print(f"FAIL: {prefix} holds {len(left)} of the {len(wanted)} listed files")
            return 1
        print(f"left out: {len(left)} listed files under {prefix}, not compared")
        wanted = {name: value for name, value in wanted.items() if not name.startswith(prefix)}
        digests = {name: value for name, value in digests.items() if not name.startswith(prefix)}

    differ = [name for name in sorted(set(wanted) | set(digests)) if wanted.get(name) != digests.get(name)]
    for name in differ:
        print(f"differs: {name} (listed {wanted.get(name, 'none')[:16]}, built {digests.get(name, 'none')[:16]})")
    if differ:
        print(f"FAIL: {len(differ)} of {len(wanted)} files differ from {arguments.compare}")
        return 1
    print(f"PASS: all {len(wanted)} files equal {arguments.compare}, GDS dates and checkout paths aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
