#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_current_density.py
# Supply wire and via currents against DC limits
# -----------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The solver's nodes on a via can stand a few um off the via, so a via row
# of the csv takes the nearest via of its layer within this radius.
VIA_RADIUS = 3

DENSITY = re.compile(r"^DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;$")


class CheckError(Exception):
    pass


def lef_statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            yield line


# ---- Technology LEF ---------------------------------------------------------
# A layer with a width or cut-area table of limits is refused, since a single
# value per layer is all that the comparison below knows.
def read_tech(path):
    order = []
    kinds = {}
    limits = {}
    via_cuts = {}
    layer = None
    via = None
    via_layer = None
    for line in lef_statements(path):
        words = line.split()
        if layer is None and via is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                order.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                via_cuts[via] = {}
            continue

        if layer is not None:
            if words == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                kinds[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                match = DENSITY.match(line)
                if not match:
                    raise CheckError(f"unparsed limit of {layer} in {path}: {line}")
                limits[layer] = float(match.group(1))
            continue

        if words == ["END", via]:
            via = None
        elif words[0] == "LAYER":
            via_layer = words[1]
        elif words[0] == "RECT" and kinds.get(via_layer) == "CUT":
            via_cuts[via][via_layer] = via_cuts[via].get(via_layer, 0) + 1

    if not order:
        raise CheckError(f"no layers in {path}")
    stack = [name for name in order if kinds.get(name) in ("ROUTING", "CUT")]
    return stack, kinds, limits, via_cuts


def cut_between(stack, kinds, lower, upper):
    for index in range(1, len(stack) - 1):
        if stack[index - 1] == lower and stack[index + 1] == upper and kinds[stack[index]] == "CUT":
            return stack[index]
    return None


# ---- Layout -----------------------------------------------------------------
def via_definition(statement, kinds):
    words = statement.split()
    if "+ LAYERS" in statement:
        cut_layer = words[words.index("LAYERS") + 2]
        rows = columns = 1
        if "ROWCOL" in words:
            position = words.index("ROWCOL")
            rows, columns = int(words[position + 1]), int(words[position + 2])
        return {cut_layer: rows * columns}
    count = {}
    for index, word in enumerate(words[:-1]):
        if word in ("RECT", "POLYGON") and kinds.get(words[index + 1]) == "CUT":
            count[words[index + 1]] = count.get(words[index + 1], 0) + 1
    return count


def wiring_vias(words, vias):
    placed = []
    point = [None, None]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word == "(":
            close = words.index(")", index) if ")" in words[index:] else -1
            if close < index + 3:
                return None
            for axis in (0, 1):
                value = words[index + 1 + axis]
                if value != "*":
                    if not re.fullmatch(r"-?\d+", value):
                        return None
                    point[axis] = int(value)
            index = close + 1
            continue
        if word in (";", "NEW"):
            index += 1
            continue
        if word not in vias or None in point:
            return None
        placed.append((word, point[0], point[1]))
        index += 1
    return placed


class ViaFinder:
    def __init__(self, radius):
        self.radius = radius
        self.cells = {}
        self.fewest = None

    def add(self, x, y, cuts):
        key = (x // self.radius, y // self.radius)
        self.cells.setdefault(key, []).append((x, y, cuts))
        self.fewest = cuts if self.fewest is None else min(self.fewest, cuts)

    def cuts_near(self, x, y):
        best = None
        column, row = x // self.radius, y // self.radius
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for vx, vy, cuts in self.cells.get((column + dx, row + dy), ()):
                    distance = (vx - x) ** 2 + (vy - y) ** 2
                    if distance <= self.radius ** 2 and (best is None or distance < best[0]):
                        best = (distance, cuts)
        return None if best is None else best[1]


def read_layout(path, nets, kinds, via_cuts):
    widths = {net: {} for net in nets}
    cuts = {net: {} for net in nets}
    vias = dict(via_cuts)
    units = None
    section = None
    statement = ""
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                continue
            if words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                continue
            if words == ["END", "VIAS"]:
                section = None
                continue
            if words == ["END", "SPECIALNETS"]:
                section = "done"
                break

            if section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name = statement.split()[1]
                    vias[name] = via_definition(statement, kinds)
                    statement = ""
                continue

            if section != "SPECIALNETS":
                continue
            if words[0] == "-":
                net = words[1]
                continue
            if net not in widths:
                continue

            match = re.match(r"^\s*(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER|\+ SHIELD \S+) (\S+) (\d+)(.*)$", line)
            if not match:
                if re.match(r"^\s*(\+ (USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY)\b|;)", line):
                    continue
                raise CheckError(f"unparsed wiring of {net} at {path}:{number}: {line.strip()}")
            layer, width = match.group(1), int(match.group(2))
            placed = wiring_vias(match.group(3).split(), vias)
            if placed is None:
                raise CheckError(f"unparsed wiring of {net} at {path}:{number}: {line.strip()}")
            for name, x, y in placed:
                if not vias[name]:
                    raise CheckError(f"via {name} of {net} has no cut count ({path}:{number})")
                for cut_layer, count in vias[name].items():
                    if cut_layer not in cuts[net]:
                        cuts[net][cut_layer] = ViaFinder(VIA_RADIUS * units)
                    cuts[net][cut_layer].add(x, y, count)
            # Fill patches between via stacks carry no current along them
            if width > 0 and "DRCFILL" not in match.group(3):
                widths[net][layer] = min(width, widths[net].get(layer, width))

    if section != "done" or units is None:
        raise CheckError(f"no UNITS or no complete SPECIALNETS section in {path}")
    for net in nets:
        if not widths[net]:
            raise CheckError(f"no special wiring of {net} in {path}")
    return units, widths, cuts


# ---- Segment currents -------------------------------------------------------
# A via row that no via of the layout lies near is judged at the fewest cuts
# of its layer, and the report counts these rows.
def scan_segments(path, net, stack, kinds, limits, units, widths, cuts):
    worst = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        for row in reader:
            line = reader.line_num
            if len(row) != 7:
                raise CheckError(f"unparsed line {line} of {path}: {','.join(row)}")
            lower, upper = row[0].strip(), row[3].strip()
            try:
                x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                milliamps = abs(float(row[6])) * 1e3
            except ValueError:
                raise CheckError(f"unparsed line {line} of {path}: {','.join(row)}")

            guessed = 0
            if lower == upper:
                layer = lower
                if layer not in widths[net]:
                    raise CheckError(f"line {line} of {path} is a {layer} wire, which {net} has no special wiring on")
                size = widths[net][layer] / units
            else:
                layer = cut_between(stack, kinds, lower, upper) or cut_between(stack, kinds, upper, lower)
                if layer is None:
                    raise CheckError(f"line {line} of {path} joins {lower} and {upper}, which no cut layer does")
                if layer not in cuts[net]:
                    raise CheckError(f"line {line} of {path} is a {layer} via, which {net} has none of")
                finder = cuts[net][layer]
                size = None
                for x, y in ((x0, y0), (x1, y1)):
                    size = size or finder.cuts_near(round(x * units), round(y * units))
                if size is None:
                    size, guessed = finder.fewest, 1
            if layer not in limits:
                raise CheckError(f"{layer} carries {net} but has no DCCURRENTDENSITY")

            limit = limits[layer] * size
            share = milliamps / limit
            entry = worst.setdefault(layer, {"count": 0, "over": 0, "guessed": 0, "share": -1.0})
            entry["count"] += 1
            entry["guessed"] += guessed
            if milliamps > limit:
                entry["over"] += 1
            if share > entry["share"]:
                entry.update(share=share, milliamps=milliamps, limit=limit, size=size,
                             x=(x0 + x1) / 2, y=(y0 + y1) / 2)
    if not worst:
        raise CheckError(f"{path} holds no segments")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--nets", nargs="+", default=["vccd1", "vssd1"])
    args = parser.parse_args()

    try:
        stack, kinds, limits, via_cuts = read_tech(args.tlef)
        units, widths, cuts = read_layout(args.def_path, args.nets, kinds, via_cuts)
        results = []
        for net in args.nets:
            path = os.path.join(args.ir_dir, f"{net}.current.csv")
            worst = scan_segments(path, net, stack, kinds, limits, units, widths, cuts)
            results += [(net, layer, worst[layer]) for layer in stack if layer in worst]
    except CheckError as error:
        print(f"CURRENT DENSITY FAIL: {error}")
        return 1

    # ---- Report -------------------------------------------------------------
    # Wires are judged at the narrowest width of their layer in the net's
    # special wiring, so a wider macro ring counts at the strap width.
    print(f"{'net':6}  {'layer':5}  {'segments':>8}  {'worst mA':>9}  {'limit mA':>9}  {'use':>6}  "
          f"{'over':>4}  {'no via':>6}  worst at (um)")
    over = 0
    for net, layer, entry in results:
        unit = "um" if kinds[layer] == "ROUTING" else ("cut" if entry["size"] == 1 else "cuts")
        print(f"{net:6}  {layer:5}  {entry['count']:8d}  {entry['milliamps']:9.4f}  {entry['limit']:9.3f}  "
              f"{entry['share']:6.1%}  {entry['over']:4d}  {entry['guessed']:6d}  "
              f"({entry['x']:.2f}, {entry['y']:.2f}), {entry['size']:g} {unit}")
        over += entry["over"]

    net, layer, entry = max(results, key=lambda item: item[2]["share"])
    summary = f"worst {entry['share']:.1%} of the limit, {layer} of {net} at ({entry['x']:.2f}, {entry['y']:.2f})"
    if over:
        noun = "segment" if over == 1 else "segments"
        print(f"CURRENT DENSITY FAIL: {over} {noun} over the DC limit, {summary}")
        return 1
    print(f"CURRENT DENSITY PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
