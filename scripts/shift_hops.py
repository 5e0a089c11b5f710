#!/usr/bin/env python3
"""Hold slack of the scan hops, by whether a hop stays behind one clock gate.

Reads the chain order file, the final netlist and sign-off's timing table
of one mode and corner (sta.tsv), and sorts every flop-to-flop hop into:
both flops behind the same register gate, across two gates (or between a
gate and the branch's own clock), or neither behind a register gate. Hops
into or out of a lockup latch are left out. Gates of the RTL's clock gate
wrapper (lane gates) start branches and count as no register gate. The
script fails when a chain flop has no clock net, or no hold slack at its
scan input in the table.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"shift_hops: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    driver = {}
    clock = {}
    for master, name, body in re.findall(r"\n\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (master, name, pins)
        if master.startswith(("SDFH", "DFF")):
            clock[name] = pins.get("CLK")
    return driver, clock


def register_gate(net, driver):
    for _ in range(40):
        found = driver.get(net)
        if found is None:
            return ""
        master, name, pins = found
        if master.startswith("ICG"):
            return "" if name.endswith("u_clock_gate.u_icg") else name
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return ""
        net = pins.get("A")
    fail(f"clock net {net} is over 40 buffers deep")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    args = parser.parse_args()

    driver, clock = read_netlist(args.netlist)
    slack = {}
    with open(args.table) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == "min" and row[2] == "hold" and row[5].endswith("/SI"):
                slack[row[5][:-3]] = float(row[4])
    if not slack:
        fail(f"{args.table} holds no hold slack at a scan input")

    groups = defaultdict(list)
    previous = None
    with open(args.chains) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if not row or row[0].startswith("#"):
                continue
            kind, instance = row[2], row[4]
            if kind != "flop":
                previous = None
                continue
            if instance not in clock or clock[instance] is None:
                fail(f"chain flop {instance} has no clock net in {args.netlist}")
            gate = register_gate(clock[instance], driver)
            if previous is not None:
                if instance not in slack:
                    fail(f"no hold slack at {instance}/SI in {args.table}")
                if gate and gate == previous:
                    group = "same gate"
                elif gate or previous:
                    group = "across gates"
                else:
                    group = "no register gate"
                groups[group].append(slack[instance])
            previous = gate

    print(f"{'hops':18} {'count':>7} {'worst ps':>9} {'1st percentile ps':>18}")
    for group in ("same gate", "across gates", "no register gate"):
        values = sorted(groups[group])
        if not values:
            print(f"{group:18} {0:7}")
            continue
        print(f"{group:18} {len(values):7} {values[0] * 1e3:9.1f} {values[len(values) // 100] * 1e3:18.1f}")


if __name__ == "__main__":
    main()
