#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_blockages.py
# Router blockages from DRC markers on the routed nets
# -----------------------------------------------------------------------------
"""Read a router DRC report of an ECO stage's result. Markers that involve a
routed net become blockages for the next routing round (layer and box in um,
widened by a margin) appended to the blockage file. A marker that involves
no routed net is an error of the stage, since the held layout had none.
Exit 0 with no marker, 1 with new blockages, 2 on an error."""

import argparse
import re
import sys


def markers(path):
    found = []
    entry = None
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                entry = {"type": line.split(":", 1)[1].strip(), "nets": []}
                found.append(entry)
            elif entry is not None and "srcs:" in line:
                entry["nets"] = re.findall(r"net:(\S+)", line)
            elif entry is not None and "bbox" in line:
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
                if match:
                    entry["box"] = [float(value) for value in match.groups()[:4]]
                    entry["layer"] = match.group(5)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--blockages", required=True)
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--areas", help="also append each marker's area, widened by --area-margin, here")
    parser.add_argument("--area-margin", type=float, default=10.0)
    args = parser.parse_args()

    with open(args.nets) as text:
        routed = {re.sub(r"\\", "", line.strip()) for line in text if line.strip()}
    found = markers(args.drc)
    if not found:
        print("drc blockages: no marker")
        return 0

    foreign = []
    lines = []
    for marker in found:
        if "box" not in marker:
            print(f"drc blockages: marker without a box: {marker['type']}")
            return 2
        nets = {re.sub(r"\\", "", name) for name in marker["nets"]}
        if not nets & routed:
            foreign.append(marker)
            continue
        x_min, y_min, x_max, y_max = marker["box"]
        margin = args.margin
        lines.append(f"{marker['layer']} {x_min - margin:.3f} {y_min - margin:.3f} "
                     f"{x_max + margin:.3f} {y_max + margin:.3f}")
    for marker in foreign:
        print(f"drc blockages: marker on held nets only: {marker['type']} {marker['nets']} {marker['box']}")
    if foreign:
        return 2
    with open(args.blockages, "a") as out:
        out.write("\n".join(lines) + "\n")
    if args.areas:
        margin = args.area_margin
        with open(args.areas, "a") as out:
            for marker in found:
                x_min, y_min, x_max, y_max = marker["box"]
                out.write(f"{x_min - margin:.3f} {y_min - margin:.3f} {x_max + margin:.3f} {y_max + margin:.3f}\n")
    print(f"drc blockages: {len(lines)} added")
    return 1


if __name__ == "__main__":
    sys.exit(main())
