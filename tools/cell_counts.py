#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_counts.py
# Cells by module from the synthesis cell report
# -----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(sky130_\w+)$")


def main():
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    module = None
    with open(sys.argv[1]) as report:
        for line in report:
            if line.startswith("=== design hierarchy"):
                break
            found = HEADER.match(line.rstrip())
            if found:
                module = found.group(1)
                continue
            if module is None:
                continue
            base = module.split("$")[0]
            found = CELL.match(line)
            if found:
                count, cell_area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
                if "sky130_sram" in cell:
                    continue
                cells[base] += count
                area[base] += cell_area
                if re.search(r"__s?e?df", cell):
                    flops[base] += count
    # Variants that synthesis built apart (name$1, name$2) count with their
    # module. A module built once for all its instances counts once.
    print(f"{'module':18s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s}")
    for base in sorted(cells, key=lambda name: -cells[name]):
        print(f"{base:18s} {cells[base]:8d} {flops[base]:7d} {area[base]:10.0f}")
    print(f"{'total':18s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.0f}")


if __name__ == "__main__":
    main()
