#!/usr/bin/env python3
"""Sign-off's slack at the pins that a metal-only ECO touched.

Reads the ECO's list of pins (eco_paths.tsv: each clock gate's enable and
the other loads of the nets that gained it, with the layout tool's own
slack) and a whole sign-off run's timing tables, and prints, for each pin,
the worst setup slack at SS and the worst hold slack at FF over the modes,
beside the layout tool's figure. Fails if a pin has no slack of either
kind in any mode, if a table is missing or unparsed, or if a slack is
negative.
"""
import argparse
import csv
import os
import sys

MODES = ("func", "capture", "mbist", "shift")


def read_table(path, side, check):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed slack line")
            if fields[1] != side or fields[2] != check:
                continue
            pin = fields[5]
            value = float(fields[4]) * 1000.0
            slacks[pin] = min(value, slacks.get(pin, value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", help="eco_paths.tsv of the ECO stage")
    parser.add_argument("run", help="folder of a whole sign-off run")
    args = parser.parse_args()

    try:
        with open(args.pins) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        flow = {}
        for row in rows:
            flow.setdefault(row["pin"].replace("\\", ""), {})[row["check"]] = row["slack_ps"]
        tables = {}
        for mode in MODES:
            for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
                path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
                if not os.path.exists(path):
                    raise ValueError(f"no timing table {path}")
                tables[(mode, check)] = read_table(path, side, check)
    except (OSError, ValueError, KeyError) as error:
        print(f"ECO-PATHS FAIL cannot read: {error}")
        return 1
    if not flow:
        print(f"ECO-PATHS FAIL no pins in {args.pins}")
        return 1

    faults = 0
    worst = {"setup": None, "hold": None}
    print(f"{'pin':<58} {'setup SS':>9} {'(flow)':>8} {'hold FF':>9} {'(flow)':>8}")
    for pin in sorted(flow):
        line = f"{pin:<58}"
        for check in ("setup", "hold"):
            values = [(tables[(mode, check)][pin], mode) for mode in MODES if pin in tables[(mode, check)]]
            if not values:
                print(f"ECO-PATHS-FAIL {pin}: no {check} slack in any mode")
                faults += 1
                line += f" {'none':>9} {flow[pin].get(check, '-'):>8}"
                continue
            value, mode = min(values)
            if value < 0:
                print(f"ECO-PATHS-FAIL {pin}: {check} slack {value:.1f} ps in {mode}")
                faults += 1
            if worst[check] is None or value < worst[check][0]:
                worst[check] = (value, pin, mode)
            line += f" {value:>9.1f} {flow[pin].get(check, '-'):>8}"
        print(line)
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        if worst[check]:
            value, pin, mode = worst[check]
            print(f"FIGURE eco_{check}_{corner}_ps {value:.1f} at {pin} ({mode})")
    print("ECO-PATHS " + ("FAIL" if faults else "PASS") + f" {len(flow)} pins")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
