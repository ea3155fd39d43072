#!/usr/bin/env python3
"""Untouched nets whose M1 or M2 wiring, or whose vias between them, lie over a new cell. New cells
sit on rows that held fill, where other nets' wires may pass, and the router cannot reach the new
pins or clear the cells' own M2 shapes without opening those nets."""
import argparse
import re
import sys
from pathlib import Path

LAYERS = {"M1", "M2"}
VIAS_ON_LAYERS = {"VIA12", "VIA23"}
VIA_REACH = 30        # half-size of a via's M1 and M2 enclosures, in database units
MARGIN = 40           # one M2 track around each new cell


def fail(message):
    print(f"open_nets: FAIL: {message}")
    sys.exit(1)


def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail("no NETS section")
    return match.group(1)


# Boxes of one net's wiring on M1 and M2, from its DEF routing statements
def wiring_boxes(routing, width):
    boxes = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens.pop(0)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                if layer in LAYERS:
                    boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token == "MASK":
                index += 2
            else:
                if token in VIAS_ON_LAYERS:
                    boxes.append((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH))
                index += 1
        if layer in LAYERS:
            half = width.get(layer, 18) // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF of the placed ECO")
    parser.add_argument("boxes", help="new cells as name, x0, y0, x1, y1 in database units")
    parser.add_argument("touched", help="touched_nets.tsv of the ECO")
    parser.add_argument("out", help="nets to open, with the new cell that each lies over")
    args = parser.parse_args()

    bin_size = 2000
    bins = {}
    count = 0
    for line in Path(args.boxes).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {args.boxes}: {line!r}")
        name = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        box = (x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN, name)
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                bins.setdefault((bx, by), []).append(box)
        count += 1
    if not count:
        fail(f"no new cells in {args.boxes}")
    touched = {line.split("\t")[0] for line in Path(args.touched).read_text().splitlines()[1:]}

    opened = {}
    width = {"M1": 18, "M2": 18}
    for entry in re.split(r"\n(?=    - )", nets_section(Path(args.design).read_text())):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split(None, 2)[1]
        if name in touched or "+ ROUTED" not in entry:
            continue
        routing = entry.partition("+ ROUTED")[2].rstrip(" ;\n")
        for x0, y0, x1, y1 in wiring_boxes(routing, width):
            hit = None
            for bx in range(x0 // bin_size, x1 // bin_size + 1):
                for by in range(y0 // bin_size, y1 // bin_size + 1):
                    for cx0, cy0, cx1, cy1, cell in bins.get((bx, by), ()):
                        if x1 > cx0 and x0 < cx1 and y1 > cy0 and y0 < cy1:
                            hit = cell
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                opened[name] = hit
                break
    with open(args.out, "w") as file:
        file.write("net\tnew cell\n")
        for name in sorted(opened):
            file.write(f"{name}\t{opened[name]}\n")
    print(f"open_nets: {len(opened)} untouched nets lie over the {count} new cells on M1 or M2")


if __name__ == "__main__":
    main()
