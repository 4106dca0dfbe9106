#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# acquisition_power.py
# Power over the tagged frames of the workload
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

LABEL = "ACQUISITION POWER"
BENCH_DUT = "dut"
MONITOR = "tests/power/tag_window.sv"
MACRO_MODELS = "tests/power/sram_hold_models.v"
POWER_SCRIPT = "flow/acquisition_power.tcl"
KIT_CELLS = ["sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
             "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
MIN_ANNOTATED = 0.95
MAX_UNEXTRACTED = 0.10
POWER_SECONDS = 900

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
TAG_LINE = re.compile(r"^TAG WINDOW (rise|fall|stop) (\d+) (\d+)$", re.M)


class PowerError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"missing {path}")
    return path


# ---- Configuration ----------------------------------------------------------
def read_toml(path, seen):
    if path in seen:
        raise PowerError(f"{path} includes itself")
    seen.add(path)
    try:
        config = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    macro_mw = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        macro_mw.update(read_toml(Path(include), seen)[1])
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return config, macro_mw


def read_config(path, period):
    config, macro_mw = read_toml(Path(path), set())
    if not macro_mw:
        raise PowerError(f"{path}: no power.macro_mw")
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if not modes or "EVP_CORE_PERIOD" not in modes[0].get("vars", {}):
        raise PowerError(f"{path}: no func mode with EVP_CORE_PERIOD")
    config_period = float(modes[0]["vars"]["EVP_CORE_PERIOD"])
    if abs(config_period - period) > 1e-6:
        raise PowerError(f"period {period} ns is not the grade's {config_period} ns of {path}")
    workload = config.get("power", {}).get("workload", "test=workload")
    return macro_mw, workload


# The activity runs take macro models that hold their read data, in place of
# the bench's, whose read data passes through X at every read.
def macro_models(macros):
    text = need(MACRO_MODELS).read_text()
    missing = [macro for macro in macros if not re.search(rf"^module {macro}\b", text, re.M)]
    if missing:
        raise PowerError(f"{MACRO_MODELS} has no model of {', '.join(missing)}")
    return [Path(MACRO_MODELS)]


def bench_plusargs(workload, period):
    plusargs = ["+" + word.lstrip("+") for word in workload.split()]
    given = [word for word in plusargs if word.startswith("+period_ns=")]
    if given and abs(float(given[0].split("=", 1)[1]) - period) > 1e-6:
        raise PowerError(f"the workload '{workload}' runs core_clk at another period than {period} ns")
    if not given:
        plusargs.append(f"+period_ns={period}")
    return plusargs


def read_bench(path):
    try:
        bench = json.loads(need(path).read_text()).get("bench", {})
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}")
    if not bench.get("top") or not bench.get("files"):
        raise PowerError(f"{path}: no bench top and files")
    return bench["top"], [need(file) for file in bench["files"]]


# ---- Simulation -------------------------------------------------------------
class Simulation:
    def __init__(self, command, out, sources, libraries, tops, scope, plusargs):
        self.command = shlex.split(command)
        self.out = out
        self.tops = ",".join(tops)
        self.scope = scope
        self.plusargs = plusargs
        self.sources = out / "sources.txt"
        self.libraries = out / "libraries.txt"
        self.sources.write_text("".join(f"{path}\n" for path in sources))
        self.libraries.write_text("".join(f"{path}\n" for path in libraries))

    def run(self, name, from_ps, extra=()):
        saif = self.out / f"{name}.saif"
        log = self.out / f"{name}.log"
        command = self.command + [str(self.sources), str(self.libraries), self.tops, self.scope,
                                  str(from_ps), str(saif)] + self.plusargs + list(extra)
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        if status != 0 or not saif.is_file():
            raise PowerError(f"the {name} run failed (exit {status}), log in {log}")
        if "BENCH FAIL" in text:
            raise PowerError(f"the bench fails in the {name} run, log in {log}")
        return text, saif


def tag_windows(text, log):
    rises = [(int(time), int(edges)) for kind, time, edges in TAG_LINE.findall(text) if kind == "rise"]
    falls = [(int(time), int(edges)) for kind, time, edges in TAG_LINE.findall(text) if kind == "fall"]
    if not rises or len(rises) != len(falls):
        raise PowerError(f"{len(rises)} rises and {len(falls)} falls of the frame tag, log in {log}")
    windows = list(zip(rises, falls))
    for (rise, _), (fall, _) in windows:
        if fall <= rise:
            raise PowerError(f"the frame tag falls at {fall} ps before it rises at {rise} ps, log in {log}")
    return windows


def read_saif(path, scope):
    duration = None
    nets = {}
    stack = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = int(line[10:-1])
            elif line.startswith("(INSTANCE "):
                stack.append(re.sub(r"\\(.)", r"\1", line[10:]))
            elif line == "(NET":
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets and stack == scope:
                match = NET_LINE.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[name] = (int(match.group(5)), int(match.group(3)))
    if duration is None or not nets:
        raise PowerError(f"{path}: no duration or no nets under {'.'.join(scope)}")
    return duration, nets


