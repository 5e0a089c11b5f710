#!/usr/bin/env python3
"""Writes the sign-off supply sources from the floorplan's bump table."""
import csv
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py BUMPS.csv OUT.toml")

points = {}
with open(sys.argv[1], newline="") as table:
    for row in csv.DictReader(table):
        try:
            net = row["net"]
            point = (row["source_layer"], float(row["source_x_um"]), float(row["source_y_um"]))
        except (KeyError, ValueError) as error:
            sys.exit(f"power_sources.py: unparsed bump line {row}: {error}")
        points.setdefault(net, []).append(point)

if set(points) != {"VDD", "VSS"}:
    sys.exit(f"power_sources.py: expected VDD and VSS bumps, found {sorted(points)}")

with open(sys.argv[2], "w") as out:
    out.write("# Written by scripts/power_sources.py from the floorplan's bump table; do not edit.\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        out.write(f"sources.{net} = [{entries}]\n")
