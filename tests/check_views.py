#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Ports, pins and obstructions of the hand-off views
# -----------------------------------------------------------------------------
import argparse
import bisect
import os
import re
import sys

# ---- Targets ----------------------------------------------------------------
EDGE_TOLERANCE  = 0.001
CENTRE_REACH    = 1.0
SIGNAL_LAYERS   = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER    = "met5"
SUPPLIES        = {"vccd1": "POWER", "vssd1": "GROUND"}
PG_TYPES        = {"vccd1": "primary_power", "vssd1": "primary_ground"}
STRAP_END_REACH = 10.5
PIN_CLEARANCE   = 0.3
STRAP_CLEARANCE = 1.6
SAMPLE_GRID     = (701, 353)
SAMPLE_STEP     = 0.1
SAMPLE_DEPTHS   = (0.25, 1.0)
# The pins with their antenna figures take about 0.6 kB each and the
# obstructions a few hundred boxes, about 0.17 MB for 273 pins. The limit
# leaves room for three times that, while an abstract that traces the block's
# own shapes again runs to megabytes.
LEF_SIZE_LIMIT  = 500_000
SHIFT_PERIODS   = {"core_clk": 40.0, "pclk": 40.0}
DIRECTIONS      = {"in": "input", "out": "output"}
SDC_INPUT_USES  = ("set_input_delay", "set_driving_cell", "create_clock", "set_case_analysis")
SDC_OUTPUT_USES = ("set_output_delay", "set_load")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def expand(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def grow(rect, reach):
    return (rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach)


# ---- Interface description --------------------------------------------------
def read_interface(path):
    text = read_text(path)
    match = re.search(r"^2 Ports\n=+\n(.*?)^3 ", text, re.S | re.M)
    if not match:
        raise ViewError("no section '2 Ports'")
    rows = []
    for line in match.group(1).splitlines():
        if re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+-( |$)", line) and rows:
            rows[-1].append(line.split("-", 1)[1].strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0][:5] != ["Port", "Width", "Dir", "Clock", "Edge"]:
        raise ViewError("the port table has no header Port, Width, Dir, Clock, Edge")

    ports = {}
    for row in rows[1:]:
        if len(row) < 5:
            raise ViewError(f"short row in the port table: {row}")
        names = [name.strip() for name in row[0].split(",")]
        width = re.match(r"^(\d+)", row[1])
        if not width or row[2] not in DIRECTIONS:
            raise ViewError(f"unreadable width or direction in the port table: {row}")
        words = [word.strip() for word in row[4].split(",")]
        if words[0] not in ("top", "bottom", "left", "right"):
            raise ViewError(f"unknown edge '{row[4]}' of {row[0]}")
        for name in names:
            for bit in expand(name, int(width.group(1))):
                ports[bit] = (DIRECTIONS[row[2]], words[0], "centre" in words)
    return ports


# ---- LEF --------------------------------------------------------------------
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
LEF_MACRO  = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY")
LEF_PIN    = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
              "PROPERTY")


