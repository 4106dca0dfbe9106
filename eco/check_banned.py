#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_banned.py
# No banned cell in a netlist or layout
# -----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

INSTANCE  = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Spare cells are checked like every other cell. They are only counted, to
# show that the field was read.
SPARE     = re.compile(r"^spare_")


def read_patterns(path):
    patterns = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        raise ValueError(f"{path} holds no pattern")
    return patterns


def netlist_cells(path):
    cells = []
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found:
                cells.append((found.group(2), found.group(1)))
    if not cells:
        raise ValueError(f"{path} holds no cell instance")
    return cells


def layout_cells(path):
    cells = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line) if inside else None
            if found:
                cells.append((found.group(1), found.group(2)))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(cells) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", default="eco/banned_patterns.txt")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="layouts", action="append", default=[])
    arguments = parser.parse_args()

    if not arguments.netlist and not arguments.layouts:
        print("banned cells: FAIL, no netlist or DEF given")
        return 1

    try:
        patterns = read_patterns(arguments.patterns)
        sources = [(path, netlist_cells(path)) for path in arguments.netlist]
        sources += [(path, layout_cells(path)) for path in arguments.layouts]
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"banned cells: FAIL, {error}")
        return 1

    found = 0
    for path, cells in sources:
        hits = [(name, master) for name, master in cells
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)]
        for name, master in hits:
            print(f"banned {master:40s} {name}   ({path})")
        spares = sum(1 for name, _ in cells if SPARE.match(name))
        print(f"{path}: {len(cells)} cells with {spares} named as spares, {len(hits)} banned")
        found += len(hits)

    if found:
        print(f"banned cells: FAIL, {found} banned instances")
        return 1
    print("banned cells: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
