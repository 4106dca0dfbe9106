#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of the placed evp
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# ---- Targets ----------------------------------------------------------------
# The outline, core and utilization band of each layout come from its
# settings in flow/layouts/.
SNAP           = 3.0
HALO           = 10.0
ROW_HEIGHT     = 2.72
MOUTH          = 40.0
MACRO_SPACING  = 60.0
SRAM_GRID      = 6.9
SRAM_TOP_RISE  = 0.8
CLOCK_CENTRE   = 20.0
CHAINS         = 16
SCAN_FANOUT    = 40
READ_REACH     = 100.0
CAPTURE_STRIP  = 24.0
LANES          = 8
CENTRE_AREA    = 0.385
PCLK_CHAIN     = 15
SIGNAL_LAYERS  = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS  = ("met1", "met4", "met5")
TOP_PINS       = re.compile(r"^(pix_valid|pix_sof|pix_sor|pix_data\[\d+\]|core_clk)$")
TABLE_MASTER   = "sky130_sram_1kbyte_1rw1r_32x256_8"
BANK_MASTER    = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_GATE     = re.compile(r"__(sdlclkp|dlclkp)_")
REPEATER       = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate4sd|dlymetal6s)\w*_\d+$")
SCAN_FLOP      = re.compile(r"__s(e?df)\w*_\d+$")
PLAIN_FLOP     = re.compile(r"__(e?df)\w*_\d+$")
TIE            = re.compile(r"__conb_")
LANE_CELL      = re.compile(r"^g_correct\[(\d+)\]\.u_correct\.")
CENTRE_CELL    = re.compile(r"^(u_common_mode|u_window|g_bin\[\d+\])\.")
MAKEFILE_DIR   = re.compile(r"\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)")
SPARE_NAME     = re.compile(r"^spare_g\d{3}_(nand2_0|nand2_1|nor2_0|nor2_1|and2|inv|mux2|tie)$")
SPARE_MASTERS  = {
    "nand2_0": "sky130_fd_sc_hd__nand2_1",
    "nand2_1": "sky130_fd_sc_hd__nand2_1",
    "nor2_0":  "sky130_fd_sc_hd__nor2_1",
    "nor2_1":  "sky130_fd_sc_hd__nor2_1",
    "and2":    "sky130_fd_sc_hd__and2_1",
    "inv":     "sky130_fd_sc_hd__inv_1",
    "mux2":    "sky130_fd_sc_hd__mux2_1",
    "tie":     "sky130_fd_sc_hd__conb_1",
}


class Failures:
    def __init__(self):
        self.items = []
        self.open = []

    def check(self, condition, message, key=None):
        if not condition:
            if key is not None and key in PENDING:
                self.open.append(f"{message} (open as {key}: {PENDING[key]})")
            else:
                self.items.append(message)
        return condition


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    for line in open(path):
        text = line.split("#", 1)[0].strip()
        if text:
            key, _, reason = text.partition(" ")
            rows[key] = reason.strip()
    return rows


