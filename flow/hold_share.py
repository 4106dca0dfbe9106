#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_share.py
# Hold buffer area against the cell area of a DEF
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

# The hold repair names every cell that it inserts holdN. Fill and tap cells
# are no part of the cell area, so the share is that of the logic. Spare
# cells are left out of both areas, and a cell named like a spare of another
# master fails, so that no buffer can hide in the spare field.
HOLD_CELL     = re.compile(r"^hold\d+$")
SPARE_NAME    = re.compile(r"^spare_g\d{3}_(nand2_0|nand2_1|nor2_0|nor2_1|and2|inv|mux2|tie)$")
SPARE_MASTERS = {
    "nand2_0": "sky130_fd_sc_hd__nand2_1",
    "nand2_1": "sky130_fd_sc_hd__nand2_1",
    "nor2_0":  "sky130_fd_sc_hd__nor2_1",
    "nor2_1":  "sky130_fd_sc_hd__nor2_1",
    "and2":    "sky130_fd_sc_hd__and2_1",
    "inv":     "sky130_fd_sc_hd__inv_1",
    "mux2":    "sky130_fd_sc_hd__mux2_1",
    "tie":     "sky130_fd_sc_hd__conb_1",
}
NOT_COUNTED   = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
COMPONENT     = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
SHARE_LIMIT   = 2.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cell_area, hold_area, spare_area = 0.0, 0.0, 0.0
    hold_masters, unknown = Counter(), set()
    spares, false_spares = 0, []
    in_components = False
    with open(arguments.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line) if in_components else None
            if not found:
                continue
            name, master = found.groups()
            if master not in sizes:
                unknown.add(master)
                continue
            if master.startswith("sky130_sram_") or NOT_COUNTED.search(master):
                continue
            if name.startswith("spare_"):
                spare = SPARE_NAME.match(name)
                if spare and master == SPARE_MASTERS[spare.group(1)]:
                    spare_area += sizes[master]
                    spares += 1
                    continue
                false_spares.append(f"{name} ({master})")
            cell_area += sizes[master]
            if HOLD_CELL.match(name):
                hold_area += sizes[master]
                hold_masters[master] += 1

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters have no LEF size, such as {sorted(unknown)[:3]}")
    if cell_area == 0.0:
        failures.append("no cells counted")
    if false_spares:
        failures.append(f"{len(false_spares)} cells are named like spares but are not of the spare masters, "
                        f"such as {', '.join(false_spares[:3])}")
    share = 100.0 * hold_area / cell_area if cell_area else 0.0

    print("Hold buffers of the layout")
    print()
    print(f"{'Master':40s} {'Cells':>6s}")
    for master, count in sorted(hold_masters.items()):
        print(f"{master:40s} {count:6d}")
    print()
    print(f"{'Hold buffer area (um2)':30s} {hold_area:12.1f}")
    print(f"{'Cell area (um2)':30s} {cell_area:12.1f}")
    print(f"{'Spare cell area (um2)':30s} {spare_area:12.1f}   {spares} cells, not counted")
    print(f"{'Share (%)':30s} {share:12.2f}   at most {SHARE_LIMIT:.1f}")
    if share >= SHARE_LIMIT:
        failures.append(f"hold buffers take {share:.2f}% of the cell area (at most {SHARE_LIMIT:.1f}%)")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("hold share: " + ("pass" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
