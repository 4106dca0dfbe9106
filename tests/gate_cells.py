#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_cells.py
# One simulation model of each standard cell
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

DEFINITION  = re.compile(r"^[ \t]*(module|macromodule|primitive)\s+([A-Za-z_][\w$]*)", re.M)
ENDINGS     = {"module": "endmodule", "macromodule": "endmodule", "primitive": "endprimitive"}
INSTANCE    = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?"
                         r"\\?[A-Za-z_][\w$]*\s*(?:\[[^\]]*\]\s*)?\(", re.M)
CELL        = re.compile(r"^\s*(sky130_(?:fd|ef)_sc_hd__[\w$]+)\s+[\\\w]", re.M)
KIT_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]

# Words that may open a statement of the form WORD NAME ( ... )
KEYWORDS = {
    "always", "and", "assign", "begin", "buf", "bufif0", "bufif1", "case", "casex", "casez", "cmos", "deassign",
    "default", "defparam", "disable", "else", "end", "endcase", "endfunction", "endmodule", "endprimitive",
    "endspecify", "endtable", "endtask", "event", "for", "force", "forever", "fork", "function", "if", "initial",
    "inout", "input", "integer", "join", "macromodule", "module", "nand", "nmos", "nor", "not", "notif0", "notif1",
    "or", "output", "parameter", "pmos", "posedge", "negedge", "primitive", "pulldown", "pullup", "rcmos", "real",
    "reg", "release", "repeat", "rnmos", "rpmos", "rtran", "rtranif0", "rtranif1", "specify", "supply0", "supply1",
    "table", "task", "time", "tran", "tranif0", "tranif1", "tri", "tri0", "tri1", "wait", "wand", "while", "wire",
    "wor", "xnor", "xor", "localparam", "genvar", "generate", "endgenerate", "signed",
}


class CellError(Exception):
    pass


# ---- Definitions ------------------------------------------------------------

def definitions(text, source):
    """Every module and primitive of a text, in order, as (name, body)."""
    found = []
    for match in DEFINITION.finditer(text):
        ending = re.compile(r"\b%s\b" % ENDINGS[match.group(1)]).search(text, match.end())
        if not ending:
            raise CellError("%s: %s %s has no %s" % (source, match.group(1), match.group(2),
                                                     ENDINGS[match.group(1)]))
        found.append((match.group(2), text[match.start():ending.end()]))
    return found


def unique(found, source):
    names = {}
    for name, body in found:
        names.setdefault(name, []).append(body)
    twice = sorted(name for name, bodies in names.items() if len(bodies) > 1)
    if twice:
        raise CellError("%s: %d module(s) defined more than once: %s" % (source, len(twice), " ".join(twice)))
    return {name: bodies[0] for name, bodies in names.items()}


def instances(body):
    header_end = body.find(";")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body[header_end + 1:], flags=re.S)
    return {name for name in INSTANCE.findall(text) if name not in KEYWORDS}


# ---- Sources ----------------------------------------------------------------

def run_tool(command):
    try:
        return subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise CellError("cannot run %s: %s" % (command[0], error))


def liberty_models(liberty, work):
    models = os.path.join(work, "liberty_cells.v")
    result = run_tool(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (
        liberty, models)])
    if result.returncode != 0 or not os.path.isfile(models):
        raise CellError("no models from %s: %s" % (liberty, (result.stderr or result.stdout).strip()[-500:]))
    with open(models) as handle:
        return handle.read()


# The kit's files hold each cell four times, under USE_POWER_PINS and
# FUNCTIONAL, so they are read through the preprocessor with the same
# defines as the runs.
def kit_models(kit_files):
    result = run_tool(["verilator", "-E", "-P"] + KIT_DEFINES + kit_files)
    if result.returncode != 0:
        raise CellError("kit models do not preprocess: %s" % result.stderr.strip()[-500:])
    return result.stdout


def netlist_cells(path):
    with open(path) as handle:
        return set(CELL.findall(handle.read()))


# ---- Selection --------------------------------------------------------------

def select(liberty, kit):
    chosen = dict(liberty)
    wanted = [name for name, body in kit.items() if name not in liberty and not body.lstrip().startswith("primitive")]
    kit_cells = list(wanted)
    while wanted:
        name = wanted.pop()
        if name in chosen:
            continue
        chosen[name] = kit[name]
        wanted.extend(needed for needed in instances(kit[name]) if needed not in chosen and needed in kit)
    return chosen, sorted(kit_cells)


def check(text, source, required):
    found = unique(definitions(text, source), source)
    missing = set(required) - set(found)
    for name, body in found.items():
        missing.update(needed for needed in instances(body) if needed not in found)
    if missing:
        raise CellError("%s: %d needed module(s) missing: %s" % (source, len(missing), " ".join(sorted(missing))))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write one model of each standard cell for gate-level runs.")
    parser.add_argument("--liberty", required=True, help="Liberty file whose functions model the cells")
    parser.add_argument("--kit", nargs="+", required=True, help="kit Verilog models, primitives first")
    parser.add_argument("--out", required=True, help="cell model file to write")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists whose cells must all be modelled")
    args = parser.parse_args()

    try:
        for path in [args.liberty] + args.kit + args.netlist:
            if not os.path.isfile(path):
                raise CellError("missing %s" % path)
        work = os.path.dirname(os.path.abspath(args.out))
        os.makedirs(work, exist_ok=True)

        liberty = unique(definitions(liberty_models(args.liberty, work), args.liberty), args.liberty)
        kit = unique(definitions(kit_models(args.kit), "the kit models"), "the kit models")
        chosen, kit_cells = select(liberty, kit)

        lines = ["// Cell models: %s and, for the cells it leaves out, %s" % (args.liberty, " ".join(args.kit)),
                 "`timescale 1ns / 1ps", ""]
        lines += [chosen[name] + "\n" for name in chosen]
        text = "\n".join(lines)

        required = set()
        for netlist in args.netlist:
            required |= netlist_cells(netlist)
        found = check(text, args.out, required)
    except CellError as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        print("GATE CELLS FAIL: %s" % error)
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print("gate cells: %d from Liberty, %d from the kit with %d primitive(s) or module(s) they use: %s" % (
        len(liberty), len(kit_cells), len(found) - len(liberty) - len(kit_cells), " ".join(kit_cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
