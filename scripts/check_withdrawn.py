#!/usr/bin/env python3
"""Withdrawn macro check.

usage: check_withdrawn.py WITHDRAWN_LIST FILE [FILE ...]

Fails (exit 1) when a netlist, RTL file or LEF names a withdrawn shape, and with exit 2
when a file can't be read or the list is empty.
"""
import re
import sys


def load_names(path):
    names = []
    with open(path) as f:
        for line in f:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line.split()[0])
    return names


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    names = load_names(argv[1])
    if not names:
        print(f"check_withdrawn: no names in {argv[1]}", file=sys.stderr)
        return 2
    pattern = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_$])")
    hits = 0
    for path in argv[2:]:
        try:
            with open(path, errors="replace") as f:
                for number, line in enumerate(f, 1):
                    for match in pattern.finditer(line):
                        print(f"{path}:{number}: withdrawn macro {match.group(1)}: {line.strip()[:120]}")
                        hits += 1
        except OSError as error:
            print(f"check_withdrawn: can't read {path}: {error}", file=sys.stderr)
            return 2
    if hits:
        print(f"check_withdrawn: FAIL, {hits} reference(s) to a withdrawn macro in {len(argv) - 2} file(s)")
        return 1
    print(f"check_withdrawn: ok, {len(argv) - 2} file(s) name no withdrawn macro ({', '.join(names)})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
