#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py
# Spare-cell field of a layout and its metal-only fix
# -----------------------------------------------------------------------------
import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

# ---- Naming -----------------------------------------------------------------
SPARE_PREFIX  = "spare_"
SPARE_NAME    = re.compile(r"^spare_g(\d{3})_(nand2_0|nand2_1|nor2_0|nor2_1|and2|inv|mux2|tie)$")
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
GATE_KINDS    = [kind for kind in SPARE_MASTERS if kind != "tie"]
TIE_LOW_PIN   = "LO"
FIX_NET       = "abort_fix_{}"
LANES         = 8

# ---- Cells ------------------------------------------------------------------
FILLER     = re.compile(r"__(fill|decap)_\d+$")
FREE_SITE  = re.compile(r"__fill_\d+$")
NOT_LOGIC  = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
MACRO      = re.compile(r"^sky130_sram_")
FLOP       = re.compile(r"__(s?e?df\w*|dlx\w*|dlr\w*|s?dlclkp)_\d+$")
BUFFER     = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
COMPARE    = re.compile(r"^g_bin\[(\d+)\]\.u_bin\.compare_valid(\$\S*)?$")
BIN_GATE   = "g_bin[{}].u_bin.u_gate.u_gate"
REACH      = 100.0

# Lane of a window or common-mode register, from its name. A data bus
# carries 16 bits a lane, and the other rules name the lane directly.
LANE_RULES = [
    ("u_window",      re.compile(r"^u_window\.(?:line_data\[\d+\]|ev_energy)\[(\d+)\]"), 16),
    ("u_window",      re.compile(r"^u_window\.(?:ev_valid|candidate_s[23]|owned_\w+_s2|peak_s1)\[(\d+)\]"), 1),
    ("u_window",      re.compile(r"^u_window\.partial_[abc]_s3\[(\d+)\]"), 1),
    ("u_window",      re.compile(r"^u_window\.peak_history\[\d+\]\[(\d+)\]"), 1),
    ("u_common_mode", re.compile(r"^u_common_mode\.pixel_line\[\d+\]\[(\d+)\]"), 16),
    ("u_common_mode", re.compile(r"^u_common_mode\.g_subtract\[(\d+)\]\."), 1),
]

SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS", "COMPONENTMASKSHIFT"}


class CheckError(Exception):
    pass


# ---- LEF --------------------------------------------------------------------
class Library:
    def __init__(self):
        self.sizes = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)


def read_lef(paths):
    library = Library()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    library.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        library.inputs[macro].append(pin)
                    elif words[1] == "OUTPUT":
                        library.outputs[macro].append(pin)
                elif macro and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return library


# ---- DEF --------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = {}
        self.site = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.doubled = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets=True):
    # Routing follows the first "+" of a net, so only the connections ahead
    # of it are kept.
    layout = Layout(path)
    section = None
    statement, routing = [], False
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout.dbu = float(words[3])
                elif words[0] == "ROW":
                    add_row(layout, words)
                elif words[0] in SECTIONS:
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if section == "COMPONENTS" and not with_nets:
                    break
                section = None
                continue
            if section not in ("COMPONENTS", "NETS") or (section == "NETS" and not with_nets):
                continue
            if not statement and not stripped.startswith("-"):
                continue
            if not routing:
                words = stripped.split()
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+")]
                    routing = True
                statement.extend(words)
            if not stripped.endswith(";"):
                continue
            if statement and statement[-1] == ";":
                statement.pop()
            if section == "COMPONENTS":
                add_component(layout, statement)
            else:
                add_net(layout, statement)
            statement, routing = [], False
    if layout.dbu is None:
        raise CheckError(f"{path} has no UNITS statement")
    if not layout.components:
        raise CheckError(f"{path} has no components")
    return layout


def add_row(layout, words):
    dbu = layout.dbu or 1000.0
    x, y = int(words[3]), int(words[4])
    count, step = int(words[7]), int(words[11])
    layout.rows.setdefault(y, []).append((x, x + count * step, step, words[5]))
    layout.site = step / dbu


