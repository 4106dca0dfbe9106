#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_bad.py
# Doctored copies of the spare-field test DEFs
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*?(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(.*)$", re.S)
SPARE     = re.compile(r"^spare_g(\d{3})_(\w+)$")
SITE      = 460
LANES     = 8


# ---- Reading ----------------------------------------------------------------
def read_layout(path):
    cells, nets = {}, {}
    section, statement = None, None
    with open(path) as text:
        for line in text:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    cells[found.group(2)] = (found.group(4), int(found.group(6)), int(found.group(8)))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    statement = []
                if statement is None:
                    continue
                words = line.split()
                if "+" in words or line.rstrip().endswith(";"):
                    words = statement + words[:words.index("+") if "+" in words else -1]
                    nets[words[1]] = connections(words)
                    statement = None
                else:
                    statement.extend(words)
    return cells, nets


def connections(words):
    members = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        members.append((words[index + 1], words[index + 2]))
        index += 4
    return members


# ---- Writing ----------------------------------------------------------------
class Edit:
    def __init__(self):
        self.remove = set()
        self.rename = {}
        self.master = {}
        self.move = {}
        self.drop = defaultdict(list)
        self.add = defaultdict(list)
        self.new_nets = []

    def detach(self, name, pin, net):
        self.drop[net].append((name, pin))

    def attach(self, name, pin, net):
        self.add[net].append((name, pin))


def net_text(name, members):
    joined = " ".join(f"( {inst} {pin} )" for inst, pin in members)
    return f"    - {name} {joined} + USE SIGNAL ;\n"


def write(source, target, edit):
    # A net that the edit touches is written without its routing.
    touched = set(edit.drop) | set(edit.add)
    renamed = {f"( {old} ": f"( {new} " for old, new in edit.rename.items()}
    section, statement = None, None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS "):
                out.write(f"COMPONENTS {int(line.split()[1]) - len(edit.remove)} ;\n")
                section = "COMPONENTS"
                continue
            if line.startswith("NETS "):
                out.write(f"NETS {int(line.split()[1]) + len(edit.new_nets)} ;\n")
                section = "NETS"
                continue
            if line.startswith("END NETS"):
                out.writelines(net_text(name, members) for name, members in edit.new_nets)
            if line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    parts = list(found.groups())
                    if parts[1] in edit.remove:
                        continue
                    dx, dy = edit.move.get(parts[1], (0, 0))
                    parts[5], parts[7] = str(int(parts[5]) + dx), str(int(parts[7]) + dy)
                    parts[3] = edit.master.get(parts[1], parts[3])
                    parts[1] = edit.rename.get(parts[1], parts[1])
                    line = "".join(parts)
            elif section == "NETS":
                for old, new in renamed.items():
                    if old in line:
                        line = line.replace(old, new)
                if statement is None and line.lstrip().startswith("- ") and line.split()[1] in touched:
                    statement = []
                if statement is not None:
                    statement.append(line)
                    if not line.rstrip().endswith(";"):
                        continue
                    words = " ".join(statement).split()
                    name = words[1]
                    members = [member for member in connections(words) if member not in edit.drop[name]]
                    out.write(net_text(name, members + edit.add[name]))
                    statement = None
                    continue
            out.write(line)


# ---- Cases ------------------------------------------------------------------
def take_place(edit, spare, inputs, cell, master=None):
    # The cell takes the name of the spare, which leaves the field.
    edit.remove.add(spare)
    for pin in inputs:
        edit.detach(spare, pin, spare[:len("spare_g000")] + "_lo")
    edit.rename[cell] = spare
    if master:
        edit.master[cell] = master


def field_cases(cells, nets):
    hold = sorted(name for name in cells if re.match(r"^hold\d+$", name))
    buffers = sorted(name for name, (master, _, _) in cells.items()
                     if re.match(r"^rebuffer\d+$", name) and "__buf_" in master)
    cases = {}

    # The placement holds no hold buffers yet.
    if hold:
        edit = Edit()
        take_place(edit, "spare_g000_inv", ["A"], hold[0])
        cases["hold_as_spare"] = edit

        edit = Edit()
        take_place(edit, "spare_g001_mux2", ["A0", "A1", "S"], hold[1], "sky130_fd_sc_hd__dlygate4sd3_1")
        cases["delay_as_spare"] = edit

    edit = Edit()
    take_place(edit, "spare_g002_and2", ["A", "B"], buffers[0])
    cases["buffer_as_spare"] = edit

    edit = Edit()
    edit.master["spare_g003_and2"] = "sky130_fd_sc_hd__sdfxtp_1"
    cases["spare_flop"] = edit

    edit = Edit()
    edit.remove.add("spare_g004_nor2_1")
    for pin in ("A", "B"):
        edit.detach("spare_g004_nor2_1", pin, "spare_g004_lo")
    cases["incomplete_group"] = edit

    edit = Edit()
    edit.move[next(name for name in sorted(cells) if name.startswith("g_bin\\[0\\].u_bin.compare_valid"))] = (SITE, 0)
    cases["moved_cell"] = edit

    edit = Edit()
    edit.detach("spare_g005_nand2_0", "B", "spare_g005_lo")
    cases["untied_input"] = edit

    edit = Edit()
    edit.new_nets.append(("stray_spare_output", [("spare_g006_inv", "Y")]))
    cases["driven_output"] = edit

    edit = Edit()
    edit.master["FILLER_SPARE_7_0"] = "sky130_fd_sc_hd__tapvpwrvgnd_1"
    cases["tie_neighbour"] = edit

    edit = Edit()
    edit.rename["spare_g008_inv"] = "spare_g8_inv"
    cases["malformed_name"] = edit

    edit = Edit()
    edit.master["spare_g010_mux2"] = "sky130_fd_sc_hd__mux4_1"
    cases["banned_spare"] = edit

    # A spare inverter between two flops of a chain
    edit = Edit()
    link = next(name for name, members in sorted(nets.items())
                if sum(pin == "Q" for _, pin in members) == 1 and sum(pin == "SCD" for _, pin in members) == 1)
    next_flop = next(inst for inst, pin in nets[link] if pin == "SCD")
    edit.detach(next_flop, "SCD", link)
    edit.detach("spare_g009_inv", "A", "spare_g009_lo")
    edit.attach("spare_g009_inv", "A", link)
    edit.new_nets.append(("spare_chain_link", [("spare_g009_inv", "Y"), (next_flop, "SCD")]))
    cases["spare_on_chain"] = edit

    # Three scan inputs rotated, so that two flops of a chain change places
    edit = Edit()
    q_net, scan_load = {}, {}
    for name, members in nets.items():
        for inst, pin in members:
            if pin == "Q":
                q_net[inst] = name
        loads = [inst for inst, pin in members if pin == "SCD"]
        if len(loads) == 1:
            scan_load[name] = loads[0]
    for first in sorted(q_net):
        order = [first]
        while len(order) < 4 and scan_load.get(q_net.get(order[-1])) in q_net:
            order.append(scan_load[q_net[order[-1]]])
        if len(order) == 4 and len(set(order)) == 4:
            break
    before, one, two, three = order
    for flop, old, new in ((one, q_net[before], q_net[two]), (two, q_net[one], q_net[before]),
                           (three, q_net[two], q_net[one])):
        edit.detach(flop, "SCD", old)
        edit.attach(flop, "SCD", new)
    cases["swapped_links"] = edit

    # Every group near the pclk reset synchronizer removed
    edit = Edit()
    targets = [(x, y) for name, (_, x, y) in cells.items() if name.startswith("u_core_reset_pclk.")]
    near = set()
    for name, (_, x, y) in cells.items():
        found = SPARE.match(name)
        if found and any(abs(x - tx) + abs(y - ty) < 160000 for tx, ty in targets):
            near.add(found.group(1))
    for name in cells:
        found = SPARE.match(name)
        if found and found.group(1) in near:
            edit.remove.add(name)
    for number in near:
        edit.drop[f"spare_g{number}_lo"] = list(nets[f"spare_g{number}_lo"])
    cases["far_units"] = edit
    return cases


def fix_cases(cells, nets):
    cases = {}
    fix = {lane: nets[f"abort_fix_{lane}"][0][0] for lane in range(LANES)}
    runs = {net for net, members in nets.items() if (fix[3], "B") in members}

    edit = Edit()
    run_net = next(iter(runs))
    other = next(name for name, members in sorted(nets.items())
                 if name.startswith("_") and len(members) > 1 and name != run_net)
    edit.detach(fix[3], "B", run_net)
    edit.attach(fix[3], "B", other)
    cases["fix_wrong_run"] = edit

    edit = Edit()
    used = set(fix.values())
    spare = next(name for name in sorted(cells) if name.endswith("_and2") and name not in used)
    edit.new_nets.append(("abort_fix_extra", [(spare, "X")]))
    cases["fix_ninth_and2"] = edit

    edit = Edit()
    edit.remove.add(next(name for name in sorted(cells) if name.startswith("FILLER_") and "SPARE" not in name))
    cases["fix_filler_removed"] = edit
    return cases


def main():
    parser = argparse.ArgumentParser(description="Doctored copies of the spare-field test DEFs")
    parser.add_argument("--spares", required=True, help="routed DEF with the test field")
    parser.add_argument("--fix", required=True, help="the same with the eight lanes fixed")
    parser.add_argument("--placed", required=True, help="placed DEF with the test field")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    cells, nets = read_layout(arguments.spares)
    for name, edit in field_cases(cells, nets).items():
        write(arguments.spares, os.path.join(arguments.out_dir, f"{name}.def"), edit)
        print(f"make_bad: {name}")

    cells, nets = read_layout(arguments.fix)
    for name, edit in fix_cases(cells, nets).items():
        write(arguments.fix, os.path.join(arguments.out_dir, f"{name}.def"), edit)
        print(f"make_bad: {name}")

    # The floorplan check reads the placement, so its cases start there.
    cells, nets = read_layout(arguments.placed)
    cases = field_cases(cells, nets)
    for name in ("buffer_as_spare", "spare_flop", "malformed_name", "spare_on_chain"):
        write(arguments.placed, os.path.join(arguments.out_dir, f"placed_{name}.def"), cases[name])
        print(f"make_bad: placed_{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
