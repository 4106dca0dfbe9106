#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py
# Cell lists and scaled wire RC of the kit update
# -----------------------------------------------------------------------------
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
from pathlib import Path

# ---- Update -----------------------------------------------------------------
# Wire capacitance factor by routing layer. Resistance is not changed.
LAYER_FACTORS = {
    "li1":  1.00,
    "met1": 1.10,
    "met2": 1.10,
    "met3": 1.06,
    "met4": 1.06,
    "met5": 1.06,
}

CORNERS = ("min", "nom", "max")
LIBERTY_CORNERS = ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")


class KitError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, where="value"):
    try:
        return float(text)
    except ValueError:
        raise KitError(f"{where}: not a number: {text!r}") from None


# ---- Cell lists -------------------------------------------------------------
def read_liberty_cells(paths):
    cell = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    names = set()
    for path in paths:
        found = 0
        with open(path) as liberty:
            for line in liberty:
                match = cell.match(line)
                if match:
                    names.add(match.group(1))
                    found += 1
        if not found:
            raise KitError(f"{path}: no cells")
    return sorted(names)


def read_platform_dont_use(path):
    text = Path(path).read_text().replace("\\\n", " ")
    words = []
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*(\+=|\?=|:=|=)(.*)$", line)
        if not match:
            continue
        value = match.group(2).split("#")[0]
        if "$" in value:
            raise KitError(f"{path}: DONT_USE_CELLS holds a make reference: {value.strip()}")
        if match.group(1) in ("=", ":="):
            words = []
        words += value.split()
    if not words:
        raise KitError(f"{path}: no DONT_USE_CELLS")
    return words


def read_patterns(path):
    patterns = []
    with open(path) as text:
        for line in text:
            line = line.split("#")[0].strip()
            if line:
                if len(line.split()) != 1:
                    raise KitError(f"{path}: more than one pattern on a line: {line}")
                patterns.append(line)
    if not patterns:
        raise KitError(f"{path}: no patterns")
    return patterns


def expand(patterns, cells, origin):
    names = []
    for pattern in patterns:
        matched = fnmatch.filter(cells, pattern)
        if not matched:
            raise KitError(f"{origin} pattern {pattern} matches no cell of the Liberty")
        names += matched
    return names


