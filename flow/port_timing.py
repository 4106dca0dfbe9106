#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views, as doc/integration.rst lists it.

Reads evp_ss_100C_1v60.lib and evp_ff_n40C_1v95.lib of one view folder
(make views) and prints, for each group of ports, the setup time at ss, the
hold time at ff and the clock-to-output delay at both, each from the first
entry of its table (the sharpest edge and the smallest load), and the late
insertion delay of each clock at every corner found. Exits 1 when a view,
a group's arcs or a clock's tree path is missing.

    python3 flow/port_timing.py build/handoff/frozen
"""

import re
import sys
from pathlib import Path

GROUPS = [
    ("Pixel inputs", ["pix_valid", "pix_sof", "pix_sor", "pix_data"], "in"),
    ("ro_ready", ["ro_ready"], "in"),
    ("APB inputs", ["psel", "penable", "pwrite", "paddr", "pwdata"], "in"),
    ("ro_valid, ro_last, ro_data", ["ro_valid", "ro_last", "ro_data"], "out"),
    ("APB outputs, irq", ["prdata", "pready", "pslverr", "irq"], "out"),
]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = ["core_clk", "pclk"]
TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"]*)"?\s*;'
                   r'|values\s*\(\s*"([^"]*)"')


class PortTimingError(Exception):
    pass


def read_arcs(path):
    """Returns {pin: [(timing_type, first value of each table)]}."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    stack = []
    arcs = {}
    arc = None
    for match in TOKEN.finditer(text):
        kind, name, close, key, value, first = match.groups()
        if close:
            if not stack:
                raise PortTimingError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group[0] == "timing" and arc is not None:
                pin = next((n for g, n in reversed(stack) if g == "pin"), None)
                if pin is not None and arc["values"]:
                    arcs.setdefault(pin, []).append((arc["type"], arc["values"]))
                arc = None
            continue
        if kind:
            stack.append((kind, name))
            if kind == "timing":
                arc = {"type": "combinational", "values": []}
            continue
        if first is not None:
            if arc is not None and stack and stack[-1][0] in ("rise_constraint", "fall_constraint",
                                                               "cell_rise", "cell_fall"):
                arc["values"].append(float(first.split(",")[0]))
            continue
        if key == "timing_type" and arc is not None:
            arc["type"] = value.strip()
    if stack:
        raise PortTimingError(f"{path}: unbalanced braces")
    return arcs


def pins_of(arcs, prefixes):
    return [pin for pin in arcs if re.sub(r"\[\d+\]$", "", pin) in prefixes]


def span(values, label):
    if not values:
        raise PortTimingError(f"no {label} arcs")
    return f"{min(values):.3f} to {max(values):.3f}"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    folder = Path(sys.argv[1])
    views = {}
    for corner in CORNERS:
        path = folder / f"evp_{corner}.lib"
        if path.exists():
            views[corner] = read_arcs(path)
    try:
        for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
            if corner not in views:
                raise PortTimingError(f"no view {folder}/evp_{corner}.lib")
        slow, fast = views["ss_100C_1v60"], views["ff_n40C_1v95"]
        rows = []
        for label, prefixes, direction in GROUPS:
            pins = pins_of(slow, prefixes)
            if not pins:
                raise PortTimingError(f"{label}: no pins with arcs")
            if direction == "in":
                setup = [max(v) for p in pins for t, v in slow[p] if t == "setup_rising"]
                hold = [max(v) for p in pins_of(fast, prefixes) for t, v in fast[p] if t == "hold_rising"]
                rows.append((label, span(setup, f"{label} setup"), span(hold, f"{label} hold"), ""))
            else:
                late = [max(v) for p in pins for t, v in slow[p] if t == "rising_edge"]
                early = [min(v) for p in pins_of(fast, prefixes) for t, v in fast[p] if t == "rising_edge"]
                if not late or not early:
                    raise PortTimingError(f"{label}: no clock-to-output arcs")
                rows.append((label, "", "", f"{min(early):.3f} (ff) to {max(late):.3f} (ss)"))
        print(f"Port timing of {folder} (first table entry: sharpest edge, smallest load)")
        print(f"{'Ports':28s} {'Setup, ss (ns)':18s} {'Hold, ff (ns)':18s} Clock to output (ns)")
        for row in rows:
            print(f"{row[0]:28s} {row[1]:18s} {row[2]:18s} {row[3]}")
        print()
        print("Late insertion delay (ns)")
        for corner, arcs in views.items():
            delays = []
            for clock in CLOCKS:
                tree = [v[0] for t, v in arcs.get(clock, []) if t == "max_clock_tree_path"]
                if not tree:
                    raise PortTimingError(f"{corner}: no clock tree path of {clock}")
                delays.append(f"{clock} {tree[0]:.3f}")
            print(f"{corner:14s} " + ", ".join(delays))
    except PortTimingError as error:
        print(f"port timing: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
