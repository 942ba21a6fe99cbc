#!/usr/bin/env python3
# ====================================================================
# restore_mtimes.py: file dates that follow content, for make
# ====================================================================
"""Give every tracked file the date at which its present content was
first seen, so that make redoes a stage only when the content of one
of its inputs has changed, even in a fresh checkout."""

import hashlib
import json
import os
import subprocess
import sys

STATE = os.path.join("build", ".content-dates.json")


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def main():
    if not os.path.isdir("build"):
        return 0
    try:
        with open(STATE) as handle:
            state = json.load(handle)
    except (OSError, ValueError):
        state = {}

    for path in tracked_files():
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        known = state.get(path)
        if known and known[0] == content:
            os.utime(path, (known[1], known[1]))
        else:
            state[path] = [content, os.stat(path).st_mtime]

    # Makes started side by side each write their own copy.
    temporary = f"{STATE}.{os.getpid()}.new"
    with open(temporary, "w") as handle:
        json.dump(state, handle, indent=0, sort_keys=True)
    os.replace(temporary, STATE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