def add_component(layout, words):
    name, master = unescape(words[1]), words[2]
    location = orient = status = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            location = (int(words[index + 2]), int(words[index + 3]))
            orient, status = words[index + 5], word
    layout.components[name] = (master, location, orient, status)


def add_net(layout, words):
    name = unescape(words[1])
    members = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        inst, pin = unescape(words[index + 1]), words[index + 2]
        members.append((inst, pin))
        if inst != "PIN":
            if (inst, pin) in layout.pin_net:
                layout.doubled.append(f"{inst}/{pin} on {layout.pin_net[(inst, pin)]} and {name}")
            layout.pin_net[(inst, pin)] = name
        index += 4
    layout.nets[name] = members


# ---- Spares -----------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def say(self, text=""):
        self.lines.append(text)


def find_spares(layout, report):
    groups = defaultdict(dict)
    for name, (master, _, _, _) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        found = SPARE_NAME.match(name)
        if not report.check(found, f"{name} ({master}) is named like a spare but is no spare kind"):
            continue
        number, kind = found.groups()
        if FLOP.search(master):
            report.check(False, f"{name} is a flop ({master}); no flop may be a spare")
            continue
        if not report.check(master == SPARE_MASTERS[kind],
                            f"{name} is a {master}, not the spare master {SPARE_MASTERS[kind]}"):
            continue
        groups[number][kind] = name
    return groups


def check_groups(groups, report):
    for number, members in sorted(groups.items()):
        missing = [kind for kind in SPARE_MASTERS if kind not in members]
        report.check(not missing, f"group g{number} lacks {', '.join(missing)}")
    numbers = {int(number) for number in groups}
    gaps = sorted(set(range(max(numbers, default=-1) + 1)) - numbers)
    if gaps:
        report.check(False, f"groups are not numbered from g000 without a gap, g{gaps[0]:03d} is missing")


def gate_state(layout, library, name, lo_net):
    master = layout.components[name][0]
    inputs = {pin: layout.pin_net.get((name, pin)) for pin in library.inputs[master]}
    outputs = {pin: layout.pin_net.get((name, pin)) for pin in library.outputs[master]}
    unused = all(net == lo_net for net in inputs.values()) and not any(outputs.values())
    return unused, inputs, outputs


def check_connections(layout, library, groups, stage, report):
    used = {}
    for number, members in sorted(groups.items()):
        lo_net = f"spare_g{number}_lo"
        tie = members.get("tie")
        if tie:
            report.check(layout.pin_net.get((tie, TIE_LOW_PIN)) == lo_net,
                         f"{tie}/{TIE_LOW_PIN} is on {layout.pin_net.get((tie, TIE_LOW_PIN))}, not {lo_net}")
            for pin in library.outputs[SPARE_MASTERS["tie"]]:
                if pin != TIE_LOW_PIN:
                    report.check(layout.pin_net.get((tie, pin)) is None,
                                 f"{tie}/{pin} drives {layout.pin_net.get((tie, pin))}, it must stay open")
        members_of_group = set(members.values())
        for inst, pin in layout.nets.get(lo_net, []):
            report.check(inst in members_of_group,
                         f"{lo_net} reaches {inst}/{pin}, which is no spare of its group")
        report.check(lo_net in layout.nets or not tie, f"net {lo_net} is missing")

        for kind in GATE_KINDS:
            name = members.get(kind)
            if not name:
                continue
            unused, inputs, outputs = gate_state(layout, library, name, lo_net)
            if unused:
                continue
            if stage == "fix" and kind == "and2":
                used[name] = (number, inputs, outputs)
                continue
            for pin, net in sorted(inputs.items()):
                report.check(net == lo_net, f"{name}/{pin} is on {net or 'no net'}, not tied to {lo_net}")
            for pin, net in sorted(outputs.items()):
                report.check(net is None, f"{name}/{pin} drives {net}, it must stay open")
    return used


