#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chain record and testbench probes from a DEF
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# ---- Cells ------------------------------------------------------------------
SCAN_FLOP = re.compile(r"__s(e?df)\w*_\d+$")
BUFFER    = re.compile(r"__(clkbuf|buf(?!inv)|clkdlybuf4s|dlygate4sd|dlymetal6s)\w*_\d+$")
INVERTER  = re.compile(r"__(clkinv|inv|bufinv)\w*_\d+$")
CHAINS    = 16
STITCHED  = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops")

# Spare cells have no scan connection. A spare load on a chain net is
# ignored, one that passes the chain on to a scan input fails the trace, and
# so does a cell named like a spare of another master (a flop among them).
SPARE_NAME    = re.compile(r"^spare_g\d{3}_(nand2_0|nand2_1|nor2_0|nor2_1|and2|inv|mux2|tie)$")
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
SPARE_OUTPUTS = ("X", "Y", "HI", "LO")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    pins = defaultdict(dict)
    loads = defaultdict(list)
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[unescape(words[1])] = words[2]
            elif section == "NETS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                net = unescape(statement[1])
                connections = statement[2:]
                if "+" in connections:
                    connections = connections[:connections.index("+")]
                index = 0
                while index + 3 < len(connections) and connections[index] == "(":
                    inst, pin = unescape(connections[index + 1]), connections[index + 2]
                    if inst == "PIN":
                        loads[net].append(("PIN", pin))
                    else:
                        pins[inst][pin] = net
                        loads[net].append((inst, pin))
                    index += 4
                statement = []
    return masters, pins, loads


