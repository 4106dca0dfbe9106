#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_by_unit.py
# Worst setup slack of each unit from an endpoint report
# -----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict

ENDPOINT = re.compile(r"^(\S+)/(\w+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
GROUP = re.compile(r"^max_delay/setup group (\S+)")


def unit_of(name):
    parts = name.split(".")
    unit = []
    for part in parts[:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(unit) if unit else "(top)"


def main():
    worst = {}
    failing = defaultdict(int)
    group = None
    with open(sys.argv[1]) as report:
        for line in report:
            found = GROUP.match(line)
            if found:
                group = found.group(1)
                continue
            found = ENDPOINT.match(line.strip())
            if not found or group not in ("core_clk", "pclk"):
                continue
            unit = (group, unit_of(found.group(1)))
            slack = float(found.group(6))
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, found.group(1))
            if slack < 0:
                failing[unit] += 1
    print(f"{'clock':9s} {'unit':28s} {'worst_ns':>9s} {'failing':>8s}  worst endpoint")
    for unit in sorted(worst, key=lambda key: worst[key][0]):
        slack, endpoint = worst[unit]
        print(f"{unit[0]:9s} {unit[1]:28s} {slack:9.3f} {failing[unit]:8d}  {endpoint}")


if __name__ == "__main__":
    main()
