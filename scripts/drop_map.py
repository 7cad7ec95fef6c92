#!/usr/bin/env python3
# ============================================================================
#  drop_map.py                     Picture of the static drop by rail
# ============================================================================

"""Draw the worst drop in each square of the die for both rails.

drop_map.py IR_DIR OUT.png [--supply 0.63] [--limit 3] [--pixel 1.0]

IR_DIR holds the sign-off command's VDD.voltage.csv and VSS.voltage.csv. The
two rails stand side by side, VDD on the left. Colours run from dark blue at
no drop through green and yellow to red at the limit, and white above it.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def fail(message):
    print(f"drop_map: FAIL {message}")
    sys.exit(1)


def read_drops(path, supply, ground):
    if not path.is_file():
        fail(f"missing {path}")
    xs, ys, drops = [], [], []
    with open(path) as source:
        for row in csv.DictReader(source):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"line not understood in {path}: {row}")
            xs.append(x)
            ys.append(y)
            drops.append((volts if ground else supply - volts) / supply * 100.0)
    if not drops:
        fail(f"no pins in {path}")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(value, limit):
    if value > limit:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 120, 200)), (0.55, (40, 180, 90)),
             (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    share = max(value, 0.0) / limit
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def raster(xs, ys, drops, width, height, pixel, limit):
    columns = int(width / pixel) + 1
    rows = int(height / pixel) + 1
    worst = np.full((rows, columns), -1.0)
    column = np.clip((xs / pixel).astype(int), 0, columns - 1)
    row = np.clip((ys / pixel).astype(int), 0, rows - 1)
    np.maximum.at(worst, (row, column), drops)
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    for r in range(rows):
        for c in range(columns):
            if worst[r, c] >= 0:
                image[r, c] = colour(worst[r, c], limit)
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[r].tobytes() for r in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--pixel", type=float, default=1.0)
    args = parser.parse_args()

    rails = [read_drops(args.ir_dir / "VDD.voltage.csv", args.supply, False),
             read_drops(args.ir_dir / "VSS.voltage.csv", args.supply, True)]
    width = max(float(xs.max()) for xs, _, _ in rails)
    height = max(float(ys.max()) for _, ys, _ in rails)
    pictures = [raster(xs, ys, drops, width, height, args.pixel, args.limit) for xs, ys, drops in rails]
    gap = np.full((pictures[0].shape[0], 4, 3), 128, dtype=np.uint8)
    write_png(args.out, np.concatenate([pictures[0], gap, pictures[1]], axis=1))

    for name, (xs, ys, drops) in zip(("VDD", "VSS"), rails):
        worst = int(np.argmax(drops))
        print(f"drop_map: {name} worst {drops[worst]:.2f}% at {xs[worst]:.2f} {ys[worst]:.2f} um, "
              f"median {np.median(drops):.2f}%, {int((drops > args.limit).sum())} pins over {args.limit}%")


if __name__ == "__main__":
    main()
