#!/usr/bin/env python3
# ============================================================================
#  bump_sources.py                 Bump feed points for the sign-off drop
# ============================================================================

"""Print the power.sources lines of signoff/rse.toml for a layout.

The bumps stand in a checkerboard of 43.2 um, VDD and VSS alternating,
centred on the die, each on the nearest M9 strap of its net. Each bump has a 16 um pad, which feeds the
part of its own net's M9 strap that lies under it, given as points on a grid
of 1.6 by 1.8 um.
"""

import re
import sys

BUMP_PITCH = 43.2
PAD = 16.0
POINT_X = 1.6
POINT_Y = 1.8
ROWS = 8
COLUMNS = 6


def fail(message):
    print(f"bump_sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(path):
    """Upright M9 straps of VDD and VSS as (x_low, x_high), and the die."""
    straps = {"VDD": [], "VSS": []}
    die = None
    units = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            if net not in straps:
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match:
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                if x0 == x1:
                    half = int(width) / 2
                    straps[net].append((int(x0) - half, int(x0) + half))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    for name, found in straps.items():
        if not found:
            fail(f"{path} has no upright M9 strap of {name}")
        straps[name] = sorted({(low / units, high / units) for low, high in found})
    return straps, [value / units for value in die]


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        fail("usage: bump_sources.py FINAL.def [--check CONFIG.toml]")
    try:
        straps, die = read_straps(sys.argv[1])
    except OSError as error:
        fail(f"{sys.argv[1]} can't be read: {error.strerror}")
    pitch = straps["VSS"][1][0] - straps["VSS"][0][0]
    step = BUMP_PITCH
    y_first = (die[1] + die[3] - (ROWS - 1) * step) / 2
    points = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        y_centre = y_first + row * step
        for column in range(COLUMNS):
            name = "VDD" if (row + column) % 2 == 0 else "VSS"
            index = round(column * step / pitch)
            if index >= len(straps[name]):
                fail(f"bump column {column} lies beyond the last {name} strap")
            low, high = straps[name][index]
            x_count = int((high - low - POINT_X) / POINT_X) + 1
            x_first = (low + high) / 2 - (x_count - 1) * POINT_X / 2
            y_count = int((PAD - POINT_Y) / POINT_Y) + 1
            y_start = y_centre - (y_count - 1) * POINT_Y / 2
            for i in range(x_count):
                for j in range(y_count):
                    points[name].append((x_first + i * POINT_X, y_start + j * POINT_Y))
    text = ""
    for name in ("VDD", "VSS"):
        text += f"sources.{name} = [\n"
        lines = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[name]]
        for index in range(0, len(lines), 4):
            text += "  " + ", ".join(lines[index:index + 4]) + ",\n"
        text += "]\n"
    if len(sys.argv) == 2:
        print(text, end="")
        return
    try:
        config = open(sys.argv[3]).read()
    except OSError as error:
        fail(f"{sys.argv[3]} can't be read: {error.strerror}")
    if text not in config:
        fail(f"the sources in {sys.argv[3]} are not those of {sys.argv[1]}")
    print(f"bump_sources: PASS {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points match")


if __name__ == "__main__":
    main()
