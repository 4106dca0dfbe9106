#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prune_routes.py
# Branches to lost pins cut from routed nets
# -----------------------------------------------------------------------------
"""For each net that loses or gains pins in a metal ECO, keep its wiring but
for the branch to each lost pin, and give the point where the branch to a new
pin should join it.

A lost pin's access vias (li1 to met1) go, then every met1 wire, patch or
access via that no longer reaches a kept pin or a higher layer, so that the
upper layers stay as they are. The join point is where the cut branch met
the rest of the net, or for a net that lost nothing, the point of its met1 or
met2 wiring nearest the new pin.

Writes the pruned DEF and a file of join points (net, inst, pin, layer, box
in DEF units)."""

import argparse
import re
import sys
from collections import defaultdict

WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
        "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
LOWER = {"li1", "met1"}
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


class Element:
    """One statement of a net's routing: a wire, a via or a patch."""

    def __init__(self, text):
        self.text = text
        body = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", text).rstrip().rstrip(";").strip()
        words = TOKEN.findall(body)
        self.layer = words[0][6]
        points = []
        self.via = None
        self.rect = None
        last = (None, None)
        for x, y, rx1, ry1, rx2, ry2, word in words[1:]:
            if x:
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                last = (px, py)
                points.append(last)
            elif rx1:
                self.rect = tuple(int(v) for v in (rx1, ry1, rx2, ry2))
            elif word and word not in ("TAPER",) and not word.startswith("TAPERRULE"):
                self.via = word
        self.points = points
        self.boxes = self._boxes()

    def _boxes(self):
        """(layer, x1, y1, x2, y2) shapes, widened to the layer's width."""
        if self.via:
            match = re.match(r"(L1M1|M1M2|M2M3|M3M4|M4M5)", self.via)
            if not match:
                raise ValueError(f"unknown via {self.via}")
            x, y = self.points[0]
            result = []
            for layer in VIAS[match.group(1)]:
                half = WIDTH[layer] // 2 + 60
                result.append((layer, x - half, y - half, x + half, y + half))
            return result
        if self.rect:
            x, y = self.points[0]
            x1, y1, x2, y2 = self.rect
            return [(self.layer, x + x1, y + y1, x + x2, y + y2)]
        half = WIDTH[self.layer] // 2
        result = []
        for (x1, y1), (x2, y2) in zip(self.points, self.points[1:]):
            result.append((self.layer, min(x1, x2) - half, min(y1, y2) - half,
                           max(x1, x2) + half, max(y1, y2) + half))
        if len(self.points) == 1:
            x, y = self.points[0]
            result.append((self.layer, x - half, y - half, x + half, y + half))
        return result

    def layers(self):
        return {box[0] for box in self.boxes}

    def is_lower(self):
        return self.layers() <= LOWER


def touches(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first.boxes for b in second.boxes)


def inside(element, box):
    x1, y1, x2, y2 = box
    return any(layer == "li1" and b_x1 < x2 and x1 < b_x2 and b_y1 < y2 and y1 < b_y2
               for layer, b_x1, b_y1, b_x2, b_y2 in element.boxes)


def read_entries(path, names):
    """Lines of the NETS entries of the named nets."""
    entries = {}
    inside_nets = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside_nets = True
            elif line.startswith("END NETS"):
                break
            if not inside_nets:
                continue
            if line.startswith("    - "):
                name = line.split()[1] if line.split()[1] in names else None
                if name:
                    entries[name] = [line]
            elif name:
                entries[name].append(line)
            if name and line.rstrip().endswith(";"):
                name = None
    return entries


def split_entry(lines):
    """Header lines (connections) and one text per routing statement."""
    header = []
    statements = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
            statements.append(line)
        elif statements and not stripped.startswith("+"):
            statements[-1] += line
        else:
            header.append(line)
    return header, statements


