#!/usr/bin/env python3
"""Which hand-off views changed between two hand-off folders.

For each view file of the older folder, prints whether the newer one is
byte for byte the same. A timing model that differs is compared group by
group: the same pins and arcs in the same order, and the largest change of
any number in its tables. A netlist that differs is compared by its
instances and by the connections of each instance pin. Comment lines
(first character '#') are left out of the comparison of text views.
The script fails if a file is missing or unreadable, or if a model's arcs
or a netlist's instances differ.

With --relayout the later folder comes from a new layout, so arcs and
instances may differ: each model is then summed up by the largest setup,
hold and clock-to-output figure over its tables, before and after, with
the arcs found in one model only, and each netlist by its instance
count. Only a missing or unreadable file fails then.
"""
import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def text_lines(path):
    with open(path, errors="replace") as stream:
        return [line.rstrip("\n") for line in stream if not line.startswith("#")]


def lib_tables(path):
    """Each table of a model, keyed by its pin, related pin, timing type,
    sense, table kind and count among equal keys, with the numbers of its
    indexes and values.
    Template names are left out, since the writer numbers them afresh."""
    tables = {}
    pin = related = kind = sense = ""
    table = None
    for line in text_lines(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin, related, kind, sense = match.group(1), "", "", ""
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            kind = match.group(1)
        match = re.match(r"timing_sense\s*:\s*(\w+)", text)
        if match:
            sense = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = (pin, related, kind, sense, match.group(1))
            count = 1
            while table + (count,) in tables:
                count += 1
            table = table + (count,)
            tables[table] = []
            continue
        if table and re.match(r"(index_\d|values)\s*\(", text):
            tables[table] += [float(x) for x in NUMBER.findall(text.split("(", 1)[1])]
        if table and text == "}":
            table = None
    if not tables:
        raise ValueError(f"{path}: no timing table read")
    return tables


def lib_figures(path):
    """Largest value of the setup, hold and clock-to-output tables, and
    the set of arcs, of one model (values only, not the indexes)."""
    figures = {"setup": None, "hold": None, "clock-to-output": None}
    arcs = set()
    pin = related = kind = ""
    table = None
    for line in text_lines(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin, related, kind = match.group(1), "", ""
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            kind = match.group(1)
        match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            table = match.group(1)
            arcs.add((pin, related, kind, table))
            continue
        if table and re.match(r"values\s*\(", text):
            group = ("setup" if kind.startswith("setup") else "hold" if kind.startswith("hold")
                     else "clock-to-output" if kind in ("rising_edge", "falling_edge") else None)
            numbers = [float(x) for x in NUMBER.findall(text.split("(", 1)[1])]
            if group and numbers:
                figures[group] = max(numbers) if figures[group] is None else max(figures[group], max(numbers))
        if table and text == "}":
            table = None
    if not arcs:
        raise ValueError(f"{path}: no timing table read")
    return figures, arcs


def relayout_lib(old, new):
    old_figures, old_arcs = lib_figures(old)
    new_figures, new_arcs = lib_figures(new)
    parts = []
    for group in ("setup", "hold", "clock-to-output"):
        before, after = old_figures[group], new_figures[group]
        if before is not None or after is not None:
            show = lambda value: "none" if value is None else f"{value:.1f}"
            parts.append(f"{group} {show(before)} -> {show(after)}")
    return (f"{len(old_arcs & new_arcs)} arcs in both, {len(old_arcs - new_arcs)} only before, "
            f"{len(new_arcs - old_arcs)} only after; largest " + ", ".join(parts))


def compare_lib(old, new):
    old_tables = lib_tables(old)
    new_tables = lib_tables(new)
    if set(old_tables) != set(new_tables):
        return f"{len(set(old_tables) ^ set(new_tables))} tables in one model only", None
    worst = 0.0
    changed = 0
    for key, numbers in old_tables.items():
        other = new_tables[key]
        if len(other) != len(numbers):
            return f"table {key} has {len(numbers)} against {len(other)} numbers", None
        difference = max([abs(x - y) for x, y in zip(numbers, other)] + [0.0])
        changed += difference > 0
        worst = max(worst, difference)
    return None, (len(old_tables), changed, worst)


def netlist_pins(path):
    text = open(path).read()
    pins = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[(name, pin)] = (cell, net.strip())
    return pins


def compare_netlist(old, new):
    old_pins = netlist_pins(old)
    new_pins = netlist_pins(new)
    old_cells = {(n, c) for (n, _), (c, _) in old_pins.items()}
    new_cells = {(n, c) for (n, _), (c, _) in new_pins.items()}
    if old_cells != new_cells:
        return f"{len(old_cells ^ new_cells)} instances differ", None
    moved = sorted(key for key in old_pins if old_pins[key] != new_pins.get(key))
    moved += sorted(key for key in new_pins if key not in old_pins)
    return None, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    parser.add_argument("--relayout", action="store_true", help="the later release is a new layout")
    args = parser.parse_args()

    faults = 0
    names = []
    for root, _, files in os.walk(args.old):
        if os.path.relpath(root, args.old).split(os.sep)[0] == "work":
            continue
        names += [os.path.relpath(os.path.join(root, f), args.old) for f in files]
    if not names:
        print(f"VIEWS-DIFF FAIL no views in {args.old}")
        return 1
    for name in sorted(names):
        old = os.path.join(args.old, name)
        new = os.path.join(args.new, name)
        if not os.path.exists(new):
            print(f"missing   {name}")
            faults += 1
            continue
        with open(old, "rb") as a, open(new, "rb") as b:
            if a.read() == b.read():
                print(f"same      {name}")
                continue
        if args.relayout and name.endswith(".lib"):
            try:
                print(f"figures   {name}: {relayout_lib(old, new)}")
            except ValueError as error:
                print(f"unread    {name}: {error}")
                faults += 1
        elif args.relayout and name.endswith(".v"):
            old_cells = {n for n, _ in netlist_pins(old)}
            new_cells = {n for n, _ in netlist_pins(new)}
            print(f"cells     {name}: {len(old_cells)} -> {len(new_cells)} instances, {len(old_cells & new_cells)} names in both")
        elif name.endswith(".lib"):
            try:
                fault, result = compare_lib(old, new)
            except ValueError as error:
                fault, result = str(error), None
            if fault:
                print(f"arcs      {name}: {fault}")
                faults += 1
            else:
                print(f"numbers   {name}: {result[1]} of {result[0]} tables changed, largest change {result[2]:.4g}")
        elif name.endswith(".v"):
            fault, moved = compare_netlist(old, new)
            if fault:
                print(f"cells     {name}: {fault}")
                faults += 1
            else:
                shown = ", ".join(f"{n}/{p}" for n, p in moved[:3])
                print(f"pins      {name}: {len(moved)} instance pins on other nets ({shown}{', ...' if len(moved) > 3 else ''})")
        elif text_lines(old) == text_lines(new):
            print(f"comments  {name}: only comment lines differ")
        else:
            print(f"differs   {name}")
    print("VIEWS-DIFF " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
