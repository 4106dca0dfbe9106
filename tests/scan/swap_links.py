#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_links.py
# Netlist copy with two neighbouring chain flops swapped
# -----------------------------------------------------------------------------
import argparse
import re
import sys


def read_chain(path, chain):
    flops = []
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and not fields[4].startswith("scan_out["):
                flops.append(fields[4])
    return flops


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with two neighbouring chain flops swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_chain(args.record, args.chain)
    first = args.position
    if first + 2 >= len(flops):
        print(f"position {first} is too close to the end of chain {args.chain}")
        return 1
    text = open(args.netlist).read()

    # Rotating the scan inputs of flops i, i+1 and i+2 turns i-1, i, i+1, i+2
    # into i-1, i+1, i, i+2, so the length stays and only the order changes.
    spans = []
    for name in flops[first:first + 3]:
        instance = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
        if instance is None:
            print(f"{name} is not in {args.netlist}")
            return 1
        pin = re.search(r"\.SCD\(([^()]*)\)", instance.group(1))
        spans.append((instance.start(1) + pin.start(1), instance.start(1) + pin.end(1), pin.group(1)))
    nets = [span[2] for span in spans]
    rotated = [nets[2], nets[0], nets[1]]
    for (start, end, _), net in sorted(zip(spans, rotated), reverse=True):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"chain {args.chain}: {flops[first + 1]} now ahead of {flops[first]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
