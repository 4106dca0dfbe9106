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
DIE            = (3536.0, 1768.0)
CORE_MARGIN    = 10.0
SNAP           = 3.0
UTILIZATION    = (55.0, 61.0)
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


def read_config(path, settings=None):
    # Reads the flow's export lines, and those of the stage files that it
    # includes from the project's root.
    settings = {} if settings is None else settings
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            found = re.match(r"^\s*include\s+\$\(EVP_ROOT\)/(\S+)", line)
            if found:
                read_config(os.path.join(root, found.group(1)), settings)
    return settings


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
    failures.check((width, height) == DIE, f"die is {width} x {height} um, not {DIE[0]} x {DIE[1]}")
    failures.check(abs(width / height - 2.0) < 0.01, f"outline ratio is {width / height:.3f}, not 2:1")
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    failures.check(core == [CORE_MARGIN, CORE_MARGIN, DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN],
                   f"CORE_AREA is {core}, not a {CORE_MARGIN} um margin")
    return die


def check_utilization(design, sizes, die, failures):
    area = 0.0
    for master, _, _ in design["components"].values():
        if master not in sizes:
            failures.check(False, f"no LEF size for {master}")
            continue
        if re.search(r"__(fill|decap)", master):
            continue
        area += sizes[master][0] * sizes[master][1]
    core = (die[2] - die[0] - 2 * CORE_MARGIN) * (die[3] - die[1] - 2 * CORE_MARGIN)
    utilization = 100.0 * area / core
    failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                   f"utilization is {utilization:.1f}%, outside {UTILIZATION[0]} to {UTILIZATION[1]}%",
                   key="floorplan-utilization")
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


def check_regions(design, sizes, macros, failures):
    # Lane i is held in one region under table i / 2, which leaves a strip
    # free for the read capture under the table and over the bank below it.
    tables = {value[1]: value[2] for value in macros.values() if value[0] == TABLE_MASTER}
    banks = {value[1]: value[2] for value in macros.values() if value[0] == BANK_MASTER}
    if not failures.check(len(tables) == 4 and len(banks) == 8, "regions: tables or banks missing"):
        return
    region_of = {}
    for table, box in sorted(tables.items()):
        bank_top = banks[2 * table][3]
        under = [name for name, boxes in design["regions"].items()
                 if len(boxes) == 1 and box[0] - 0.01 <= boxes[0][0] and boxes[0][2] <= box[2] + 0.01
                 and bank_top < boxes[0][1] and boxes[0][3] < box[1]]
        if not failures.check(len(under) == 1, f"table {table}: {len(under)} placement regions under it, not 1"):
            continue
        region = design["regions"][under[0]][0]
        failures.check(region[1] >= bank_top + HALO + CAPTURE_STRIP - 0.01,
                       f"region {under[0]} starts {region[1] - bank_top:.1f} um over bank {2 * table}, "
                       f"under {HALO + CAPTURE_STRIP}")
        failures.check(region[3] <= box[1] - HALO - CAPTURE_STRIP + 0.01,
                       f"region {under[0]} ends {box[1] - region[3]:.1f} um under table {table}, "
                       f"under {HALO + CAPTURE_STRIP}")
        region_of[table] = (under[0], region)

    groups = {region: members for region, members in design["groups"].values()}
    components = design["components"]
    lanes = defaultdict(int)
    outside = []
    for name, (master, location, orient) in components.items():
        found = LANE_CELL.match(name)
        if not found or location is None:
            continue
        lane = int(found.group(1))
        lanes[lane] += 1
        if lane // 2 not in region_of:
            continue
        region_name, region = region_of[lane // 2]
        if not inside(region, location, sizes.get(master, (0.0, 0.0))) or name not in groups.get(region_name, ()):
            outside.append(name)
    failures.check(sorted(lanes) == list(range(LANES)), f"correction lanes found: {sorted(lanes)}")
    failures.check(not outside, f"{len(outside)} correction lane cells stand outside the region of their table "
                                f"or its group, such as {sorted(outside)[:3]}")

    strays = []
    for region_name, region in region_of.values():
        for member in groups.get(region_name, ()):
            master, location, _ = components.get(member, (None, None, None))
            if not inside(region, location, sizes.get(master, (0.0, 0.0))):
                strays.append(member)
    failures.check(not strays, f"{len(strays)} group members stand outside their region, such as {strays[:3]}")
    print(f"regions: {len(region_of)} under the tables, {sum(lanes.values())} named lane cells in {len(lanes)} lanes")


def check_pins(design, die, failures):
    centre = (die[0] + die[2]) / 2.0
    for name, (layer, location, _) in design["pins"].items():
        if name in ("vccd1", "vssd1"):
            continue
        if not failures.check(location is not None, f"pin {name} is not placed"):
            continue
        failures.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        side = "top" if abs(location[1] - die[3]) < SNAP else "bottom" if abs(location[1] - die[1]) < SNAP else "side"
        wanted = "top" if TOP_PINS.match(name) else "bottom"
        failures.check(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
    if "core_clk" in design["pins"] and design["pins"]["core_clk"][1]:
        offset = abs(design["pins"]["core_clk"][1][0] - centre)
        failures.check(offset <= CLOCK_CENTRE, f"core_clk is {offset:.1f} um from the centre of the top edge")


def check_layers(design, settings, failures):
    failures.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0],
                   f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    failures.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    extra = design["special_layers"] - set(SUPPLY_LAYERS)
    failures.check(not extra, f"supply wires on {sorted(extra)}")
    failures.check({"met1", "met4", "met5"} <= design["special_layers"],
                   f"supply layers are {sorted(design['special_layers'])}, not met1, met4 and met5")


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
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd"))
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
            os.path.join(sram, TABLE_MASTER + ".lef"), os.path.join(sram, BANK_MASTER + ".lef")]
    for path in lefs + [arguments.def_file, arguments.config]:
        if not os.path.isfile(path):
            print(f"FAIL: missing {path}")
            return 1

    sizes, outputs, pins = read_lef(lefs)
    settings = read_config(arguments.config)
    design = read_def(arguments.def_file)
    failures = Failures()

    die = check_outline(design, settings, failures)
    utilization = check_utilization(design, sizes, die, failures)
    macros = check_macros(design, sizes, failures)
    check_regions(design, sizes, macros, failures)
    check_pins(design, die, failures)
    check_read_pins(design, sizes, pins, failures)
    check_layers(design, settings, failures)
    flops = check_scan(design, outputs, failures)

    print(f"utilization {utilization:.1f}%, {len(design['components'])} components, {flops} scan flops")
    for item in failures.open:
        print(f"OPEN: {item}")
    for item in failures.items:
        print(f"FAIL: {item}")
    verdict = "FAIL" if failures.items else "OPEN" if failures.open else "PASS"
    print(f"floorplan check: {verdict}, {len(failures.items)} failed and {len(failures.open)} open items")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
