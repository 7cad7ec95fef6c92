#!/usr/bin/env python3
# ============================================================================
#  pin_edges.py                    Port groups by edge from a LEF abstract
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    print(f"pin_edges: FAIL {message}")
    sys.exit(1)


def read_abstract(path, design):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    size = None
    pins = {}
    pin = None
    in_macro = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", design]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": "", "rects": []}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if size is None:
        fail(f"no MACRO {design} with a SIZE in {path}")
    if not pins:
        fail(f"no PIN in MACRO {design} of {path}")
    return size, pins


def edge_of(rect, width, height):
    layer, x1, y1, x2, y2 = rect
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (width, height), pins = read_abstract(args.lef, args.design)

    # Group by port name without its bit index
    groups = defaultdict(list)
    supplies = []
    stray = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["rects"]:
            stray.append(name)
            continue
        edge, position = edge_of(pin["rects"][0], width, height)
        if edge is None:
            stray.append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, base)].append((position, pin["rects"][0][0], pin["direction"]))

    if stray:
        fail(f"{len(stray)} pins lie on no edge of the outline, first {stray[0]}")

    # Report
    rows = []
    for (edge, base), members in groups.items():
        positions = [member[0] for member in members]
        layers = ",".join(sorted({member[1] for member in members}))
        rows.append((EDGE_ORDER.index(edge), min(positions), edge, base, members[0][2],
                     len(members), min(positions), max(positions), layers))
    rows.sort()

    with open(args.out, "w") as out:
        out.write(f"design     {args.design}\n")
        out.write(f"abstract   {args.lef}\n")
        out.write(f"outline    {width:.3f} x {height:.3f} um\n")
        out.write(f"pins       {sum(row[5] for row in rows)} signal, {len(supplies)} supply\n\n")
        out.write(f"{'edge':<6} {'port':<14} {'dir':<7} {'bits':>5} {'from um':>9} {'to um':>9}  layers\n")
        for row in rows:
            out.write(f"{row[2]:<6} {row[3]:<14} {row[4]:<7} {row[5]:>5} {row[6]:>9.3f} {row[7]:>9.3f}  {row[8]}\n")
        out.write("\n")
        for pin in supplies:
            layers = ",".join(sorted({rect[0] for rect in pin["rects"]}))
            out.write(f"supply {pin['name']:<6} {pin['use']:<7} {len(pin['rects'])} shapes on {layers}\n")

    print(f"pin_edges: {len(rows)} port groups of {args.design} written to {args.out}")


if __name__ == "__main__":
    main()