def write_activity(path, duration, nets):
    with open(path, "w") as handle:
        handle.write(f"{duration / 1000.0:.3f}\n")
        for name, (toggles, high) in sorted(nets.items()):
            handle.write(f"{name}\t{toggles}\t{high / 1000.0:.3f}\n")


# ---- Power ------------------------------------------------------------------
def report_power(command, out, name, libs, netlist, spef, activity, period, macros):
    report = out / f"power_{name}.json"
    log = out / f"power_{name}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(lib) for lib in libs), POWER_NETLIST=str(netlist),
                       POWER_SPEF=str(spef), POWER_ACTIVITY=str(activity), POWER_REPORT=str(report),
                       POWER_MACROS=" ".join(macros), EVP_CORE_PERIOD=str(period),
                       EVP_CROSSING_BOUND=str(period))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command) + [POWER_SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=POWER_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"the power run of {name} took over {POWER_SECONDS} s, log in {log}")
    text = log.read_text(errors="replace")
    if status != 0 or "POWER written" not in text:
        raise PowerError(f"the power run of {name} failed (exit {status}), log in {log}")

    annotated = re.search(r"^ACTIVITY nets (\d+) of (\d+)", text, re.M)
    unextracted = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    counts = dict((macro, int(count)) for macro, count in re.findall(r"^MACRO (\S+) (\d+)$", text, re.M))
    if not annotated or not unextracted or set(counts) != set(macros):
        raise PowerError(f"the power log of {name} lacks the annotation or macro lines, log in {log}")
    found, nets = int(annotated.group(1)), int(annotated.group(2))
    if found < MIN_ANNOTATED * nets:
        raise PowerError(f"only {found} of {nets} nets have an activity in {name}, log in {log}")
    if int(unextracted.group(1)) > MAX_UNEXTRACTED * nets:
        raise PowerError(f"{unextracted.group(1)} drivers of {nets} nets have no parasitics from {spef}, log in {log}")
    missing = [macro for macro, count in counts.items() if count == 0]
    if missing:
        raise PowerError(f"the netlist has no instance of {', '.join(missing)}")

    try:
        groups = json.loads(report.read_text())
        total_w = float(groups["Total"]["total"])
        group_w = {group: float(values["total"]) for group, values in groups.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{report} does not parse: {error}")
    return total_w, group_w, counts, found, nets


# ---- Sign-off figure --------------------------------------------------------
def signoff_power(path, period):
    try:
        figures = json.loads(need(path).read_text())["figures"]
        power_mw = float(figures["power_mw"])
        signed_period = float(figures["period_core_clk_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{path} does not parse: {error}")
    if abs(signed_period - period) > 1e-3 * period:
        raise PowerError(f"{path} is signed off at {signed_period} ns, not at {period} ns")
    return power_mw


def main():
    parser = argparse.ArgumentParser(description="Power of the acquisition alone: the tagged frames of the workload.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True, help="parasitics of that layout at tt_025C_1v80")
    parser.add_argument("--period", required=True, type=float, help="core_clk period of the grade in ns")
    parser.add_argument("--config", required=True, help="sign-off configuration of the grade")
    parser.add_argument("--design", required=True, help="design file with the bench section")
    parser.add_argument("--libs", required=True, nargs="+", help="typical Liberty of the cells, then the macros")
    parser.add_argument("--signoff-report", required=True, help="report.json of the grade's sign-off run")
    parser.add_argument("--tolerance", type=float, default=3.0, help="whole run against sign-off, percent")
    parser.add_argument("--simulate", required=True, help="command of the activity simulation")
    parser.add_argument("--layout-run", required=True, help="command that runs a layout script")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()
    megahertz = f"{1000.0 / args.period:.1f} MHz"

    try:
        # ---- Inputs ---------------------------------------------------------
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise PowerError("PDK_ROOT is not set")
        netlist, spef = need(args.netlist), need(args.spef)
        libs = [need(lib) for lib in args.libs]
        cells = [need(Path(pdk) / cell) for cell in KIT_CELLS]
        macro_mw, workload = read_config(args.config, args.period)
        models = macro_models(sorted(macro_mw))
        top, bench_files = read_bench(args.design)
        plusargs = bench_plusargs(workload, args.period)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        simulation = Simulation(args.simulate, out, [netlist] + models + bench_files + [need(MONITOR)], cells,
                                [top, Path(MONITOR).stem], f"{top}.{BENCH_DUT}", plusargs)
        scope = [top, BENCH_DUT]

        # ---- Whole run ------------------------------------------------------
        text, whole_saif = simulation.run("whole", 0)
        if not re.search(r"^BENCH PASS$", text, re.M):
            raise PowerError(f"the workload does not pass on {netlist}, log in {out / 'whole.log'}")
        windows = tag_windows(text, out / "whole.log")
        whole_duration, whole_nets = read_saif(whole_saif, scope)
        write_activity(out / "whole.tsv", whole_duration, whole_nets)

        # ---- Tagged windows -------------------------------------------------
        # Each window opens a quarter period before the edge at which the
        # first tagged slot enters the pixel input registers and closes a
        # quarter period before the edge at which the tag falls, so it holds
        # whole cycles and no edge on its bounds.
        quarter = round(args.period * 1000.0 / 4.0)
        window_duration = 0
        window_nets = {}
        cycles = 0
        for index, ((rise, rise_edges), (fall, fall_edges)) in enumerate(windows):
            start, stop = rise - quarter, fall - quarter
            name = f"window{index}"
            text, saif = simulation.run(name, start, [f"+tag_stop_ps={stop}"])
            rises = [int(time) for kind, time, _ in TAG_LINE.findall(text) if kind == "rise"]
            stops = [int(time) for kind, time, _ in TAG_LINE.findall(text) if kind == "stop"]
            if len(rises) != index + 1 or rises[index] != rise or stops != [stop]:
                raise PowerError(f"the {name} run does not repeat the whole run's tag or did not stop at {stop} ps, "
                                 f"log in {out / (name + '.log')}")
            duration, nets = read_saif(saif, scope)
            if abs(duration - (stop - start)) > 1:
                raise PowerError(f"{saif} lasts {duration} ps, not the window's {stop - start} ps")
            window_duration += duration
            for net, (toggles, high) in nets.items():
                summed = window_nets.get(net, (0, 0))
                window_nets[net] = (summed[0] + toggles, summed[1] + high)
            cycles += fall_edges - rise_edges
            print(f"tagged window {index}: {start} to {stop} ps, {fall_edges - rise_edges} cycles")
        write_activity(out / "window.tsv", window_duration, window_nets)

        # ---- Power ----------------------------------------------------------
        macros = sorted(macro_mw)
        results = {}
        for name in ["whole", "window"]:
            total_w, group_w, counts, found, nets = report_power(
                args.layout_run, out, name, libs, netlist, spef, out / f"{name}.tsv", args.period, macros)
            added_mw = sum(macro_mw[macro] * counts[macro] for macro in macros)
            results[name] = {"liberty_mw": 1000.0 * total_w, "macro_figures_mw": added_mw,
                             "power_mw": 1000.0 * total_w + added_mw,
                             "groups_mw": {group: 1000.0 * value for group, value in group_w.items()},
                             "macros": counts, "nets_annotated": found, "nets": nets}
        results["window"]["cycles"] = cycles
        results["window"]["duration_ns"] = window_duration / 1000.0
        results["whole"]["duration_ns"] = whole_duration / 1000.0
        results["period_ns"] = args.period
        results["netlist"] = str(netlist)
        results["spef"] = str(spef)
        (out / "results.json").write_text(json.dumps(results, indent=2) + "\n")

        # ---- Summary --------------------------------------------------------
        rows = [(group, results["whole"]["groups_mw"].get(group, 0.0), results["window"]["groups_mw"].get(group, 0.0))
                for group in ["Sequential", "Combinational", "Clock", "Macro", "Pad"]]
        rows.append(("Macro figures", results["whole"]["macro_figures_mw"], results["window"]["macro_figures_mw"]))
        rows.append(("Total", results["whole"]["power_mw"], results["window"]["power_mw"]))
        lines = [f"{'Group (mW)':<16}{'Workload':>10}{'Tagged':>10}"]
        lines += [f"{group:<16}{whole:>10.2f}{window:>10.2f}" for group, whole, window in rows]
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except PowerError as error:
        print(f"{LABEL} FAIL at {megahertz}: {error}")
        return 1

    # ---- Result and check against sign-off ----------------------------------
    # The figures are printed first, so that a layout whose sign-off has not
    # ended yet still gets them, and the target then fails on the check.
    whole_mw = results["whole"]["power_mw"]
    window_mw = results["window"]["power_mw"]
    print(f"acquisition power at {megahertz}: {window_mw:.1f} mW over {cycles} cycles (workload: {whole_mw:.1f} mW)")
    try:
        signoff_mw = signoff_power(args.signoff_report, args.period)
    except PowerError as error:
        print(f"{LABEL} FAIL at {megahertz}: no workload power to check against: {error}")
        return 1
    off = 100.0 * (whole_mw - signoff_mw) / signoff_mw
    results["signoff_power_mw"] = signoff_mw
    (out / "results.json").write_text(json.dumps(results, indent=2) + "\n")
    print(f"workload against sign-off at {megahertz}: {whole_mw:.1f} mW, sign-off {signoff_mw:.1f} mW "
          f"({off:+.1f}%, limit {args.tolerance:g}%)")
    if abs(off) > args.tolerance:
        print(f"{LABEL} FAIL at {megahertz}: the workload power is {off:+.1f}% off sign-off's")
        return 1
    return 0

if __name__ == "__main__":
    sys.exit(main())
