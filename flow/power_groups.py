#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py
# Sign-off power by group and macro select duty
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "pad_power_mw", "workload_ns"]
GROUPS = ["Bank macros", "Table macros", "Flops", "Clock tree", "Other logic"]
MACRO_KINDS = [("sky130_sram_2kbyte", "Bank macros"), ("sky130_sram_1kbyte", "Table macros")]
FIGURE_OF_GROUPS = [("macro_power_mw", ["Bank macros", "Table macros"]),
                    ("clock_power_mw", ["Clock tree"]),
                    ("sequential_power_mw", ["Flops"]),
                    ("combinational_power_mw", ["Other logic"]),
                    ("power_mw", GROUPS)]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TOLERANCE_MW = 0.01


class PowerError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise PowerError(f"missing file {path}")
    return path


# ---- Sign-off figures -------------------------------------------------------
def read_figures(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", run.name), figures


# ---- Macro powers of the configuration --------------------------------------
def read_config(path, root, seen):
    if path in seen:
        raise PowerError(f"{path} includes itself")
    seen.add(path)
    try:
        config = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    added = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added.update(read_config(root / include, root, seen))
    added.update(config.get("power", {}).get("macro_mw", {}))
    return added


def find_config(run, name):
    # The project root is two levels above the run folder as named, not as
    # resolved, because build/ is a link out of the checkout.
    root = Path(os.path.abspath(run)).parent.parent
    for path in sorted((root / "signoff").glob("*.toml")):
        if path.stem == name:
            return path, root
        try:
            if tomllib.loads(path.read_text()).get("name") == name:
                return path, root
        except tomllib.TOMLDecodeError:
            continue
    raise PowerError(f"no configuration named {name} in {root}/signoff (give --config)")


# ---- Instance power ---------------------------------------------------------
def read_clock_groups(run):
    path = need(run / "power" / "clocks.log")
    sequential, clock, clocks = set(), set(), []
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            (sequential if fields[1] == "sequential" else clock).add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4 and re.fullmatch(r"\d+", fields[3]):
            try:
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed line")
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise PowerError(f"{path}:{number}: unparsed line")
    if not finished or not clocks:
        raise PowerError(f"{path}: incomplete")
    return sequential, clock, clocks


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise PowerError(f"{path}: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise PowerError(f"{path}:{number}: unparsed row")
            # The timer keeps single-precision floats, so the parts and the total
            # agree to about seven digits only.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise PowerError(f"{path}:{number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def group_power(run, added):
    sequential, clock, clocks = read_clock_groups(run)
    rows = read_instances(run)
    names = {row[0] for row in rows}
    lost = (sequential | clock) - names
    if lost:
        raise PowerError(f"{run}/power/instances.tsv lacks {len(lost)} instances of clocks.log, "
                         f"such as {sorted(lost)[0]}")

    groups = {group: {"count": 0, "liberty": 0.0, "added": 0.0} for group in GROUPS}
    macros = {}
    for name, cell, internal, switching, leakage, total in rows:
        if cell in added or cell.startswith("sky130_sram"):
            kind = next((group for prefix, group in MACRO_KINDS if cell.startswith(prefix)), None)
            if kind is None:
                raise PowerError(f"macro {name} ({cell}) is neither a bank nor a table")
            macros[name] = {"internal": internal * 1e3,
                            "other": (switching + leakage) * 1e3, "added": added.get(cell, 0.0)}
            group = kind
        elif name in clock:
            group = "Clock tree"
        elif name in sequential:
            group = "Flops"
        else:
            group = "Other logic"
        groups[group]["count"] += 1
        groups[group]["liberty"] += total * 1e3
        groups[group]["added"] += added.get(cell, 0.0)
    if not macros:
        raise PowerError(f"{run}: no macros in the instance table")
    reference = max(clocks, key=lambda item: item[2])
    return groups, macros, reference


# ---- Select pins in the netlist ---------------------------------------------
def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(run, macros):
    path = need(run / "layout" / "final.v")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    drivers, inputs, pins = {}, set(), {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "inout"):
            inputs.update(plain(name) for name in re.split(r"[\s,]+", statement.split(None, 1)[1])
                          if name and not name.startswith("["))
            continue
        if head in ("", "module", "endmodule", "wire", "output", "assign"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            continue
        cell, instance, body = found.group(1), plain(found.group(2)), found.group(3)
        connections = {pin: plain(net) for pin, net in PIN.findall(body)}
        if instance in macros:
            pins[instance] = connections
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = (instance, cell, connections)
    missing = sorted(set(macros) - set(pins))
    if missing:
        raise PowerError(f"{path}: no instance {missing[0]}")
    return drivers, inputs, pins


def source_of(net, drivers, inputs):
    inverted = False
    for _ in range(64):
        if net in inputs:
            return f"port {net}", inverted
        if net not in drivers:
            raise PowerError(f"net {net} has no driver in the netlist")
        instance, cell, connections = drivers[net]
        if not REPEATER.search(cell) or "A" not in connections:
            return f"{instance} ({cell.replace('sky130_fd_sc_hd__', '')})", inverted
        inverted ^= bool(INVERTING.search(cell))
        net = connections["A"]
    raise PowerError(f"net {net}: repeater chain too long")


# ---- Select duty from the workload activity ---------------------------------
def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY.match(line)
        try:
            if not found:
                raise ValueError
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed activity")
    return activity


def select_duty(run, figures, macros, reference):
    activity = read_activity(run)
    drivers, inputs, pins = read_netlist(run, macros)
    clock = reference[0]
    if clock not in activity:
        raise PowerError(f"{run}/activity/activity.tcl: no activity of {clock}")
    clock_rate = activity[clock][0]
    seconds = figures["workload_ns"] * 1e-9
    cycles = clock_rate * seconds / 2
    ports = {}
    for instance in sorted(macros):
        for port in ("0", "1"):
            select, edge = f"{instance}.csb{port}", f"{instance}.clk{port}"
            for pin in (select, edge):
                if pin not in activity:
                    raise PowerError(f"{run}/activity/activity.tcl: no activity of {pin}")
            net = pins[instance].get(f"csb{port}", "")
            if not net:
                raise PowerError(f"{instance}.csb{port} is not connected in the netlist")
            source, inverted = source_of(net, drivers, inputs)
            rate, high = activity[select]
            # The workload runs without cell delays, so a select changes only at
            # a clock edge and its time low is a whole number of cycles.
            selected = (1.0 - high) * cycles
            selections = rate * seconds / 2
            ports[(instance, port)] = {
                "net": net, "source": ("inverse of " if inverted else "") + source,
                "selected": selected / cycles,
                "after": min(1.0, (selected + selections) / cycles),
                "selections": selections,
                "clocked": activity[edge][0] / clock_rate}
    return clock, cycles, ports


def gated_estimate(macros, ports):
    # Both ports of these models charge the same energy per clock edge, so
    # each port takes half of the macro's internal power.
    total = 0.0
    for instance, macro in macros.items():
        total += macro["other"] + macro["added"]
        for port in ("0", "1"):
            duty = ports[(instance, port)]
            if duty["clocked"] > 0:
                total += macro["internal"] / 2 * min(1.0, duty["after"] / duty["clocked"])
    return total


# ---- One run ----------------------------------------------------------------
def study(run, config):
    run = Path(run)
    if not run.is_dir():
        raise PowerError(f"missing run folder {run}")
    name, figures = read_figures(run)
    # The includes of a configuration given with --config are read from the
    # current folder, as sign-off reads them, so start the tool at the root.
    root = Path.cwd()
    if config:
        config = Path(config)
    else:
        config, root = find_config(run, name)
    added = read_config(config, root, set())
    groups, macros, reference = group_power(run, added)

    for figure, members in FIGURE_OF_GROUPS:
        mine = sum(groups[group]["liberty"] + groups[group]["added"] for group in members)
        expected = figures[figure] - (figures["pad_power_mw"] if figure == "power_mw" else 0.0)
        if abs(mine - expected) > TOLERANCE_MW:
            raise PowerError(f"{run}: groups give {mine:.3f} mW against {figure} {expected:.3f}")

    clock, cycles, ports = select_duty(run, figures, macros, reference)
    return {"run": run, "name": name, "config": config, "figures": figures, "groups": groups,
            "macros": macros, "clock": clock, "period": reference[1] * 1e9, "cycles": cycles,
            "ports": ports, "estimate": gated_estimate(macros, ports)}


# ---- Tables -----------------------------------------------------------------
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]+|-", str(row[column])) for row in rows)
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for index, row in enumerate([header] + rows):
        cells = [str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()


def port_name(instance, port):
    return f"{instance.replace('.u_sram.u_sram', '')} port {port}"


def report_one(result):
    groups, figures = result["groups"], result["figures"]
    print(f"Run {result['run']} ({result['name']}, macro powers of {result['config']})")
    print(f"Workload {figures['workload_ns']:.1f} ns, {result['clock']} {result['period']:.4f} ns, "
          f"{result['cycles']:.0f} cycles")
    print()
    rows = [[group, groups[group]["count"], f"{groups[group]['liberty']:.3f}",
             f"{groups[group]['added']:.3f}", f"{groups[group]['liberty'] + groups[group]['added']:.3f}"]
            for group in GROUPS]
    rows.append(["Total", sum(g["count"] for g in groups.values()),
                 f"{sum(g['liberty'] for g in groups.values()):.3f}",
                 f"{sum(g['added'] for g in groups.values()):.3f}",
                 f"{sum(g['liberty'] + g['added'] for g in groups.values()):.3f}"])
    table("Power by group (mW)", ["Group", "Instances", "Liberty", "Added", "Total"], rows)
    table("Sign-off figures (mW)", ["Figure", "Value"],
          [[figure, f"{figures[figure]:.3f}"] for figure in FIGURES[:5]])
    rows = [[port_name(*key), duty["net"], duty["source"], f"{100 * duty['selected']:.2f}",
             f"{duty['selections']:.0f}", f"{100 * duty['clocked']:.1f}"]
            for key, duty in result["ports"].items()]
    table("Select duty of each macro port (% of cycles with csb low, clock edges in % of cycles)",
          ["Port", "Select net", "Source", "Select %", "Selections", "Clocked %"], rows)
    print(f"Macro power with each port clocked only when selected and in the cycle after: "
          f"at most {result['estimate']:.1f} mW against {figures['macro_power_mw']:.1f} mW")


def report_two(first, second, labels):
    print(f"{labels[0]}: {first['run']} ({first['name']}, {first['cycles']:.0f} cycles of "
          f"{first['period']:.4f} ns)")
    print(f"{labels[1]}: {second['run']} ({second['name']}, {second['cycles']:.0f} cycles of "
          f"{second['period']:.4f} ns)")
    print()

    def total(result, group):
        return result["groups"][group]["liberty"] + result["groups"][group]["added"]

    rows = [[group, f"{total(first, group):.3f}", f"{total(second, group):.3f}",
             f"{total(second, group) - total(first, group):+.3f}"] for group in GROUPS]
    before = sum(total(first, group) for group in GROUPS)
    after = sum(total(second, group) for group in GROUPS)
    rows.append(["Total", f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
    table("Power by group (mW, macro powers added)", ["Group", labels[0], labels[1], "Change"], rows)
    table("Sign-off figures (mW)", ["Figure", labels[0], labels[1], "Change"],
          [[figure, f"{first['figures'][figure]:.3f}", f"{second['figures'][figure]:.3f}",
            f"{second['figures'][figure] - first['figures'][figure]:+.3f}"] for figure in FIGURES[:5]])
    keys = sorted(set(first["ports"]) | set(second["ports"]))
    rows = []
    for key in keys:
        row = [port_name(*key)]
        for result in (first, second):
            duty = result["ports"].get(key)
            row += [f"{100 * duty['selected']:.2f}", f"{100 * duty['clocked']:.1f}"] if duty else ["-", "-"]
        rows.append(row)
    table("Select duty of each macro port (% of cycles with csb low, clock edges in % of cycles)",
          ["Port", f"Select % {labels[0]}", f"Clocked % {labels[0]}",
           f"Select % {labels[1]}", f"Clocked % {labels[1]}"], rows)
    for label, result in zip(labels, (first, second)):
        print(f"{label}: macro power with each port clocked only when selected and in the cycle "
              f"after: at most {result['estimate']:.1f} mW against "
              f"{result['figures']['macro_power_mw']:.1f} mW")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group and the macros' select duty.")
    parser.add_argument("runs", nargs="+", metavar="RUN", help="sign-off run folder; a second one is compared")
    parser.add_argument("--config", action="append", default=[],
                        help="sign-off configuration of each run, in order (default: found by name)")
    parser.add_argument("--labels", nargs=2, default=["Before", "After"], metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()
    if len(arguments.runs) > 2 or len(arguments.config) > len(arguments.runs):
        parser.error("one or two runs, and at most one --config for each")
    configs = arguments.config + [None] * (len(arguments.runs) - len(arguments.config))
    try:
        results = [study(run, config) for run, config in zip(arguments.runs, configs)]
    except (PowerError, OSError, UnicodeDecodeError) as error:
        print(f"power groups: FAIL: {error}")
        return 1
    if len(results) == 1:
        report_one(results[0])
    else:
        report_two(results[0], results[1], arguments.labels)
    print(f"power groups: PASS ({len(results)} run{'s' if len(results) > 1 else ''})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