def run_nets(reference, library):
    # The run signal reaches each bin's clock gate through repair buffers.
    # Every net of that non-inverting buffer tree carries run.
    driver = {}
    for net, members in reference.nets.items():
        for inst, pin in members:
            master = reference.components.get(inst, ("",))[0]
            if pin in library.outputs.get(master, ()):
                driver[net] = inst
    roots = set()
    for lane in range(LANES):
        net = reference.pin_net.get((BIN_GATE.format(lane), "GATE"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None or not BUFFER.search(reference.components[source][0]):
                break
            master = reference.components[source][0]
            net = reference.pin_net.get((source, library.inputs[master][0]))
        if net is not None:
            roots.add(net)
    tree, pending = set(), list(roots)
    while pending:
        net = pending.pop()
        if net in tree:
            continue
        tree.add(net)
        for inst, pin in reference.nets.get(net, []):
            master = reference.components.get(inst, ("",))[0]
            if BUFFER.search(master) and pin in library.inputs[master]:
                pending.extend(reference.pin_net.get((inst, out)) for out in library.outputs[master]
                               if reference.pin_net.get((inst, out)))
    return tree


def compare_flops(layout):
    flops = {}
    for name, (master, _, _, _) in layout.components.items():
        found = COMPARE.match(name)
        if found and FLOP.search(master):
            flops[int(found.group(1))] = name
    return flops


def check_fix(layout, reference, library, used, report):
    flops = compare_flops(layout)
    reference_flops = compare_flops(reference)
    run = run_nets(reference, library)
    report.check(run, "no run net found at the bins' clock gates of the reference")
    report.check(len(used) == LANES, f"{len(used)} spare and2 cells are used, not exactly {LANES}")
    by_net = {}
    for name, (number, inputs, outputs) in used.items():
        for net in outputs.values():
            if net:
                by_net.setdefault(net, []).append(name)

    rows = []
    for lane in range(LANES):
        flop = flops.get(lane)
        net = FIX_NET.format(lane)
        if not report.check(flop and reference_flops.get(lane) == flop, f"lane {lane}: no compare_valid flop"):
            continue
        drivers = by_net.get(net, [])
        if not report.check(len(drivers) == 1, f"lane {lane}: {net} is driven by {len(drivers)} spare and2 cells"):
            continue
        spare = drivers[0]
        _, inputs, outputs = used[spare]
        loads = [member for member in layout.nets.get(net, []) if member[0] != spare]
        report.check(loads == [(flop, "D")], f"lane {lane}: {net} reaches {loads}, not {flop}/D alone")
        expected = reference.pin_net.get((flop, "D"))
        nets = sorted(inputs.values(), key=lambda value: value or "")
        data = [value for value in nets if value == expected]
        gate = [value for value in nets if value in run and value != expected]
        report.check(len(data) == 1 and len(gate) == 1,
                     f"lane {lane}: {spare} inputs are {inputs}, not {expected} and a run net")
        report.check(layout.pin_net.get((flop, "D")) == net,
                     f"lane {lane}: {flop}/D is on {layout.pin_net.get((flop, 'D'))}, not {net}")
        data_pin = next((pin for pin, value in sorted(inputs.items()) if value == expected), None)
        others = [f"{pin} = {value}" + ("" if value in run else " (no run net)")
                  for pin, value in sorted(inputs.items()) if pin != data_pin]
        rows.append((lane, spare, f"{data_pin} = {expected}" if data_pin else f"none on {expected}",
                     ", ".join(others), net))
    stray = sorted(set(used) - {row[1] for row in rows})
    report.check(not stray, f"spare and2 cells used outside the lanes: {stray[:4]}")

    report.say(f"Run nets of the reference: {', '.join(sorted(run))}")
    report.say()
    report.say("Fix connections of the spare and2 cells, one a lane:")
    report.say()
    report.say(f"{'Lane':>4s}  {'Spare':22s} {'Data input (old D net)':28s} {'Run input':26s} Output")
    for lane, spare, data, gate, net in rows:
        report.say(f"{lane:4d}  {spare:22s} {data:28s} {gate:26s} {net}")
    report.say()
    return {row[1]: row[0] for row in rows}


def check_no_fix(layout, report):
    nets = sorted(net for net in layout.nets if re.match(r"^abort_fix_\d+$", net))
    report.check(not nets, f"the spare stage holds fix nets {nets[:3]}")


# ---- Placement --------------------------------------------------------------
def footprint(layout, library, name):
    master, location, orient, _ = layout.components[name]
    width, height = library.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1],
            location[0] + round(width * layout.dbu), location[1] + round(height * layout.dbu))


