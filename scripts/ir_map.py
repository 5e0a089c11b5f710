#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = (("VDD", True), ("VSS", False))
# Colour ramp from no drop to the worst drop of the two rails
RAMP_AT = [0.0, 0.25, 0.5, 0.75, 1.0]
RAMP = [(48, 18, 59), (40, 120, 230), (30, 210, 160), (240, 200, 40), (200, 30, 20)]
EMPTY = (225, 225, 225)
GAP = 6


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


def read_voltages(path, supply, is_power):
    if not path.is_file():
        fail(f"no file {path}")
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header[-3:]] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for row in rows:
            try:
                x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line {row}")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            drops.append(1000.0 * (supply - volts if is_power else volts))
    if not drops:
        fail(f"{path}: no voltages")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_sources(path):
    if not path.is_file():
        fail(f"no file {path}")
    sources = {"VDD": [], "VSS": []}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["net", "x_um", "y_um", "pad_um", "source_layer", "source_x_um", "source_y_um"]:
            fail(f"{path}: unexpected bump table header {header}")
        for row in rows:
            if not row:
                continue
            try:
                if len(row) != 7 or row[0] not in sources:
                    raise ValueError
                sources[row[0]].append((float(row[5]), float(row[6])))
            except ValueError:
                fail(f"{path}: unparsed bump line {row}")
    if not sources["VDD"] or not sources["VSS"]:
        fail(f"{path}: no feed points for both rails")
    return sources


def colours(values):
    fraction = np.clip(values, 0.0, 1.0)
    out = np.empty(values.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        out[..., channel] = np.interp(fraction, RAMP_AT, [colour[channel] for colour in RAMP])
    return out


def panel(xs, ys, drops, width, height, scale, top):
    columns, rows = int(np.ceil(width)), int(np.ceil(height))
    worst = np.full((rows, columns), -1.0)
    column = np.clip(xs.astype(int), 0, columns - 1)
    row = np.clip((height - ys).astype(int), 0, rows - 1)
    np.maximum.at(worst, (row, column), drops)
    image = colours(worst / top)
    image[worst < 0] = EMPTY
    return np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)


def mark(image, x, y, height, scale, colour, size):
    column, row = int(x * scale), int((height - y) * scale)
    top, bottom = max(row - size, 0), min(row + size + 1, image.shape[0])
    left, right = max(column - size, 0), min(column + size + 1, image.shape[1])
    image[top:bottom, left:right] = colour


def ring(image, x, y, height, scale, radius):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(rows - (height - y) * scale, columns - x * scale)
    image[(distance > radius - 1.5) & (distance < radius + 1.5)] = (255, 255, 255)


def write_png(path, image):
    height, width, _ = image.shape
    # Each row is stored as its difference from the row above (filter Up),
    # which the repeated rows of the map reduce to zeros.
    above = np.vstack([np.zeros((1, width * 3), dtype=np.uint8), image.reshape(height, -1)[:-1]])
    rows = (image.reshape(height, -1).astype(np.int16) - above).astype(np.uint8)
    raw = np.hstack([np.full((height, 1), 2, dtype=np.uint8), rows]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Drop map of one IR load, VDD above VSS.")
    parser.add_argument("folder", type=Path, help="output folder of one load of scripts/ir_loads.tcl")
    parser.add_argument("--bumps", type=Path, required=True, help="bump table of the floorplan")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage of the analysis, V")
    parser.add_argument("--die", type=float, nargs=2, default=(317.412, 183.6), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=int, default=2, help="pixels per micron")
    parser.add_argument("--image", type=Path, help="PNG to write")
    args = parser.parse_args()

    width, height = args.die
    load = args.folder.name
    rails = {}
    for net, is_power in RAILS:
        rails[net] = read_voltages(args.folder / f"{net}.voltages.csv", args.supply, is_power)
    sources = read_sources(args.bumps)
    top = max(float(drops.max()) for _, _, _, drops in rails.values())
    if top <= 0.0:
        fail("no drop on either rail")

    panels = []
    for net, _ in RAILS:
        names, xs, ys, drops = rails[net]
        worst = int(np.argmax(drops))
        feeds = np.array(sources[net])
        nearest = float(np.min(np.hypot(feeds[:, 0] - xs[worst], feeds[:, 1] - ys[worst])))
        print(f"FIGURE ir_map_{load}_{net.lower()}_worst_mv {drops[worst]:.2f}")
        print(f"FIGURE ir_map_{load}_{net.lower()}_worst_at {xs[worst]:.1f} {ys[worst]:.1f} {names[worst]}")
        print(f"FIGURE ir_map_{load}_{net.lower()}_worst_feed_distance_um {nearest:.1f}")
        print(f"FIGURE ir_map_{load}_{net.lower()}_mean_mv {float(drops.mean()):.2f}")
        image = panel(xs, ys, drops, width, height, args.scale, top)
        for x, y in sources[net]:
            mark(image, x, y, height, args.scale, (0, 0, 0), 1)
        ring(image, xs[worst], ys[worst], height, args.scale, 6 * args.scale)
        panels.append(image)

    if args.image:
        gap = np.full((GAP, panels[0].shape[1], 3), 255, dtype=np.uint8)
        bar = colours(np.tile(np.linspace(0.0, 1.0, panels[0].shape[1]), (4 * args.scale, 1)))
        write_png(args.image, np.vstack([panels[0], gap, panels[1], gap, bar]))
        print(f"ir_map: {args.image} written, scale 0 to {top:.2f} mV")


if __name__ == "__main__":
    main()