# Misses of this check that the project has listed as open, by key
PENDING = read_pending(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "RECT" and macro and pin and (macro, pin) not in pins:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, outputs, pins


def read_config(path, root, layout, settings=None, files=None):
    # Reads the flow's export lines and those of the files that it includes
    # from the project's root, with EVP_LAYOUT set to the layout checked.
    settings = {} if settings is None else settings
    files = [] if files is None else files
    files.append(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                value = found.group(2).replace("$(EVP_ROOT)", root)
                value = MAKEFILE_DIR.sub(os.path.dirname(os.path.abspath(path)), value)
                settings[found.group(1)] = value
            found = re.match(r"^\s*include\s+\$\(EVP_ROOT\)/(\S+)", line)
            if found:
                included = os.path.join(root, found.group(1).replace("$(EVP_LAYOUT)", layout))
                read_config(included, root, layout, settings, files)
            # A layout that builds on another names it beside itself.
            found = re.match(r"^\s*include\s+(.+?)\s*$", line)
            if found and MAKEFILE_DIR.match(found.group(1)):
                included = MAKEFILE_DIR.sub(os.path.dirname(os.path.abspath(path)), found.group(1))
                read_config(included, root, layout, settings, files)
    return settings, files


def numbers(settings, key, count, failures):
    text = settings.get(key)
    if not failures.check(text is not None, f"setting {key} is missing"):
        return None
    try:
        values = [float(value) for value in text.split()]
    except ValueError:
        values = []
    if len(values) != count:
        values = []
    failures.check(values, f"setting {key} = '{text}' is not {count} numbers")
    return values or None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set(),
              "regions": {}, "groups": {}}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    dbu = design["dbu"]
                    design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT))
                    design["site"] = step / dbu
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    dbu = design["dbu"]
    if section == "COMPONENTS" and words[0] == "-":
        name, master = unescape(words[1]), words[2]
        location = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                orient = words[index + 5]
        design["components"][name] = (master, location, orient)
    elif section == "PINS" and words[0] == "-":
        name = unescape(words[1])
        layer = location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        net = words[words.index("NET") + 1] if "NET" in words else name
        design["pins"][name] = (layer, location, unescape(net))
    elif section == "NETS" and words[0] == "-":
        name = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = members
    elif section == "SPECIALNETS":
        # Supply wires only: via stacks and their landing pads (DRCFILL) may
        # stand on the layers between the straps.
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                shape = words[index + 5] if words[index + 3:index + 5] == ["+", "SHAPE"] else ""
                if width.isdigit() and int(width) > 0 and shape != "DRCFILL":
                    design["special_layers"].add(layer)
    elif section == "REGIONS" and words[0] == "-":
        numbers = [float(value) / dbu for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                   for value in value]
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        design["regions"][words[1]] = boxes
    elif section == "GROUPS" and words[0] == "-":
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        end = words.index("+") if "+" in words else len(words) - 1
        design["groups"][words[1]] = (region, {unescape(word) for word in words[2:end]})
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [float(value) / dbu for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)) for value in value]
        design["blockages"].append((numbers, "SOFT" in words))


def unescape(name):
    return name.replace("\\", "")


def is_spare(name, master):
    found = SPARE_NAME.match(name)
    return found is not None and master == SPARE_MASTERS[found.group(1)]


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, location, size):
    return (location is not None and box[0] - 0.01 <= location[0] and location[0] + size[0] <= box[2] + 0.01
            and box[1] - 0.01 <= location[1] and location[1] + size[1] <= box[3] + 0.01)