def row_index(layout, library):
    rows, macros = defaultdict(list), []
    for name, (master, location, _, _) in layout.components.items():
        if location is None or master not in library.sizes:
            continue
        box = footprint(layout, library, name)
        if MACRO.match(master):
            macros.append((box, name))
        else:
            rows[box[1]].append((box[0], box[2], name, master))
    for cells in rows.values():
        cells.sort()
    return rows, macros


def cells_in(rows, macros, y, low, high, height):
    found = []
    cells = rows.get(y, [])
    start = max(bisect.bisect_left(cells, (low,)) - 20, 0)
    for left, right, name, master in cells[start:]:
        if left >= high:
            break
        if right > low:
            found.append((name, master))
    found.extend((name, "macro") for box, name in macros
                 if box[0] < high and low < box[2] and box[1] < y + height and y < box[3])
    return found


def check_placement(layout, library, groups, report):
    rows, macros = row_index(layout, library)
    site = round(layout.site * layout.dbu) if layout.site else None
    height = None
    for number, members in sorted(groups.items()):
        for kind, name in members.items():
            master, location, orient, _ = layout.components[name]
            if not report.check(location is not None, f"{name} is not placed"):
                continue
            box = footprint(layout, library, name)
            height = box[3] - box[1]
            row = next((row for row in layout.rows.get(box[1], []) if row[0] <= box[0] and box[2] <= row[1]), None)
            on_grid = row is not None and (box[0] - row[0]) % row[2] == 0
            report.check(on_grid, f"{name} at ({box[0] / layout.dbu:.3f}, {box[1] / layout.dbu:.3f}) is off "
                                  f"the site grid of the rows")
            if row:
                allowed = ("N", "FN") if row[3] == "N" else ("FS", "S")
                report.check(orient in allowed, f"{name} is {orient} on a row of {row[3]}")
            others = [other for other, _ in cells_in(rows, macros, box[1], box[0], box[2], height)
                      if other != name]
            report.check(not others, f"{name} overlaps {others[:3]}")
            if kind != "tie" or site is None:
                continue
            beside = cells_in(rows, macros, box[1], box[0] - site, box[0], height)
            beside += cells_in(rows, macros, box[1], box[2], box[2] + site, height)
            blocking = sorted({other for other, other_master in beside if not FREE_SITE.search(other_master)})
            report.check(not blocking, f"{name} has no free site beside it, next to {blocking[:2]}")


# ---- Coverage ---------------------------------------------------------------
def centre(layout, library, name):
    box = footprint(layout, library, name)
    return ((box[0] + box[2]) / 2 / layout.dbu, (box[1] + box[3]) / 2 / layout.dbu)