# Every line of the one macro must be understood, so that no shape escapes
# the checks below.
def read_lef(path):
    lef = {"macro": None, "class": None, "foreign": None, "origin": None, "size": None,
           "pins": {}, "obstructions": {}}
    state = "top"
    pin = layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"line {number}"
        if keyword == "RECT" and state in ("port", "obs"):
            values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            try:
                x1, y1, x2, y2 = (float(value) for value in values)
            except ValueError:
                raise ViewError(f"{where}: unreadable RECT")
            if layer is None:
                raise ViewError(f"{where}: RECT before any LAYER")
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if state == "port":
                pin["shapes"].append((layer, rect))
            else:
                lef["obstructions"].setdefault(layer, []).append(rect)
        elif keyword == "LAYER" and state in ("port", "obs") and len(words) >= 2:
            layer = words[1]
        elif state == "top":
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if lef["macro"] is not None:
                    raise ViewError(f"{where}: a second MACRO {words[1]}")
                lef["macro"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
            elif keyword not in LEF_HEADER:
                raise ViewError(f"{where}: '{keyword}' is not read")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if keyword == "PIN" and len(words) == 2:
                pin = lef["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                pin["name"] = words[1]
                state = "pin"
            elif keyword == "OBS":
                state, layer = "obs", None
            elif keyword == "END" and words[1:] == [lef["macro"]]:
                state = "top"
            elif keyword in ("CLASS", "FOREIGN"):
                lef[keyword.lower()] = words[1:]
            elif keyword in ("ORIGIN", "SIZE"):
                numbers = [word for word in words[1:] if word != "BY"]
                lef[keyword.lower()] = (float(numbers[0]), float(numbers[1]))
            elif keyword not in LEF_MACRO:
                raise ViewError(f"{where}: '{keyword}' is not read in MACRO")
        elif state == "pin":
            if keyword == "PORT":
                state, layer = "port", None
            elif keyword == "END" and words[1:] == [pin["name"]]:
                state, pin = "macro", None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif not keyword.startswith("ANTENNA") and keyword not in LEF_PIN:
                raise ViewError(f"{where}: '{keyword}' is not read in PIN {pin['name']}")
        elif state in ("port", "obs"):
            if words == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif state == "port" and keyword == "CLASS":
                continue
            else:
                raise ViewError(f"{where}: '{keyword}' is not read, so the shape cannot be checked")
        else:
            raise ViewError(f"{where}: '{keyword}' after END LIBRARY")
    if state not in ("top", "end") or lef["macro"] is None:
        raise ViewError(f"ends inside {state}, not after the MACRO")
    if lef["size"] is None or not lef["pins"]:
        raise ViewError("no SIZE or no PIN")
    return lef


# ---- DEF --------------------------------------------------------------------
def read_die(path):
    units = die = None
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2:
                        raise ViewError("unreadable DIEAREA")
                    die = [min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    break
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        raise ViewError("no UNITS or no DIEAREA before the COMPONENTS")
    return tuple(value / units for value in die)


# ---- Coverage ---------------------------------------------------------------
# A grid over the area, and dense lines along each edge at the given depths,
# which fall between the pins and behind them
def sample_lines(area, columns, rows, edge_step, depths):
    x1, y1, x2, y2 = area
    width, height = x2 - x1, y2 - y1
    xs = [x1 + width * (index + 0.5) / columns for index in range(columns)]
    lines = [("y", y1 + height * (index + 0.5) / rows, xs) for index in range(rows)]
    along_x = [x1 + edge_step * index for index in range(int(width / edge_step) + 1)]
    along_y = [y1 + edge_step * index for index in range(int(height / edge_step) + 1)]
    for depth in depths:
        lines += [("y", y1 + depth, along_x), ("y", y2 - depth, along_x),
                  ("x", x1 + depth, along_y), ("x", x2 - depth, along_y)]
    return lines


# Sample points that no rectangle covers, an edge counting as covered
def open_points(rects, lines):
    found = []
    for axis, position, coordinates in lines:
        if axis == "y":
            spans = sorted((x1, x2) for x1, y1, x2, y2 in rects if y1 <= position <= y2)
        else:
            spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= position <= x2)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        starts = [low for low, _ in merged]
        for value in coordinates:
            index = bisect.bisect_right(starts, value) - 1
            if index < 0 or value > merged[index][1]:
                found.append((value, position) if axis == "y" else (position, value))
    return found


# Rectangles grown by a reach, looked up by point in 10 um cells
class Reach:
    CELL = 10.0

    def __init__(self, rects, reach):
        self.cells = {}
        for rect in (grow(rect, reach) for rect in rects):
            for column in range(int(rect[0] // self.CELL), int(rect[2] // self.CELL) + 1):
                for row in range(int(rect[1] // self.CELL), int(rect[3] // self.CELL) + 1):
                    self.cells.setdefault((column, row), []).append(rect)

    def __contains__(self, point):
        x, y = point
        cell = self.cells.get((int(x // self.CELL), int(y // self.CELL)), ())
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in cell)


def pin_edge(rect, size):
    x1, y1, x2, y2 = rect
    edges = []
    if abs(y2 - size[1]) <= EDGE_TOLERANCE:
        edges.append("top")
    if abs(y1) <= EDGE_TOLERANCE:
        edges.append("bottom")
    if abs(x1) <= EDGE_TOLERANCE:
        edges.append("left")
    if abs(x2 - size[0]) <= EDGE_TOLERANCE:
        edges.append("right")
    return edges


# ---- Liberty ----------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"]*)"?\s*;')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
    stack = []
    header = {}
    pins = {}
    supplies = {}
    tree = {}
    for match in GROUP.finditer(text):
        kind, name, close, key, value = match.groups()
        if close:
            if not stack:
                raise ViewError("unbalanced braces")
            stack.pop()
            continue
        if kind:
            stack.append((kind, name))
            continue
        groups = [group for group, _ in stack]
        if groups == ["library"]:
            header[key] = value.strip()
        if "cell" not in groups:
            continue
        kind, name = stack[-1]
        if key == "direction" and kind == "pin":
            pins[name] = value.strip()
        elif key == "pg_type" and kind == "pg_pin":
            supplies[name] = value.strip()
        elif key == "timing_type" and value.strip() == "max_clock_tree_path":
            clock = next(pin for group, pin in reversed(stack) if group == "pin")
            tree[clock] = match.end()
    if stack:
        raise ViewError("unbalanced braces")
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]*)"?\s*\)', text)

    # Insertion delay at the smallest transition of each clock's table
    insertion = {}
    for clock, offset in tree.items():
        values = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"', text[offset:])
        if values:
            insertion[clock] = float(values.group(1).split(",")[0])
    return header, cells, pins, supplies, insertion


def corner_conditions(corner):
    match = re.match(r"^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$", corner)
    if not match:
        raise ViewError(f"corner name '{corner}' is not of the form ss_100C_1v60")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


# ---- Verilog ----------------------------------------------------------------
def read_netlist(path):
    text = read_text(path)
    match = re.search(r"\bmodule\s+evp\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ViewError("no module evp")
    header = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                            match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if name not in header:
                raise ViewError(f"{kind} {name} is not in the port list of evp")
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            low = min(int(lsb), int(msb)) if msb else 0
            bits = [name] if not msb else [f"{name}[{bit}]" for bit in range(low, low + width)]
            for bit in bits:
                ports[bit] = kind
    return ports


# ---- SDC --------------------------------------------------------------------
def read_sdc(path):
    commands = re.sub(r"\\\n", " ", read_text(path)).splitlines()
    uses = {}
    periods = {}
    problems = []
    for number, command in enumerate(commands, 1):
        command = command.strip()
        if not command or command.startswith("#"):
            continue
        words = command.split()
        if words[0] in ("source", "set", "proc", "if", "foreach") or "mean_arrival" in command:
            problems.append(f"{os.path.basename(path)}:{number}: '{words[0]}' does not belong in a stand-alone SDC")
        unbraced = re.sub(r"\{[^{}]*\}", "", command)
        if "$" in unbraced:
            problems.append(f"{os.path.basename(path)}:{number}: unresolved variable")
        if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" not in command:
            problems.append(f"{os.path.basename(path)}:{number}: port delay without -reference_pin, so it "
                            f"counts from the ideal clock edge")
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            period = re.search(r"-period\s+(\S+)", command)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        ports = []
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command):
            ports.extend(group.strip("{}").split())
        if ports:
            for port in ports:
                uses.setdefault(port, set()).add(words[0])
    return uses, periods, problems


# ---- SPEF -------------------------------------------------------------------
def read_spef(path):
    names = {}
    ports = {}
    design = None
    section = None
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN" and len(words) > 1:
                    design = words[1].strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif words[0].startswith("*D_NET") or words[0] == "*POWER_NETS" or words[0] == "*GROUND_NETS":
                    break
                elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    if design is None or not ports:
        raise ViewError("no *DESIGN or no *PORTS")
    return design, ports


# ---- Comparison -------------------------------------------------------------
def compare(view, found, expected, failures):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        failures.append(f"{view}: {len(missing)} ports missing, such as {missing[:4]}")
    if extra:
        failures.append(f"{view}: {len(extra)} ports not in the interface, such as {extra[:4]}")
    for name in wrong[:4]:
        failures.append(f"{view}: {name} is {found[name]}, the interface gives {expected[name]}")
    if len(wrong) > 4:
        failures.append(f"{view}: {len(wrong) - 4} more ports with the wrong direction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--core-period", type=float, required=True)
    args = parser.parse_args()
    mode_periods = {"func": {"core_clk": args.core_period, "pclk": 40.0}, "shift": SHIFT_PERIODS}

    failures = []
    lines = []

    def run(view, check):
        try:
            check()
        except ViewError as error:
            failures.append(f"{view}: {error}")
        except (ValueError, IndexError, KeyError, StopIteration) as error:
            failures.append(f"{view}: unreadable ({type(error).__name__}: {error})")

    path = lambda name: os.path.join(args.dir, name)
    interface = {}

    def check_interface():
        interface.update(read_interface(args.interface))
        lines.append(f"interface: {len(interface)} ports")

    run(args.interface, check_interface)
    if not interface:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("views check: the interface could not be read")
        return 1
    directions = {name: port[0] for name, port in interface.items()}

    # ---- GDS ------------------------------------------------------------
    def check_gds():
        try:
            with open(path("evp.gds"), "rb") as handle:
                record = handle.read(4)
        except OSError as error:
            raise ViewError(f"cannot read {path('evp.gds')}: {error.strerror}")
        if record != b"\x00\x06\x00\x02":
            raise ViewError("does not start with a GDSII HEADER record")
        lines.append(f"evp.gds: {os.path.getsize(path('evp.gds')) / 1e6:.1f} MB")

    run("evp.gds", check_gds)

    # ---- LEF ------------------------------------------------------------
    def check_lef():
        lef = read_lef(path("evp.lef"))
        lef_size = os.path.getsize(path("evp.lef"))
        die = read_die(args.layout_def)
        size = lef["size"]
        if lef_size > LEF_SIZE_LIMIT:
            failures.append(f"evp.lef: {lef_size / 1e6:.2f} MB, over the limit of {LEF_SIZE_LIMIT / 1e6:.2f} MB")
        lines.append(f"evp.lef: {lef_size / 1e6:.3f} MB")
        if lef["macro"] != "evp" or lef["class"] != ["BLOCK"] or not lef["foreign"] or lef["foreign"][0] != "evp":
            failures.append(f"evp.lef: MACRO {lef['macro']} CLASS {lef['class']} FOREIGN {lef['foreign']}, "
                            f"not a BLOCK evp")
        if lef["origin"] != (0.0, 0.0):
            failures.append(f"evp.lef: ORIGIN {lef['origin'] or 'missing'}, not 0 0")
        width, height = die[2] - die[0], die[3] - die[1]
        if abs(size[0] - width) > EDGE_TOLERANCE or abs(size[1] - height) > EDGE_TOLERANCE:
            failures.append(f"evp.lef: SIZE {size[0]} BY {size[1]}, the DEF's die is {width:g} x {height:g} um")
        lines.append(f"evp.lef: SIZE {size[0]:g} BY {size[1]:g} um, the DEF's die")

        pins = lef["pins"]
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare("evp.lef", {name: pin["direction"] for name, pin in signals.items()}, directions, failures)

        counts = {}
        for name, pin in sorted(signals.items()):
            if name not in interface:
                continue
            _, edge, centre = interface[name]
            if not pin["shapes"]:
                failures.append(f"evp.lef: {name} has no shape")
                continue
            for layer, rect in pin["shapes"]:
                edges = pin_edge(rect, size)
                if layer not in SIGNAL_LAYERS:
                    failures.append(f"evp.lef: {name} lies on {layer}, not on a signal layer")
                if edges != [edge]:
                    failures.append(f"evp.lef: {name} at {rect} sits on {edges or 'no edge'}, "
                                    f"the interface gives the {edge} edge")
                elif centre and abs((rect[0] + rect[2]) / 2 - size[0] / 2) > CENTRE_REACH:
                    failures.append(f"evp.lef: {name} at x = {(rect[0] + rect[2]) / 2:.2f} um is not at the "
                                    f"centre of the {edge} edge")
                counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        lines.append("evp.lef: " + ", ".join(f"{count} pins on the {edge} edge on {layer}"
                                             for (edge, layer), count in sorted(counts.items())))

        straps = []
        for supply, use in SUPPLIES.items():
            pin = pins.get(supply)
            if pin is None or pin["use"] != use:
                failures.append(f"evp.lef: no {use} pin {supply}")
                continue
            own = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
            others = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
            if others or not own:
                failures.append(f"evp.lef: {supply} has shapes on {others or 'no layer'} beside {SUPPLY_LAYER}")
            short = [rect for rect in own if rect[0] > STRAP_END_REACH or rect[2] < size[0] - STRAP_END_REACH]
            if short:
                failures.append(f"evp.lef: {len(short)} {supply} straps end more than {STRAP_END_REACH} um inside "
                                f"the left or right edge, such as {short[0]}")
            lines.append(f"evp.lef: {supply} {len(own)} straps on {SUPPLY_LAYER}")
            straps += own

        # Signal layers: closed over the die but within reach of a pin on the
        # same layer, and open on each pin
        obstructions = lef["obstructions"]
        outline = (0.0, 0.0, size[0], size[1])
        grid = sample_lines(outline, *SAMPLE_GRID, SAMPLE_STEP, SAMPLE_DEPTHS)
        samples = sum(len(coordinates) for _, _, coordinates in grid)
        for layer in SIGNAL_LAYERS:
            shapes = [rect for pin in signals.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            access = Reach(shapes, PIN_CLEARANCE)
            rects = obstructions.get(layer, [])
            exposed = [point for point in open_points(rects, grid) if point not in access]
            if exposed:
                failures.append(f"evp.lef: {len(exposed)} of {samples} points on {layer} are neither obstructed "
                                f"nor within {PIN_CLEARANCE} um of a {layer} pin, such as "
                                f"({exposed[0][0]:.2f}, {exposed[0][1]:.2f})")
            centres = [("y", (rect[1] + rect[3]) / 2, [(rect[0] + rect[2]) / 2]) for rect in shapes]
            covered = len(shapes) - len(open_points(rects, centres))
            if covered:
                failures.append(f"evp.lef: {covered} of the {len(shapes)} pins on {layer} lie under its obstruction")
            lines.append(f"evp.lef: {layer} obstructed by {len(rects)} boxes over {samples} points" +
                         (f", {len(shapes) - covered} pins open" if shapes else ""))

        # Supply layer: closed over the straps' extent but beside the straps,
        # and open from each strap end to the die edge
        if straps:
            extent = (min(rect[0] for rect in straps), min(rect[1] for rect in straps),
                      max(rect[2] for rect in straps), max(rect[3] for rect in straps))
            rects = obstructions.get(SUPPLY_LAYER, [])
            access = Reach(straps, STRAP_CLEARANCE)
            band = sample_lines(extent, *SAMPLE_GRID, SAMPLE_STEP, ())
            exposed = [point for point in open_points(rects, band) if point not in access]
            if exposed:
                failures.append(f"evp.lef: {len(exposed)} points on {SUPPLY_LAYER} over the straps' extent are "
                                f"neither obstructed nor within {STRAP_CLEARANCE} um of a strap, such as "
                                f"({exposed[0][0]:.2f}, {exposed[0][1]:.2f})")
            ends = []
            for rect in straps:
                middle = (rect[1] + rect[3]) / 2
                ends.append(("y", middle, [rect[0] * share for share in (0.0, 0.5, 1.0)]))
                ends.append(("y", middle, [rect[2] + (size[0] - rect[2]) * share for share in (0.0, 0.5, 1.0)]))
            closed = 3 * len(ends) - len(open_points(rects, ends))
            if closed:
                failures.append(f"evp.lef: {closed} points between a strap end and the die edge are obstructed "
                                f"on {SUPPLY_LAYER}")
            lines.append(f"evp.lef: {SUPPLY_LAYER} obstructed by {len(rects)} boxes, strap ends open to the edges")

    run("evp.lef", check_lef)

    # ---- Liberty --------------------------------------------------------
    insertion = {}
    for corner in args.corners:
        name = f"evp_{corner}.lib"

        def check_liberty(corner=corner, name=name):
            header, cells, pins, supplies, tree = read_liberty(path(name))
            if cells != ["evp"]:
                failures.append(f"{name}: cells {cells}, not evp alone")
            temperature, voltage = corner_conditions(corner)
            if float(header.get("nom_temperature", "nan")) != temperature or \
                    float(header.get("nom_voltage", "nan")) != voltage:
                failures.append(f"{name}: written at {header.get('nom_temperature')} C and "
                                f"{header.get('nom_voltage')} V, not at {corner}")
            compare(name, pins, directions, failures)
            if supplies != PG_TYPES:
                failures.append(f"{name}: supply pins {supplies}, not {PG_TYPES}")
            insertion[corner] = tree
            lines.append(f"{name}: {len(pins)} pins, insertion delay " +
                         ", ".join(f"{clock} {delay:.3f} ns" for clock, delay in sorted(tree.items())))

        run(name, check_liberty)

    # A view written with another corner loaded carries that corner's delays.
    ordered = [corner for corner in ("ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60") if corner in insertion]
    for clock in ("core_clk", "pclk"):
        delays = [insertion[corner].get(clock) for corner in ordered]
        if None in delays:
            failures.append(f"Liberty: no max_clock_tree_path of {clock} in every corner")
        elif delays != sorted(delays) or len(set(delays)) != len(delays):
            failures.append(f"Liberty: {clock} insertion delay does not grow from fast to slow: "
                            + ", ".join(f"{corner} {delay:.3f}" for corner, delay in zip(ordered, delays)))

    # ---- Netlist --------------------------------------------------------
    def check_netlist():
        ports = read_netlist(path("evp.v"))
        compare("evp.v", ports, directions, failures)
        lines.append(f"evp.v: {len(ports)} ports")

    run("evp.v", check_netlist)

    # ---- SDC ------------------------------------------------------------
    for mode in args.modes:
        name = f"evp_{mode}.sdc"

        def check_sdc(mode=mode, name=name):
            uses, periods, problems = read_sdc(path(name))
            failures.extend(problems)
            found = {}
            for port, commands in uses.items():
                kinds = {"input" for command in commands if command in SDC_INPUT_USES} | \
                        {"output" for command in commands if command in SDC_OUTPUT_USES}
                found[port] = kinds.pop() if len(kinds) == 1 else "both" if kinds else "unused"
            compare(name, found, directions, failures)
            expected = mode_periods.get(mode)
            if expected is not None and periods != expected:
                failures.append(f"{name}: clock periods {periods}, the grade gives {expected}")
            lines.append(f"{name}: {len(found)} ports, clocks " +
                         ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(periods.items())))

        run(name, check_sdc)

    # ---- SPEF -----------------------------------------------------------
    for corner in args.corners:
        name = f"evp_{corner}.spef"

        def check_spef(name=name):
            design, ports = read_spef(path(name))
            if design != "evp":
                failures.append(f"{name}: design {design}, not evp")
            letters = {"I": "input", "O": "output", "B": "inout"}
            compare(name, {port: letters.get(kind, kind) for port, kind in ports.items()}, directions, failures)
            lines.append(f"{name}: {len(ports)} ports")

        run(name, check_spef)

    # ---- Verdict --------------------------------------------------------
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    views = 3 + 2 * len(args.corners) + len(args.modes)
    print(f"views check {args.dir}: " + (f"{len(failures)} failures" if failures else f"pass, {views} views"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