def macro_box(location, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


# ---- Checks -----------------------------------------------------------------
def check_outline(design, settings, failures):
    die = [value / design["dbu"] for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = numbers(settings, "DIE_AREA", 4, failures)
    if wanted:
        failures.check(all(abs(value - target) < 0.001 for value, target in zip(die, wanted)),
                       f"die is ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um, "
                       f"not DIE_AREA {settings['DIE_AREA']}")
    failures.check(abs(width / height - 2.0) < 0.01, f"outline ratio is {width / height:.3f}, not 2:1")

    core = numbers(settings, "CORE_AREA", 4, failures)
    if not (core and wanted):
        return die, None, None
    margins = (core[0] - wanted[0], core[1] - wanted[1], wanted[2] - core[2], wanted[3] - core[3])
    failures.check(min(margins) > 0 and max(margins) - min(margins) < 0.001,
                   f"CORE_AREA {settings['CORE_AREA']} is not an even margin inside DIE_AREA")
    print(f"outline: die {width:g} x {height:g} um, core margin {margins[0]:g} um")
    return die, core, margins[0]


def check_utilization(design, sizes, die, margin, settings, failures):
    area = 0.0
    for master, _, _ in design["components"].values():
        if master not in sizes:
            failures.check(False, f"no LEF size for {master}")
            continue
        if re.search(r"__(fill|decap)", master):
            continue
        area += sizes[master][0] * sizes[master][1]
    target = numbers(settings, "UTILIZATION_TARGET", 1, failures)
    band = numbers(settings, "UTILIZATION_BAND", 2, failures)
    if margin is None or not (target and band):
        return None
    utilization = 100.0 * area / ((die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin))
    failures.check(band[0] <= target[0] <= band[1], f"utilization target {target[0]:g}% lies outside its band "
                                                     f"of {band[0]:g} to {band[1]:g}%")
    failures.check(band[0] <= utilization <= band[1],
                   f"utilization is {utilization:.1f}%, outside {band[0]:g} to {band[1]:g}%",
                   key="floorplan-utilization")
    print(f"utilization: {utilization:.1f}%, target {target[0]:g}% in a band of {band[0]:g} to {band[1]:g}%")
    return utilization


def check_macros(design, sizes, failures):
    macros = {}
    for name, (master, location, orient) in design["components"].items():
        if master in (TABLE_MASTER, BANK_MASTER):
            if not failures.check(location is not None, f"macro {name} is not placed"):
                continue
            found = re.search(r"\[(\d+)\]", name)
            failures.check(found is not None, f"no index in macro name {name}")
            index = int(found.group(1)) if found else -1
            macros[name] = (master, index, macro_box(location, orient, sizes[master]), orient)
    tables = {index: value for value in macros.values() for index in [value[1]] if value[0] == TABLE_MASTER}
    banks = {index: value for value in macros.values() for index in [value[1]] if value[0] == BANK_MASTER}
    failures.check(sorted(tables) == list(range(4)), f"tables found: {sorted(tables)}")
    failures.check(sorted(banks) == list(range(8)), f"banks found: {sorted(banks)}")

    for name, (master, index, box, orient) in macros.items():
        rise = (box[3] - SRAM_TOP_RISE) % SRAM_GRID
        failures.check(min(rise, SRAM_GRID - rise) < 0.01,
                       f"{name}: top edge {box[3]:.2f} is not {SRAM_TOP_RISE} um above the {SRAM_GRID} um grid")
        # The halo is kept free of rows, so no cell can stand in it.
        halo = (box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01)
        intruders = [row for row in design["rows"] if overlap(row, halo)]
        failures.check(not intruders, f"{name}: {len(intruders)} rows reach into its {HALO} um halo")
        for other, (_, _, other_box, _) in macros.items():
            if other <= name:
                continue
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            failures.check(max(gap_x, gap_y) >= MACRO_SPACING,
                           f"{name} and {other} are {max(gap_x, gap_y):.1f} um apart, under {MACRO_SPACING}")

    if len(tables) != 4 or len(banks) != 8:
        return macros

    # Soft blockages only at the mouths of the channel between the bank rows
    row_a_top = max(banks[index][2][3] for index in (1, 3, 5, 7))
    row_b_bottom = min(banks[index][2][1] for index in (0, 2, 4, 6))
    for rect, soft in design["blockages"]:
        if len(rect) != 4:
            continue
        failures.check(soft, f"placement blockage {rect} is hard")
        inside = row_a_top <= rect[1] and rect[3] <= row_b_bottom and rect[2] - rect[0] <= 2 * MOUTH
        failures.check(inside, f"placement blockage {[round(value, 1) for value in rect]} is not at a channel mouth")
    for column in range(4):
        table, row_b, row_a = tables[column], banks[2 * column], banks[2 * column + 1]
        orients = {table[3], row_b[3], row_a[3]}
        failures.check(len(orients) == 1, f"column {column}: orientations {sorted(orients)} differ")
        failures.check(row_a[2][3] < row_b[2][1] < row_b[2][3] < table[2][1],
                       f"column {column}: not bank {2 * column + 1}, bank {2 * column}, table {column} upwards")
        failures.check(abs(row_a[2][0] - row_b[2][0]) < 0.01, f"column {column}: banks not aligned")
        if column > 0:
            failures.check(row_b[3] != banks[2 * column - 2][3],
                           f"columns {column - 1} and {column} are not mirrored against each other")
    return macros


def check_read_pins(design, sizes, pins, failures):
    # Each read data pin of a macro reaches its capture register, or the
    # buffer in front of it, within READ_REACH of Manhattan distance.
    components = design["components"]
    longest, over, blocked = 0.0, [], []
    for net, members in design["nets"].items():
        macro_pins = [(inst, pin) for inst, pin in members
                      if inst in components and components[inst][0] in (TABLE_MASTER, BANK_MASTER)
                      and pin.startswith("dout")]
        if len(macro_pins) != 1:
            continue
        inst, pin = macro_pins[0]
        master, (x, y), orient = components[inst]
        offset_x, offset_y = pins[(master, re.sub(r"\[\d+\]", "[0]", pin) if (master, pin) not in pins else pin)]
        if orient in ("FN", "S"):
            offset_x = sizes[master][0] - offset_x
        if orient in ("FS", "S"):
            offset_y = sizes[master][1] - offset_y
        source = (x + offset_x, y + offset_y)
        for sink, _ in members:
            if sink == inst or sink == "PIN" or components.get(sink, (None, None))[1] is None:
                continue
            sink_master, (sink_x, sink_y), _ = components[sink]
            width, height = sizes.get(sink_master, (0.0, 0.0))
            reach = abs(sink_x + width / 2 - source[0]) + abs(sink_y + height / 2 - source[1])
            centre = (sink_x + width / 2, sink_y + height / 2, sink_x + width / 2, sink_y + height / 2)
            if any(rect[0] <= centre[0] <= rect[2] and rect[1] <= centre[1] <= rect[3]
                   for rect, _ in design["blockages"] if len(rect) == 4):
                blocked.append(sink)
            longest = max(longest, reach)
            if reach > READ_REACH:
                over.append(f"{inst}/{pin}")
    failures.check(not over, f"{len(over)} read data pins lie over {READ_REACH} um from their loads, "
                             f"such as {over[:3]}")
    failures.check(not blocked, f"read data loads stand in a channel mouth blockage: {blocked[:3]}")
    print(f"read data pins: longest reach {longest:.1f} um")


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered, top = covered + high - low, high
            elif high > top:
                covered, top = covered + high - top, high
        area += covered * (right - left)
    return area


def covered(boxes, location, size):
    # A cell may stand across the join of two boxes of one region.
    if location is None:
        return False
    cell = (location[0], location[1], location[0] + size[0], location[1] + size[1])
    parts = [(max(box[0], cell[0]), max(box[1], cell[1]), min(box[2], cell[2]), min(box[3], cell[3]))
             for box in boxes]
    parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
    return union_area(parts) >= size[0] * size[1] - 1e-4


def within(boxes, location, size):
    if len(boxes) == 1:
        return inside(boxes[0], location, size)
    return covered(boxes, location, size)


def check_regions(design, sizes, macros, settings, core, failures):
    # Lane i is held in one region under table i / 2, which leaves a strip
    # free for the read capture under the table and over the bank below it.
    tables = {value[1]: value[2] for value in macros.values() if value[0] == TABLE_MASTER}
    banks = {value[1]: value[2] for value in macros.values() if value[0] == BANK_MASTER}
    if not failures.check(len(tables) == 4 and len(banks) == 8, "regions: tables or banks missing"):
        return
    spread = settings.get("CORRECTION_REGION_SPREAD")
    centre = settings.get("CENTRE_REGION")
    for key, value in (("CORRECTION_REGION_SPREAD", spread), ("CENTRE_REGION", centre)):
        failures.check(value in ("0", "1"), f"setting {key} is '{value}', not 0 or 1")
    if spread not in ("0", "1") or centre not in ("0", "1") or not core:
        return
    spread, centre = spread == "1", centre == "1"

    # Limits of each correction region across the band
    opening = len(tables) // 2
    last = max(tables)
    limits = {}
    for table, box in tables.items():
        low, high = box[0], box[2]
        if spread:
            if table == 0:
                low = core[0]
            elif table != opening:
                low = (tables[table - 1][2] + box[0]) / 2
            if table == last:
                high = core[2]
            elif table != opening - 1:
                high = (box[2] + tables[table + 1][0]) / 2
        limits[table] = (low, high)

    # A widened region may add boxes beside its table, clear of every macro
    # by the halo and the capture strip.
    region_of = {}
    clearance = HALO + CAPTURE_STRIP - 0.01
    keep_out = [(box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
                for box in list(tables.values()) + list(banks.values())]
    for table, box in sorted(tables.items()):
        bank_top = banks[2 * table][3]
        low, high = limits[table]
        under = []
        for name, boxes in design["regions"].items():
            if len(boxes) != 1 and not spread:
                continue
            main = [one for one in boxes if bank_top < one[1] and one[3] < box[1]]
            if len(main) == 1 and all(low - 0.01 <= one[0] and one[2] <= high + 0.01 for one in boxes):
                under.append((name, main[0], boxes))
        if not failures.check(len(under) == 1, f"table {table}: {len(under)} placement regions under it, not 1"):
            continue
        name, region, boxes = under[0]
        failures.check(region[1] >= bank_top + HALO + CAPTURE_STRIP - 0.01,
                       f"region {name} starts {region[1] - bank_top:.1f} um over bank {2 * table}, "
                       f"under {HALO + CAPTURE_STRIP}")
        failures.check(region[3] <= box[1] - HALO - CAPTURE_STRIP + 0.01,
                       f"region {name} ends {box[1] - region[3]:.1f} um under table {table}, "
                       f"under {HALO + CAPTURE_STRIP}")
        if spread:
            failures.check(region[0] <= box[0] + 0.01 and box[2] - 0.01 <= region[2],
                           f"region {name} ({region[0]:.2f} to {region[2]:.2f} um) does not span "
                           f"table {table} ({box[0]:.2f} to {box[2]:.2f} um)")
            for side in boxes:
                if side is region:
                    continue
                failures.check(region[1] <= side[1] and side[3] <= box[3] - HALO + 0.01,
                               f"region {name}: box {[round(value, 2) for value in side]} reaches beyond "
                               f"the band and table row")
                failures.check(not any(overlap(side, other) for other in keep_out),
                               f"region {name}: box {[round(value, 2) for value in side]} comes within "
                               f"{HALO + CAPTURE_STRIP} um of a macro")
        region_of[table] = (name, boxes)

    groups = {region: members for region, members in design["groups"].values()}
    components = design["components"]
    lanes = defaultdict(int)
    outside = []
    for name, (master, location, orient) in components.items():
        found = LANE_CELL.match(name)
        if not found or location is None or is_spare(name, master):
            continue
        lane = int(found.group(1))
        lanes[lane] += 1
        if lane // 2 not in region_of:
            continue
        region_name, boxes = region_of[lane // 2]
        if not within(boxes, location, sizes.get(master, (0.0, 0.0))) or name not in groups.get(region_name, ()):
            outside.append(name)
    failures.check(sorted(lanes) == list(range(LANES)), f"correction lanes found: {sorted(lanes)}")
    failures.check(not outside, f"{len(outside)} correction lane cells stand outside the region of their table "
                                f"or its group, such as {sorted(outside)[:3]}")

    strays = []
    for region_name, boxes in region_of.values():
        for member in groups.get(region_name, ()):
            master, location, _ = components.get(member, (None, None, None))
            if not within(boxes, location, sizes.get(master, (0.0, 0.0))):
                strays.append(member)
    failures.check(not strays, f"{len(strays)} group members stand outside their region, such as {strays[:3]}")
    print(f"regions: {len(region_of)} under the tables, {sum(lanes.values())} named lane cells in {len(lanes)} lanes")

    if centre:
        check_centre(design, sizes, tables, banks, [name for name, _ in region_of.values()], settings, failures)
    check_fill(design, sizes, settings, failures)


def check_centre(design, sizes, tables, banks, correction, settings, failures):
    # Common mode, window and binning share the region centre, made of the
    # opening between the two middle tables and the centre gap between the
    # two middle bank columns. Units that the layout adds in CENTRE_UNITS
    # are held to the same region.
    units = [CENTRE_CELL]
    if settings.get("CENTRE_UNITS"):
        try:
            units.append(re.compile(f"^({settings['CENTRE_UNITS']})"))
        except re.error:
            failures.check(False, f"CENTRE_UNITS '{settings['CENTRE_UNITS']}' is not a regular expression")
    boxes = design["regions"].get("centre")
    if not failures.check(boxes, "no placement region centre"):
        return
    opening = len(tables) // 2
    left, right = tables[opening - 1], tables[opening]
    middle = (left[2] + right[0]) / 2
    row_b_top = max(box[3] for box in banks.values())
    foot = min(box[1] for box in banks.values())
    gap_low = max((box[2] for box in banks.values() if box[2] <= middle), default=None)
    gap_high = min((box[0] for box in banks.values() if box[0] >= middle), default=None)
    if not failures.check(gap_low is not None and gap_high is not None, "no centre gap between the bank columns"):
        return
    table_top = min(left[3], right[3])
    zones = {"opening": (left[2] + HALO, row_b_top + HALO + CAPTURE_STRIP, right[0] - HALO, table_top),
             "centre gap": (gap_low + HALO, foot, gap_high - HALO, table_top)}
    for box in boxes:
        failures.check(any(zone[0] - 0.01 <= box[0] and box[2] <= zone[2] + 0.01 and
                           zone[1] - 0.01 <= box[1] and box[3] <= zone[3] + 0.01 for zone in zones.values()),
                       f"centre box {[round(value, 2) for value in box]} lies outside the opening "
                       f"{[round(value, 2) for value in zones['opening']]} and the centre gap "
                       f"{[round(value, 2) for value in zones['centre gap']]}")
    for name in correction:
        crossed = [box for box in boxes for other in design["regions"][name] if overlap(box, other)]
        failures.check(not crossed, f"region {name} overlaps the centre region")
    area = union_area(boxes) / 1e6
    failures.check(area >= CENTRE_AREA - 1e-6, f"centre region holds {area:.3f} mm2, under {CENTRE_AREA}")

    region, members = design["groups"].get("centre", (None, set()))
    failures.check(region == "centre", f"group centre is on region {region}, not centre")
    components = design["components"]
    registers, others, outside = defaultdict(int), 0, []
    for name, (master, location, _) in components.items():
        if not any(unit.match(name) for unit in units) or is_spare(name, master):
            continue
        found = CENTRE_CELL.match(name)
        if found and (SCAN_FLOP.search(master) or PLAIN_FLOP.search(master)):
            registers[re.sub(r"\[\d+\]", "", found.group(1))] += 1
        elif not found:
            others += 1
        if name not in members or not covered(boxes, location, sizes.get(master, (0.0, 0.0))):
            outside.append(name)
    for unit in ("u_common_mode", "u_window", "g_bin"):
        failures.check(registers[unit], f"no registers of {unit} found")
    failures.check(not outside, f"{len(outside)} named cells of the centre units stand outside the centre "
                                f"region or its group, such as {sorted(outside)[:3]}")
    strays = [member for member in members
              if not covered(boxes, components.get(member, (None, None))[1],
                             sizes.get(components.get(member, ("",))[0], (0.0, 0.0)))]
    failures.check(not strays, f"{len(strays)} members of group centre stand outside it, such as {sorted(strays)[:3]}")
    print(f"centre region: {len(boxes)} boxes, {area:.3f} mm2, registers of u_common_mode "
          f"{registers['u_common_mode']}, u_window {registers['u_window']}, g_bin {registers['g_bin']}, "
          f"{others} cells of further units, {len(members)} group members")


def check_fill(design, sizes, settings, failures):
    # The placer pads every cell by CELL_PAD_IN_SITES_GLOBAL_PLACEMENT sites
    # on each side, so the padded fill is given beside the plain one.
    density = numbers(settings, "PLACE_DENSITY", 1, failures)
    padding = numbers(settings, "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT", 1, failures)
    if not failures.check("site" in design, "no rows in the DEF, so no site width for the padding"):
        return
    pad = 2 * (padding[0] if padding else 0.0) * design["site"]
    groups = {region: members for region, members in design["groups"].values()}
    for name, boxes in sorted(design["regions"].items()):
        area = union_area(boxes)
        members = groups.get(name)
        if not failures.check(members is not None, f"region {name} has no group"):
            continue
        cells = [sizes.get(design["components"].get(member, ("",))[0]) for member in members]
        failures.check(all(cells), f"region {name}: members without a size or component")
        cells = [size for size in cells if size]
        plain = sum(width * height for width, height in cells)
        padded = sum((width + pad) * height for width, height in cells)
        fill = plain / area if area else float("inf")
        print(f"region {name:20s} {area / 1e6:6.3f} mm2  {len(cells):6d} cells  {plain:9.0f} um2  "
              f"fill {100 * fill:5.1f}%, {100 * padded / area if area else float('inf'):5.1f}% padded")
        if density:
            failures.check(fill <= density[0], f"region {name} is filled to {100 * fill:.1f}%, "
                                               f"over the placement density of {100 * density[0]:g}%")


def check_pins(design, die, failures):
    centre = (die[0] + die[2]) / 2.0
    edges = defaultdict(list)
    for name, (layer, location, _) in design["pins"].items():
        if name in ("vccd1", "vssd1"):
            continue
        if not failures.check(location is not None, f"pin {name} is not placed"):
            continue
        failures.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        side = "top" if abs(location[1] - die[3]) < SNAP else "bottom" if abs(location[1] - die[1]) < SNAP else "side"
        wanted = "top" if TOP_PINS.match(name) else "bottom"
        failures.check(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        edges[side].append((location[0], name))
    clock = design["pins"].get("core_clk", (None, None, None))[1]
    if failures.check(clock is not None, "core_clk is not a placed pin"):
        offset = abs(clock[0] - centre)
        failures.check(offset <= CLOCK_CENTRE, f"core_clk is {offset:.1f} um from the centre of the top edge")
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def check_pin_order(edges, settings, failures):
    path = settings.get("PIN_ORDER_FILE", "")
    if not path:
        return
    if not failures.check("$(" not in path and os.path.isfile(path), f"pin order file {path} is missing"):
        return
    wanted = defaultdict(list)
    with open(path) as order:
        for number, line in enumerate(order, 1):
            text = line.split("#", 1)[0].split()
            if not text or text[0] == "die_width":
                continue
            if not failures.check(len(text) == 3 and text[0] in ("top", "bottom"),
                                  f"{os.path.basename(path)} line {number} is not read: {line.strip()}"):
                continue
            wanted[text[0]].append(text[2])
    for side in ("top", "bottom"):
        placed = edges.get(side, [])
        if placed == wanted[side]:
            continue
        first = next((index for index, (one, other) in enumerate(zip(placed, wanted[side])) if one != other),
                     min(len(placed), len(wanted[side])))
        failures.check(False, f"{side} edge: {len(placed)} pins against {len(wanted[side])} in "
                              f"{os.path.basename(path)}, first differing at position {first} "
                              f"({placed[first] if first < len(placed) else '-'} against "
                              f"{wanted[side][first] if first < len(wanted[side]) else '-'})")
    print(f"pin order: {len(edges.get('top', []))} top and {len(edges.get('bottom', []))} bottom pins "
          f"against {os.path.basename(path)}")


def check_layers(design, settings, failures):
    failures.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0],
                   f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    failures.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    extra = design["special_layers"] - set(SUPPLY_LAYERS)
    failures.check(not extra, f"supply wires on {sorted(extra)}")
    failures.check({"met1", "met4", "met5"} <= design["special_layers"],
                   f"supply layers are {sorted(design['special_layers'])}, not met1, met4 and met5")


def check_spares(design, failures):
    # Spares belong to no unit, so no region holds them. A cell named like a
    # spare must be of its kind's master, or the name would hide it.
    spares, groups, false = 0, set(), []
    for name, (master, _, _) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        if is_spare(name, master):
            spares += 1
            groups.add(name[len("spare_g"):len("spare_g") + 3])
        else:
            false.append(f"{name} ({master})")
    failures.check(not false, f"{len(false)} cells are named like spares but are not of the spare masters, "
                              f"such as {', '.join(false[:3])}")
    print(f"spare cells: {spares} in {len(groups)} groups, held to no region")


def check_scan(design, outputs, failures):
    components = design["components"]
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            master = components.get(inst, ("", None, None))[0]
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {name: net for name, (_, _, net) in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    roots = {}

    def clock_root(net):
        seen = []
        while net is not None and net not in roots:
            seen.append(net)
            if net_ports.get(net):
                roots[net] = net_ports[net][0]
                break
            source = driver.get(net)
            if source is None:
                roots[net] = "?"
                break
            master = components[source[0]][0]
            if CLOCK_GATE.search(master):
                net = net_of.get((source[0], "CLK"))
            elif REPEATER.search(master):
                net = net_of.get((source[0], "A"))
            else:
                roots[net] = "?" + source[0]
                break
        root = roots.get(net, "?")
        for visited in seen:
            roots[visited] = root
        return root

    flops = {}
    for name, (master, _, _) in components.items():
        if SCAN_FLOP.search(master):
            flops[name] = clock_root(net_of.get((name, "CLK")))
        elif PLAIN_FLOP.search(master):
            failures.check(False, f"flop {name} ({master}) has no scan twin")

    def first_stage(flop):
        out = net_of.get((flop, "Q"))
        sinks = loads.get(out, [])
        if len(sinks) != 1 or sinks[0][1] != "D" or sinks[0][0] not in flops:
            return False
        if flops[sinks[0][0]] != flops[flop]:
            return False
        source_net = net_of.get((flop, "D"))
        if net_ports.get(source_net):
            return True
        source = driver.get(source_net)
        if source is None:
            return False
        if TIE.search(components[source[0]][0]):
            return True
        return source[0] in flops and flops[source[0]] != flops[flop]

    def scan_inputs(net):
        # Follow the net through buffers and inverters of repair to the scan
        # inputs and ports that it reaches.
        found, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            ports.extend(net_ports.get(current, []))
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if pin == "SCD" and inst in flops:
                    found.append(inst)
                elif REPEATER.search(master) and pin == "A":
                    pending.extend(net_of.get((inst, out)) for out in outputs.get(master, ()))
        return found, ports

    stitched = set()
    for chain in range(CHAINS):
        scan_in = port_net.get(f"scan_in[{chain}]")
        scan_out = port_net.get(f"scan_out[{chain}]")
        if not failures.check(scan_in and scan_out, f"chain {chain}: scan ports missing"):
            continue
        net, members, last = scan_in, [], None
        while True:
            step, ports = scan_inputs(net)
            if not step:
                break
            if not failures.check(len(step) == 1, f"chain {chain}: net {net} feeds {len(step)} scan inputs"):
                break
            last = step[0]
            if last in stitched or last in members:
                failures.check(False, f"chain {chain}: {last} is stitched twice")
                break
            members.append(last)
            net = net_of.get((last, "Q"))
        stitched.update(members)
        if not failures.check(members, f"chain {chain}: scan_in[{chain}] reaches no scan flop"):
            continue
        failures.check(f"scan_out[{chain}]" in ports,
                       f"chain {chain}: its last flop {last} does not drive scan_out[{chain}]")
        domains = {flops[member] for member in members}
        wanted = "pclk" if chain == PCLK_CHAIN else "core_clk"
        failures.check(domains == {wanted}, f"chain {chain}: clocks {sorted(domains)}, not {wanted} alone")
        failures.check(not first_stage(last), f"chain {chain}: ends on the synchronizer first stage {last}")
        print(f"chain {chain:2d}  {wanted:8s} {len(members):6d} flops")
    # scan_en reaches every SCE pin through a tree of buffers
    reached, widest, levels = set(), 0, 0
    frontier = [port_net.get("scan_en")]
    while frontier and frontier[0] is not None:
        levels += 1
        following = []
        for net in frontier:
            sinks = loads.get(net, [])
            widest = max(widest, len(sinks))
            for inst, pin in sinks:
                master = components[inst][0]
                if pin == "SCE":
                    reached.add(inst)
                elif REPEATER.search(master) and pin == "A":
                    following.extend(net_of.get((inst, out)) for out in outputs.get(master, ()))
        frontier = [net for net in following if net is not None]
    unreached = set(flops) - reached
    failures.check(not unreached, f"scan_en misses the SCE pins of {len(unreached)} scan flops")
    failures.check(widest <= SCAN_FANOUT, f"a scan_en net drives {widest} pins, over {SCAN_FANOUT}")
    print(f"scan_en tree: {levels} levels, at most {widest} pins a net, {len(reached)} SCE pins")

    missing = set(flops) - stitched
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout", required=True)
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd"))
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
            os.path.join(sram, TABLE_MASTER + ".lef"), os.path.join(sram, BANK_MASTER + ".lef")]
    root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.config)))
    layout = os.path.join(root, "flow", "layouts", arguments.layout + ".mk")
    for path in lefs + [arguments.def_file, arguments.config, layout]:
        if not os.path.isfile(path):
            print(f"FAIL: missing {path}")
            return 1

    sizes, outputs, pins = read_lef(lefs)
    try:
        settings, files = read_config(arguments.config, root, arguments.layout)
    except OSError as error:
        print(f"FAIL: {arguments.config} includes a file that cannot be read: {error}")
        return 1
    if layout not in files:
        print(f"FAIL: {arguments.config} does not include {layout}")
        return 1
    design = read_def(arguments.def_file)
    if "die" not in design or "dbu" not in design:
        print(f"FAIL: no UNITS or DIEAREA in {arguments.def_file}")
        return 1
    failures = Failures()
    print(f"layout {arguments.layout}: {os.path.relpath(layout, root)}")

    die, core, margin = check_outline(design, settings, failures)
    utilization = check_utilization(design, sizes, die, margin, settings, failures)
    macros = check_macros(design, sizes, failures)
    check_regions(design, sizes, macros, settings, core, failures)
    edges = check_pins(design, die, failures)
    check_pin_order(edges, settings, failures)
    check_read_pins(design, sizes, pins, failures)
    check_layers(design, settings, failures)
    check_spares(design, failures)
    flops = check_scan(design, outputs, failures)

    shown = "no" if utilization is None else f"{utilization:.1f}%"
    print(f"utilization {shown}, {len(design['components'])} components, {flops} scan flops")
    for item in failures.open:
        print(f"OPEN: {item}")
    for item in failures.items:
        print(f"FAIL: {item}")
    verdict = "FAIL" if failures.items else "OPEN" if failures.open else "PASS"
    print(f"floorplan check: {verdict}, {len(failures.items)} failed and {len(failures.open)} open items")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