# ---- Router RC --------------------------------------------------------------
def scale_set_rc(path):
    layer_line = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)$")
    via_line   = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
    wire_line  = re.compile(r"^set_wire_rc(\s+-(signal|clock))?\s+-layer\s+(\S+)$")
    lines, table, seen = [], [], set()
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        layer = layer_line.match(line)
        if layer:
            name, capacitance, resistance = layer.groups()
            if name not in LAYER_FACTORS:
                raise KitError(f"{path}:{line_number}: layer {name} has no factor")
            if name in seen:
                raise KitError(f"{path}:{line_number}: layer {name} given twice")
            seen.add(name)
            factor = LAYER_FACTORS[name]
            scaled = number(capacitance) * factor
            number(resistance)
            lines.append(f"set_layer_rc -layer {name:<4} -capacitance {scaled:.6E} -resistance {resistance}")
            table.append({"layer": name, "capacitance": number(capacitance), "factor": factor,
                          "new_capacitance": scaled, "resistance": number(resistance)})
        elif via_line.match(line):
            number(via_line.match(line).group(2))
            lines.append(line)
        elif wire_line.match(line):
            lines.append(line)
        else:
            raise KitError(f"{path}:{line_number}: line not understood: {line}")
    missing = sorted(set(LAYER_FACTORS) - seen)
    if missing:
        raise KitError(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return lines, table


# ---- Extraction rules -------------------------------------------------------
def read_routing_layers(tech_lef):
    layers, widths, name, routing = [], {}, None, False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name, routing = words[1], False
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
            layers.append(name)
        elif name and words[0] == "WIDTH" and name not in widths:
            widths[name] = number(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layers")
    return layers, widths


def scale_rules(path, layers, widths):
    # Metal N of the rules is the N-th routing layer of the LEF, so Metal 1 is
    # li1 and not met1. The widths of the rules are checked against the LEF to
    # catch a shifted numbering. Both capacitance columns of a Metal N table
    # take metal N's factor, whatever layer the pattern couples to.
    header_words = {"Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel"}
    pattern   = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)( \d+)?( UNDER \d+)?$")
    width_row = re.compile(r"^WIDTH Table (\d+) entries:(.*)$")
    dist_row  = re.compile(r"^DIST count (\d+) width (\S+)$")
    out, changed, counted = [], 0, 0
    metal, kind, remaining = None, None, None
    layer_count = None
    for line_number, raw in enumerate(Path(path).read_text().split("\n"), 1):
        line = raw.strip()
        where = f"{path}:{line_number}"
        if remaining is not None:
            if line == "END DIST":
                if remaining:
                    raise KitError(f"{where}: table ends {remaining} rows short")
                remaining = None
                out.append(raw)
                continue
            words = line.split()
            if len(words) != 4:
                raise KitError(f"{where}: table row not understood: {line}")
            values = [number(word, where) for word in words]
            if remaining == 0:
                raise KitError(f"{where}: more rows than the table's count")
            remaining -= 1
            counted += 1
            if kind == "RESOVER":
                out.append(raw)
                continue
            factor = LAYER_FACTORS[layers[metal - 1]]
            words[1] = f"{values[1] * factor:.6g}"
            words[2] = f"{values[2] * factor:.6g}"
            out.append(" ".join(words))
            changed += 1
            continue

        if not line:
            out.append(raw)
            continue
        match = pattern.match(line)
        if match:
            metal, kind = int(match.group(1)), match.group(2)
            if metal < 1 or metal > len(layers):
                raise KitError(f"{where}: Metal {metal} is not a routing layer of the LEF")
            if layers[metal - 1] not in LAYER_FACTORS:
                raise KitError(f"{where}: layer {layers[metal - 1]} has no factor")
            if match.group(4) and kind != "OVER":
                raise KitError(f"{where}: line not understood: {line}")
            out.append(raw)
            continue
        match = width_row.match(line)
        if match:
            entries = [number(word, where) for word in match.group(2).split()]
            if len(entries) != int(match.group(1)):
                raise KitError(f"{where}: width table count does not match its entries")
            if metal is None:
                raise KitError(f"{where}: width table before any Metal line")
            for width in entries:
                if abs(width - widths.get(layers[metal - 1], -1)) > 1e-6:
                    raise KitError(f"{where}: width {width} is not the LEF width of {layers[metal - 1]}, "
                                   "so the metal numbering does not match the LEF")
            out.append(raw)
            continue
        match = dist_row.match(line)
        if match:
            if metal is None:
                raise KitError(f"{where}: table before any Metal line")
            remaining = int(match.group(1))
            out.append(raw)
            continue
        words = line.split()
        if words[0] == "END" and words[1:2] == ["DensityModel"]:
            out.append(raw)
            continue
        if words[0] in header_words and metal is None:
            if words[0] == "LayerCount":
                layer_count = int(number(words[1] if len(words) > 1 else "", where))
            out.append(raw)
            continue
        raise KitError(f"{where}: line not understood: {line}")

    if remaining is not None:
        raise KitError(f"{path}: file ends inside a table")
    if layer_count != len(layers):
        raise KitError(f"{path}: LayerCount {layer_count}, but the LEF has {len(layers)} routing layers")
    if not changed:
        raise KitError(f"{path}: no capacitance rows")
    return "\n".join(out), changed, counted


# ---- Main -------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", default=str(Path(__file__).with_name("banned_patterns.txt")))
    parser.add_argument("--extra-dont-use", default="")
    arguments = parser.parse_args()

    pdk_root, flow_home = os.environ.get("PDK_ROOT"), os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        raise KitError("PDK_ROOT and FLOW_HOME must be set")
    kit = Path(pdk_root) / "sky130A"
    platform = Path(flow_home) / "platforms" / "sky130hd"
    liberties = [kit / "libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{corner}.lib"
                 for corner in LIBERTY_CORNERS]
    platform_config = platform / "config.mk"
    platform_rc = platform / "setRC.tcl"
    tech_lef = platform / "lef/sky130_fd_sc_hd.tlef"
    rules = {corner: kit / "libs.tech/openlane" / f"rules.openrcx.sky130A.{corner}.calibre"
             for corner in CORNERS}
    sources = liberties + [platform_config, platform_rc, tech_lef, *rules.values(), Path(arguments.patterns)]
    for source in sources:
        if not source.is_file():
            raise KitError(f"missing input {source}")

    # Don't-use list
    cells = read_liberty_cells(liberties)
    platform_names = expand(read_platform_dont_use(platform_config), cells, "platform")
    project_names = expand(arguments.extra_dont_use.split(), cells, "project")
    banned = expand(read_patterns(arguments.patterns), cells, "banned")
    for name in banned:
        print(f"banned {name}")
    banned = list(dict.fromkeys(banned))
    dont_use = list(dict.fromkeys(platform_names + project_names + banned))
    outputs = {
        "dont_use.txt": "\n".join(dont_use) + "\n",
        "banned_cells.txt": "\n".join(banned) + "\n",
    }
    print(f"dont_use.txt: {len(dont_use)} cells, {len(banned)} of them banned")

    # Router RC
    rc_lines, rc_table = scale_set_rc(platform_rc)
    outputs["set_rc.tcl"] = "\n".join([
        f"# set_rc.tcl, written by eco/kit_update.py from {platform_rc}",
        "# Wire capacitance scaled by the kit update, resistance as the platform's",
        *rc_lines]) + "\n"
    for row in rc_table:
        print(f"rc {row['layer']:<4} {row['capacitance']:.6E} x {row['factor']:.2f} = {row['new_capacitance']:.6E} pF/um")

    # Extraction rules
    layers, widths = read_routing_layers(tech_lef)
    rules_record = {}
    for corner in CORNERS:
        text, changed, counted = scale_rules(rules[corner], layers, widths)
        outputs[f"rcx_{corner}.rules"] = text
        rules_record[corner] = {"source": str(rules[corner]), "rows": counted, "scaled_rows": changed}
        print(f"rcx_{corner}.rules: {changed} of {counted} rows scaled")

    # Record, written last
    record = {
        "generator": "eco/kit_update.py",
        "layer_factors": LAYER_FACTORS,
        "router_capacitance": {row["layer"]: row["capacitance"] for row in rc_table},
        "rules_metal_layers": {f"Metal {index}": name for index, name in enumerate(layers, 1)},
        "router_rc": rc_table,
        "rules": rules_record,
        "dont_use_cells": len(dont_use),
        "banned_cells": len(banned),
        "extra_dont_use": arguments.extra_dont_use.split(),
        "sources": {str(source): sha256(source) for source in sources},
    }
    outputs["kit_update.json"] = json.dumps(record, indent=2) + "\n"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