def prune(name, lines, lost, kept, gained):
    header, statements = split_entry(lines)
    elements = [Element(text) for text in statements]
    removed = set()

    for index, element in enumerate(elements):
        if element.via and element.via.startswith("L1M1") and any(inside(element, box) for box in lost):
            removed.add(index)
    cut = set(removed)

    terminals = {index for index, element in enumerate(elements)
                 if element.via and element.via.startswith("L1M1") and any(inside(element, box) for box in kept)}
    neighbours = defaultdict(set)
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if touches(elements[first], elements[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    changed = True
    while changed:
        changed = False
        for index, element in enumerate(elements):
            if index in removed or index in terminals or not element.is_lower():
                continue
            alive = [other for other in neighbours[index] if other not in removed]
            if len(alive) <= 1 and any(other in removed for other in neighbours[index]):
                removed.add(index)
                cut.add(index)
                changed = True

    # Join point: a kept element that touched a removed one, else the wiring
    # nearest the new pin
    joins = []
    for new_inst, new_pin, box in gained:
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        candidates = []
        for index, element in enumerate(elements):
            if index in removed:
                continue
            for layer, x1, y1, x2, y2 in element.boxes:
                if layer not in ("met1", "met2"):
                    continue
                x = min(max(centre[0], x1 + 70), x2 - 70)
                y = min(max(centre[1], y1 + 70), y2 - 70)
                distance = abs(x - centre[0]) + abs(y - centre[1])
                touched_cut = any(other in cut for other in neighbours[index])
                candidates.append((0 if touched_cut else 1, distance, layer, x, y))
        if not candidates:
            sys.exit(f"PRUNE FAIL: {name} keeps no met1 or met2 wiring to join")
        _, _, layer, x, y = min(candidates)
        joins.append(f"{name} {new_inst} {new_pin} {layer} {x - 70} {y - 70} {x + 70} {y + 70}")

    kept_statements = [text for index, text in enumerate(statements) if index not in removed]
    if not kept_statements:
        sys.exit(f"PRUNE FAIL: {name} keeps no wiring")
    kept_statements[0] = re.sub(r"^(\s*)NEW", r"\1+ ROUTED", kept_statements[0])
    body = "".join(kept_statements).rstrip().rstrip(";").rstrip() + " ;\n"
    for index in sorted(removed):
        layers = ",".join(sorted(elements[index].layers()))
        print(f"prune {name}: removed {statements[index].strip().rstrip(';').strip()} ({layers})")
    return header, body, joins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--changes", required=True, help="pin changes written by the fix")
    parser.add_argument("--out", required=True)
    parser.add_argument("--joins", required=True)
    args = parser.parse_args()

    lost = defaultdict(list)
    kept = defaultdict(list)
    gained = defaultdict(list)
    with open(args.changes) as text:
        for line in text:
            if not line.strip():
                continue
            kind, net, inst, pin, *box = line.split()
            box = tuple(int(value) for value in box)
            if kind == "lost":
                lost[net].append(box)
            elif kind == "kept":
                kept[net].append(box)
            else:
                gained[net].append((inst, pin, box))

    names = set(lost) | set(gained)
    if any(not kept[name] for name in names):
        sys.exit("PRUNE FAIL: a net keeps no pin")
    entries = read_entries(args.layout, names)
    missing = names - set(entries)
    if missing:
        sys.exit(f"PRUNE FAIL: nets not in {args.layout}: {sorted(missing)}")

    replaced = {}
    all_joins = []
    for name in sorted(names):
        header, body, joins = prune(name, entries[name], lost[name], kept[name], gained[name])
        replaced[name] = header[:-1] + [header[-1]] + [body] if header else [body]
        all_joins += joins

    inside_nets = False
    skipping = False
    with open(args.layout) as text, open(args.out, "w") as out:
        for line in text:
            if line.startswith("NETS "):
                inside_nets = True
            elif line.startswith("END NETS"):
                inside_nets = False
            if inside_nets and line.startswith("    - ") and line.split()[1] in replaced:
                out.writelines(replaced[line.split()[1]])
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    with open(args.joins, "w") as out:
        out.write("\n".join(all_joins) + "\n")
    print(f"pruned {len(replaced)} nets, {len(all_joins)} joins")


if __name__ == "__main__":
    main()