def read_stitch_log(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCHED.search(line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


class Design:
    def __init__(self, masters, pins, loads):
        self.masters = masters
        self.pins = pins
        self.loads = loads

    def next_links(self, net, inverted=False, seen=None):
        """Scan inputs and scan_out ports that a net reaches through repeaters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        links = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    links.append(("port", pin, inverted))
                continue
            master = self.masters.get(inst, "")
            if inst.startswith("spare_"):
                passed = []
                for out in SPARE_OUTPUTS:
                    if out in self.pins[inst]:
                        passed.extend(self.next_links(self.pins[inst][out], inverted, seen))
                if passed:
                    links.append(("spare", inst, inverted))
                    links.extend(passed)
            elif SCAN_FLOP.search(master) and pin == "SCD":
                links.append(("flop", inst, inverted))
            elif BUFFER.search(master) and pin == "A" and "X" in self.pins[inst]:
                links.extend(self.next_links(self.pins[inst]["X"], inverted, seen))
            elif INVERTER.search(master) and pin == "A" and "Y" in self.pins[inst]:
                links.extend(self.next_links(self.pins[inst]["Y"], not inverted, seen))
        return links


def trace(design, errors):
    chains = {}
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = next((name for name, items in design.loads.items() if ("PIN", port) in items), None)
        if net is None:
            errors.append(f"chain {chain}: {port} is not connected")
            continue
        links = []
        while True:
            following = design.next_links(net, links[-1][1] if links else False)
            last = links[-1][0] if links else port
            for kind, name, _ in following:
                if kind == "spare":
                    errors.append(f"chain {chain}: spare {name} is on the chain after {last}")
            following = [link for link in following if link[0] != "spare"]
            if len(following) != 1:
                errors.append(f"chain {chain}: {last} leads to {len(following)} scan inputs or ports")
                break
            kind, name, inverted = following[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends on {name}")
                chains[chain] = (links, inverted)
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            on_chain.add(name)
            links.append((name, inverted))
            net = design.pins[name].get("Q")
            if net is None:
                errors.append(f"chain {chain}: Q of {name} is not connected")
                break
    for inst, master in sorted(design.masters.items()):
        if inst.startswith("spare_"):
            found = SPARE_NAME.match(inst)
            if not found or SPARE_MASTERS[found.group(1)] != master:
                errors.append(f"{inst} is named like a spare but is a {master}")
    flops = {inst for inst, master in design.masters.items() if SCAN_FLOP.search(master)}
    for inst in sorted(flops - on_chain)[:10]:
        errors.append(f"scan flop {inst} is on no chain")
    if len(flops - on_chain) > 10:
        errors.append(f"{len(flops - on_chain)} scan flops in all are on no chain")
    return chains


def write_record(path, chains, clocks):
    with open(path, "w") as record:
        record.write("# chain\tposition\tclock\tinverted\tinstance\n")
        for chain, (links, out_inverted) in sorted(chains.items()):
            for position, (name, inverted) in enumerate(links):
                record.write(f"{chain}\t{position}\t{clocks[chain]}\t{int(inverted)}\t{name}\n")
            record.write(f"{chain}\t{len(links)}\t{clocks[chain]}\t{int(out_inverted)}\tscan_out[{chain}]\n")


def write_probes(path, chains):
    lengths = [len(chains[chain][0]) for chain in range(CHAINS)]
    starts = [sum(lengths[:chain]) for chain in range(CHAINS)]
    out_inverted = "".join(str(int(chains[chain][1])) for chain in reversed(range(CHAINS)))
    with open(path, "w") as probes:
        probes.write("// Generated by tests/scan/scan_chains.py from the stitched layout.\n\n")
        probes.write(f"localparam int FLOP_COUNT = {sum(lengths)};\n")
        probes.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        probes.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        probes.write(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};\n")
        probes.write(f"localparam logic [CHAINS-1:0] OUT_INVERTED = {CHAINS}'b{out_inverted};\n\n")
        probes.write("wire [FLOP_COUNT-1:0] flop_state;\n\n")
        for chain in range(CHAINS):
            probes.write(f"// chain {chain}\n")
            for position, (name, inverted) in enumerate(chains[chain][0]):
                sign = "~" if inverted else ""
                probes.write(f"assign flop_state[{starts[chain] + position}] = {sign}dut.\\{name} .Q;\n")
        probes.write("\n")


def compare_later(path, chains, errors):
    # Buffers and inverters may differ in the later layout, the flops and
    # their order may not.
    later_errors = []
    later = trace(Design(*read_def(path)), later_errors)
    for chain, (links, _) in sorted(chains.items()):
        if chain not in later:
            continue
        stitched = [name for name, _ in links]
        found = [name for name, _ in later[chain][0]]
        if found != stitched:
            first = next((index for index, (one, other) in enumerate(zip(found, stitched)) if one != other),
                         min(len(found), len(stitched)))
            later_errors.append(f"chain {chain} holds {len(found)} flops against {len(stitched)} stitched, "
                                f"first differing at position {first}")
    errors.extend(f"{path}: {error}" for error in later_errors)
    if not later_errors:
        print(f"scan chains of {path}: stitched order kept")


def main():
    parser = argparse.ArgumentParser(description="Scan chain record and testbench probes from a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="stitched layout")
    parser.add_argument("--stitch-log", required=True, help="log of the stitch step")
    parser.add_argument("--record", required=True, help="chain order, one flop a line")
    parser.add_argument("--probes", required=True, help="testbench include with the flop probes")
    parser.add_argument("--check-def", help="later layout whose chains must keep the stitched order")
    args = parser.parse_args()

    for path in (args.def_file, args.stitch_log) + ((args.check_def,) if args.check_def else ()):
        if not os.path.isfile(path):
            print(f"SCAN FAIL: missing {path}")
            return 1

    errors = []
    design = Design(*read_def(args.def_file))
    chains = trace(design, errors)
    stitched = read_stitch_log(args.stitch_log)
    if not stitched:
        errors.append(f"no chain lengths in {args.stitch_log}")
    for chain in range(CHAINS):
        if chain not in chains:
            continue
        clock, length = stitched.get(chain, ("?", -1))
        if length != len(chains[chain][0]):
            errors.append(f"chain {chain}: {len(chains[chain][0])} flops in the layout, {length} stitched")
    if args.check_def:
        compare_later(args.check_def, chains, errors)

    if errors:
        for error in errors:
            print(f"SCAN FAIL: {error}")
        return 1

    clocks = {chain: stitched[chain][0] for chain in range(CHAINS)}
    write_record(args.record, chains, clocks)
    write_probes(args.probes, chains)
    inverted = sum(inv for links, _ in chains.values() for _, inv in links)
    print(f"scan chains: {CHAINS} chains, {sum(len(links) for links, _ in chains.values())} flops, "
          f"{inverted} behind an odd number of inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