def coverage_targets(layout, library):
    targets = defaultdict(list)
    for name, (master, location, _, _) in layout.components.items():
        if location is None or "." not in name or MACRO.match(master) or NOT_LOGIC.search(master):
            continue
        if master not in library.sizes or name.startswith(SPARE_PREFIX):
            continue
        point = centre(layout, library, name)
        unit = name.split(".", 1)[0]
        targets[unit].append(point)
        for owner, pattern, width in LANE_RULES:
            found = pattern.match(name)
            if found:
                targets[f"{owner} lane {int(found.group(1)) // width}"].append(point)
                break
    return targets


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def check_coverage(layout, library, groups, lanes, report):
    targets = coverage_targets(layout, library)
    for lane in range(LANES):
        for unit in (f"g_bin[{lane}]", f"u_window lane {lane}", f"u_common_mode lane {lane}"):
            report.check(targets.get(unit), f"no cells of {unit} found for the coverage")
    places = {}
    for number, members in groups.items():
        points = [centre(layout, library, name) for name in members.values()
                  if layout.components[name][1] is not None]
        if points:
            places[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not report.check(places, "no placed spare group for the coverage"):
        return

    report.say(f"Coverage, Manhattan distance from a group centre to the nearest cell centre of each "
               f"unit (at most {REACH:g} um):")
    report.say()
    report.say(f"{'Unit':28s} {'Cells':>6s} {'Group':>6s} {'Distance':>9s} {'Reach':>8s}")
    nearest_unit = {}
    for unit in sorted(targets, key=unit_order):
        points = targets[unit]
        best, best_group = None, None
        reach = 0.0
        for point in points:
            closest = min((distance(point, place), number) for number, place in places.items())
            reach = max(reach, closest[0])
            if best is None or closest[0] < best:
                best, best_group = closest
            for number, place in places.items():
                gap = distance(point, place)
                if number not in nearest_unit or gap < nearest_unit[number][0]:
                    nearest_unit[number] = (gap, unit)
        report.check(best <= REACH, f"{unit}: nearest group g{best_group} is {best:.1f} um away, over {REACH:g}")
        report.say(f"{unit:28s} {len(points):6d} {'g' + best_group:>6s} {best:9.1f} {reach:8.1f}")
    report.say()

    report.say("Spare groups, centre and the nearest unit:")
    report.say()
    report.say(f"{'Group':6s} {'x (um)':>9s} {'y (um)':>9s}  {'Nearest unit':28s} {'Distance':>9s}  State")
    for number, (x, y) in sorted(places.items()):
        and2 = groups[number].get("and2")
        state = f"and2 fixes lane {lanes[and2]}" if and2 in lanes else "unused"
        gap, unit = nearest_unit.get(number, (float("nan"), "-"))
        report.say(f"{'g' + number:6s} {x:9.2f} {y:9.2f}  {unit:28s} {gap:9.1f}  {state}")
    report.say()


def unit_order(unit):
    lane = re.search(r"(\d+)\D*$", unit)
    return (re.sub(r"[\d\[\]]+", "", unit), int(lane.group(1)) if lane else -1, unit)


# ---- Reference --------------------------------------------------------------
def check_reference(layout, reference, report, exact=False):
    missing, changed, removed_fill, added = [], [], 0, defaultdict(int)
    for name, (master, location, orient, _) in reference.components.items():
        current = layout.components.get(name)
        if not exact and FILLER.search(master):
            if current is None or current[:3] != (master, location, orient):
                removed_fill += 1
            continue
        if current is None:
            missing.append(name)
        elif current[:3] != (master, location, orient):
            changed.append(name)
    for name, (master, _, _, _) in layout.components.items():
        if name in reference.components:
            continue
        if SPARE_NAME.match(name):
            added["spare"] += 1
        elif FILLER.search(master):
            added["filler"] += 1
        else:
            added["other"] += 1
            if added["other"] <= 3:
                report.check(False, f"{name} ({master}) is neither in {reference.path} nor a spare or filler")
    report.check(not missing, f"{len(missing)} cells of {reference.path} are missing, such as {missing[:3]}")
    report.check(not changed, f"{len(changed)} cells of {reference.path} changed master, place or orientation, "
                              f"such as {changed[:3]}")
    report.check(added["other"] <= 3, f"{added['other']} cells in all are neither reference cells, spares "
                                      f"nor fillers")
    return len(reference.components), removed_fill, added


# ---- Main -------------------------------------------------------------------
def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                              "sky130hd")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    return [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
            os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
            os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")]


def run(arguments, report):
    lefs = arguments.lef or default_lefs()
    paths = lefs + [arguments.def_file] + [path for path in (arguments.reference, arguments.base) if path]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    if arguments.stage == "fix" and not arguments.reference:
        raise CheckError("the fix stage needs --reference, which gives the nets that each lane's and2 takes")

    library = read_lef(lefs)
    layout = read_def(arguments.def_file)
    unknown = sorted({master for master, _, _, _ in layout.components.values() if master not in library.sizes})
    report.check(not unknown, f"{len(unknown)} masters have no LEF size, such as {unknown[:3]}")
    report.check(not layout.doubled, f"pins on two nets: {layout.doubled[:3]}")
    if unknown:
        return

    # Field
    groups = find_spares(layout, report)
    report.check(groups, "no spare group found")
    check_groups(groups, report)
    used = check_connections(layout, library, groups, arguments.stage, report)
    check_placement(layout, library, groups, report)

    # Fix
    reference = read_def(arguments.reference, with_nets=arguments.stage == "fix") if arguments.reference else None
    lanes = {}
    if arguments.stage == "fix":
        lanes = check_fix(layout, reference, library, used, report)
    else:
        check_no_fix(layout, report)

    check_coverage(layout, library, groups, lanes, report)

    # Area
    spares = [name for members in groups.values() for name in members.values()]
    spare_area = sum(library.sizes[layout.components[name][0]][0] * library.sizes[layout.components[name][0]][1]
                     for name in spares)
    cell_area = sum(library.sizes[master][0] * library.sizes[master][1]
                    for master, _, _, _ in layout.components.values()
                    if not MACRO.match(master) and not NOT_LOGIC.search(master))
    kinds = defaultdict(int)
    for members in groups.values():
        for kind in members:
            kinds[kind.split("_")[0] if kind.startswith(("nand2", "nor2")) else kind] += 1

    report.say("Summary:")
    report.say()
    report.say(f"{'Stage':34s} {arguments.stage}")
    report.say(f"{'Spare groups':34s} {len(groups)}")
    report.say(f"{'Spare cells':34s} {len(spares)}  ("
               + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")")
    report.say(f"{'Spare and2 cells used':34s} {len(used)}")
    report.say(f"{'Spare area (um2)':34s} {spare_area:.1f}")
    report.say(f"{'Standard-cell area (um2)':34s} {cell_area:.1f}")
    report.say(f"{'Spare share of the cell area (%)':34s} {100 * spare_area / cell_area if cell_area else 0:.3f}")
    if reference:
        compared, fill, added = check_reference(layout, reference, report)
        report.say(f"{'Reference cells compared':34s} {compared}  ({fill} fillers removed or moved)")
        report.say(f"{'Cells added':34s} {added['spare']} spares, {added['filler']} fillers, "
                   f"{added['other']} others")
    if arguments.base:
        base = read_def(arguments.base, with_nets=False)
        compared, _, added = check_reference(layout, base, report, exact=True)
        report.check(not any(added.values()), f"{sum(added.values())} cells added after {arguments.base}")
        report.say(f"{'Cells unchanged from the base':34s} {compared}")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell field of a layout and its metal-only fix")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with the spare field")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, the kit's by default")
    parser.add_argument("--stage", choices=("spares", "fix"), default="spares")
    parser.add_argument("--reference", help="layout before the spare field")
    parser.add_argument("--base", help="spare-field layout that the fix starts from, for the fix stage")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        report.failures.append(f"check could not run: {error}")
    for line in report.lines:
        print(line)
    for failure in report.failures[:200]:
        print(f"FAIL: {failure}")
    if len(report.failures) > 200:
        print(f"FAIL: {len(report.failures) - 200} more failures")
    print("SPARES FAIL" if report.failures else "SPARES PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
