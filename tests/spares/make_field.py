#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_field.py
# Test copies of a routed DEF with a spare field
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

KINDS = [("tie", "sky130_fd_sc_hd__conb_1"),
         ("nand2_0", "sky130_fd_sc_hd__nand2_1"), ("nand2_1", "sky130_fd_sc_hd__nand2_1"),
         ("nor2_0", "sky130_fd_sc_hd__nor2_1"), ("nor2_1", "sky130_fd_sc_hd__nor2_1"),
         ("and2", "sky130_fd_sc_hd__and2_1"), ("inv", "sky130_fd_sc_hd__inv_1"),
         ("mux2", "sky130_fd_sc_hd__mux2_1")]
INPUTS = {"sky130_fd_sc_hd__nand2_1": ["A", "B"], "sky130_fd_sc_hd__nor2_1": ["A", "B"],
          "sky130_fd_sc_hd__and2_1": ["A", "B"], "sky130_fd_sc_hd__inv_1": ["A"],
          "sky130_fd_sc_hd__mux2_1": ["A0", "A1", "S"]}
FILLS = [(8, "sky130_fd_sc_hd__fill_8"), (4, "sky130_fd_sc_hd__fill_4"),
         (2, "sky130_fd_sc_hd__fill_2"), (1, "sky130_fd_sc_hd__fill_1")]
FILL = re.compile(r"__fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
COMPARE = re.compile(r"^g_bin\\\[(\d+)\\\]\.u_bin\.compare_valid\$")
LANES = 8


def read_widths(path):
    widths = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                widths[macro] = float(words[1])
    return widths


def scan(path):
    rows, cells, compare = {}, {}, {}
    gate_nets, data_nets = {}, {}
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("ROW "):
                words = line.split()
                rows.setdefault(int(words[4]), []).append((int(words[3]), int(words[7]), int(words[11]), words[5]))
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name] = (master, int(x), int(y), orient)
                    lane = COMPARE.match(name)
                    if lane:
                        compare[int(lane.group(1))] = name
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for lane in range(LANES):
                    if f"g_bin\\[{lane}\\].u_bin.u_gate.u_gate GATE )" in line:
                        gate_nets[lane] = net
                    if compare.get(lane) and f"( {compare[lane]} D )" in line:
                        data_nets[lane] = net
    return rows, cells, compare, gate_nets, data_nets


def free_runs(rows, cells, widths, dbu):
    # Sites that hold filler or nothing, between the other cells of a row
    by_row = defaultdict(list)
    fillers = defaultdict(list)
    for name, (master, x, y, _) in cells.items():
        if y in rows and master in widths:
            right = x + round(widths[master] * dbu)
            (fillers if FILL.search(master) else by_row)[y].append((x, right, name))
    runs = []
    for y, segments in rows.items():
        placed = sorted(by_row[y])
        for x0, count, step, orient in segments:
            left = x0
            for start, end, _ in placed + [(x0 + count * step, x0 + count * step, None)]:
                if end <= x0 or start > x0 + count * step:
                    continue
                start = min(max(start, x0), x0 + count * step)
                if start > left:
                    inside = [name for fill_start, _, name in fillers[y] if left <= fill_start < start]
                    runs.append((y, left, start, orient, inside))
                left = max(left, end)
    return runs


