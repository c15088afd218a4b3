#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^spare_c\d+_flop_\w+_\d+$")


def plain(name):
    return name.replace("\\", "")


# A spare flop is stitched when the list makes both its SI and its QN connections.
def stitched_flops(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no change list {path}")
    made = {}
    changes = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "make" and len(words) == 4:
            made.setdefault(plain(words[1]), set()).add(words[2])
        elif not (words[0] == "break" and len(words) == 3):
            raise ValueError(f"{path} line {number}: unparsed change '{line.strip()}'")
        changes += 1
    if changes == 0:
        raise ValueError(f"{path} holds no change")
    return sorted(name for name, pins in made.items() if SPARE_FLOP.match(name) and {"SI", "QN"} <= pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="change list of the metal ECO")
    arguments = parser.parse_args()
    try:
        flops = stitched_flops(arguments.changes)
    except ValueError as error:
        print(f"scan_changes: {error}", file=sys.stderr)
        sys.exit(1)
    for name in flops:
        print(name)


if __name__ == "__main__":
    main()
