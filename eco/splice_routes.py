#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_routes.py
# Routes of listed nets spliced into a layout DEF
# -----------------------------------------------------------------------------
"""Replace the NETS entries of the listed nets in a layout DEF by those of a
routed DEF of the same netlist. Every other line of the layout stays as it
was, so the held wiring and fill are unchanged byte for byte."""

import argparse
import re
import sys


def net_entries(path):
    """Map each regular net's name to its entry (lines) in the NETS section."""
    entries = {}
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                entries[name] = [line]
            elif name is not None:
                entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF with the new routes")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--append", help="file of nets whose new routes join their old ones (first word a line)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as text:
        wanted = [line.strip() for line in text if line.strip()]
    escaped = {re.sub(r"(?<!\\)([\[\]])", r"\\\1", name): name for name in wanted}
    routed = net_entries(args.routed)

    # Joined nets keep their entry, and the new statements go before its end
    joined = {}
    if args.append:
        with open(args.append) as text:
            for line in text:
                if line.strip():
                    name = re.sub(r"(?<!\\)([\[\]])", r"\\\1", line.split()[0])
                    lines = routed.get(name, [])
                    start = next((i for i, row in enumerate(lines) if "+ ROUTED" in row), None)
                    if start is None:
                        sys.exit(f"SPLICE FAIL: joined net {name} has no new route")
                    body = "".join(lines[start:]).rstrip().rstrip(";").rstrip()
                    body = re.sub(r"^(\s*)\+ ROUTED", r"\1NEW", body) + "\n"
                    joined[name] = body

    missing = [name for name in escaped if name not in routed]
    if missing:
        sys.exit(f"SPLICE FAIL: {len(missing)} nets not in {args.routed}, first {missing[0]}")
    unrouted = [name for name in escaped if not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        sys.exit(f"SPLICE FAIL: {len(unrouted)} nets have no route, first {unrouted[0]}")

    replaced = set()
    pending = None
    inside = False
    skipping = False
    with open(args.layout) as text, open(args.out, "w") as out:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.startswith("    - ") and line.split()[1] in joined:
                pending = joined[line.split()[1]]
                replaced.add(line.split()[1])
            if inside and line.startswith("    - ") and line.split()[1] in escaped:
                name = line.split()[1]
                out.writelines(routed[name])
                replaced.add(name)
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if pending and line.rstrip().endswith(";"):
                out.write(line.rstrip().rstrip(";").rstrip() + "\n" + pending.rstrip() + " ;\n")
                pending = None
                continue
            out.write(line)

    left = (set(escaped) | set(joined)) - replaced
    if left:
        sys.exit(f"SPLICE FAIL: {len(left)} nets not in {args.layout}, first {sorted(left)[0]}")
    print(f"spliced {len(replaced) - len(joined)} nets and joined {len(joined)} from {args.routed}")


if __name__ == "__main__":
    main()