def main():
    parser = argparse.ArgumentParser(description="Test copies of a routed DEF with a spare field")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd",
                                                      "lef", "sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--out", required=True, help="copy with the spare field")
    parser.add_argument("--fix-out", help="copy with the field and the eight lanes fixed")
    parser.add_argument("--pitch", type=float, default=200.0, help="grid of the field (um)")
    arguments = parser.parse_args()

    dbu = 1000
    widths = read_widths(arguments.lef)
    rows, cells, compare, gate_nets, data_nets = scan(arguments.def_file)
    if len(compare) != LANES or len(gate_nets) != LANES or len(data_nets) != LANES:
        print(f"make_field: lanes found {sorted(compare)}, clock gate nets {sorted(gate_nets)}, "
              f"data nets {sorted(data_nets)}")
        return 1
    site = next(iter(rows.values()))[0][2]
    needed = sum(round(widths[master] * dbu) // site for _, master in KINDS) + 2

    # Targets
    # One group beside each lane's compare_valid flop, one at the middle cell
    # of every named unit and one at each point of the grid.
    targets = [(cells[compare[lane]][1], cells[compare[lane]][2], lane, True) for lane in range(LANES)]
    units = defaultdict(list)
    for name, (master, x, y, _) in cells.items():
        if "." in name and not master.startswith("sky130_sram_"):
            units[name.split(".", 1)[0]].append((x, y))
    for points in units.values():
        points.sort()
        targets.append(points[len(points) // 2] + (None, True))
    segments = [segment for row in rows.values() for segment in row]
    top = max(rows) + round(2.72 * dbu)
    step = round(arguments.pitch * dbu)
    for y in range(min(rows) + step // 2, top, step):
        for x in range(min(segment[0] for segment in segments) + step // 2,
                       max(segment[0] + segment[1] * segment[2] for segment in segments), step):
            targets.append((x, y, None, False))

    # Places
    runs = [run for run in free_runs(rows, cells, widths, dbu) if (run[2] - run[1]) // site >= needed]
    taken, places = set(), []
    for x, y, lane, always in targets:
        choices = [(abs(run[1] - x) + abs(y - run[0]), index) for index, run in enumerate(runs)
                   if index not in taken]
        if not choices:
            break
        gap, index = min(choices)
        if gap > step // 2 and not always:
            continue
        taken.add(index)
        places.append((runs[index], lane))
    places.sort(key=lambda place: (place[0][0], place[0][1]))

    removed, components, lo_nets, fix = set(), [], [], {}
    for number, ((y, x, end, orient, inside), lane) in enumerate(places):
        # A free site stays on either side of the tie cell. Filler goes back
        # only where the row held filler before.
        removed.update(inside)
        layout = [("gap", "sky130_fd_sc_hd__fill_1")] + KINDS[:1] + [("gap", "sky130_fd_sc_hd__fill_1")] + KINDS[1:]
        lo = []
        fillers = 0
        for kind, master in layout:
            if kind == "gap" and not inside:
                x += site
                continue
            if kind == "gap":
                name = f"FILLER_SPARE_{number}_{fillers}"
                fillers += 1
            else:
                name = f"spare_g{number:03d}_{kind}"
                lo.extend((name, pin) for pin in INPUTS.get(master, []))
            components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
            x += round(widths[master] * dbu)
        left = (end - x) // site if inside else 0
        for count, master in FILLS:
            while left >= count:
                components.append(f"    - FILLER_SPARE_{number}_{fillers} {master} + PLACED ( {x} {y} ) {orient} ;\n")
                fillers += 1
                x += count * site
                left -= count
        lo_nets.append((f"spare_g{number:03d}_lo", f"spare_g{number:03d}_tie", lo))
        if lane is not None:
            fix[lane] = number

    write(arguments, removed, components, lo_nets, None, compare, gate_nets, data_nets)
    if arguments.fix_out:
        write(arguments, removed, components, lo_nets, fix, compare, gate_nets, data_nets)
    print(f"make_field: {len(places)} groups, {len(removed)} fillers replaced, {arguments.out}"
          + (f", {arguments.fix_out}" if arguments.fix_out else ""))
    return 0


def net_text(name, members):
    joined = " ".join(f"( {inst} {pin} )" for inst, pin in members)
    return f"    - {name} {joined} + USE SIGNAL ;\n"


def write(arguments, removed, components, lo_nets, fix, compare, gate_nets, data_nets):
    # The fix moves each lane's data net from the flop's D pin to the
    # and2's A pin and ties B to the run net of the lane's clock gate. Every
    # net that it touches loses its routing, which is test data only.
    changes = defaultdict(lambda: ([], []))
    new_nets = []
    for net, tie, loads in lo_nets:
        number = net[len("spare_g"):len("spare_g") + 3]
        and2 = f"spare_g{number}_and2"
        lanes = [lane for lane, group in (fix or {}).items() if f"{group:03d}" == number]
        if lanes:
            loads = [load for load in loads if load[0] != and2]
        new_nets.append(net_text(net, [(tie, "LO")] + loads))
    for lane, group in (fix or {}).items():
        and2 = f"spare_g{group:03d}_and2"
        changes[data_nets[lane]][0].append((compare[lane], "D"))
        changes[data_nets[lane]][1].append((and2, "A"))
        changes[gate_nets[lane]][1].append((and2, "B"))
        new_nets.append(net_text(f"abort_fix_{lane}", [(and2, "X"), (compare[lane], "D")]))

    target = arguments.fix_out if fix else arguments.out
    section = None
    statement = None
    with open(arguments.def_file) as source, open(target, "w") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                count = int(line.split()[1]) - len(removed) + len(components)
                out.write(f"COMPONENTS {count} ;\n")
                section = "COMPONENTS"
                continue
            if line.startswith("NETS "):
                out.write(f"NETS {int(line.split()[1]) + len(new_nets)} ;\n")
                section = "NETS"
                continue
            if line.startswith("END COMPONENTS"):
                out.writelines(components)
                section = None
            elif line.startswith("END NETS"):
                out.writelines(new_nets)
                section = None
            elif section == "COMPONENTS" and line.split()[1] in removed:
                continue
            elif section == "NETS":
                if statement is None and line.lstrip().startswith("- ") and line.split()[1] in changes:
                    statement = []
                if statement is not None:
                    statement.append(line)
                    if not line.rstrip().endswith(";"):
                        continue
                    words = " ".join(statement).split()
                    name = words[1]
                    members = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        members.append((words[index + 1], words[index + 2]))
                        index += 4
                    dropped, added = changes[name]
                    members = [member for member in members if member not in dropped] + added
                    out.write(net_text(name, members))
                    statement = None
                    continue
            out.write(line)


if __name__ == "__main__":
    sys.exit(main())
