#!/usr/bin/env python3
"""Power of a sign-off run split by top-level unit and by part.

Reads sign-off's power/instances.tsv and report.json of one run and the
final DEF that it judged. Units are those of the layout picture
(flow/units_picture.py). Parts go by the cell: macros, registers (flops and
lockup latches), clock gates, clock tree (the picture's clock class less
the gates) and other logic. The macro estimates that sign-off adds to
Liberty's power appear only in its power_mw, so the table gives them as
the difference. Every instance of the report must be a component of the
DEF and the other way round, or the script fails.
"""

import argparse
import csv
import importlib.util
import json
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def load_units():
    path = Path(__file__).resolve().parent.parent / "flow" / "units_picture.py"
    spec = importlib.util.spec_from_file_location("units_picture", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def part_of(master, unit_key):
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if unit_key == "clock":
        return "clock tree"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder of a sign-off run, with power/instances.tsv and report.json")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw figure")

    units = load_units()
    masters = units.read_lef(args.lef)
    _, _, _, components, nets = units.read_def(args.def_file)
    label, macro, *_ = units.classify(components, nets, masters, 0.01)
    unit_of = {name.replace("\\", ""): units.CLASSES[int(index)][0] for (name, *_), index in zip(components, label)}
    master_of = {name.replace("\\", ""): master for name, master, *_ in components}

    by_unit = defaultdict(float)
    by_part = defaultdict(float)
    count_part = defaultdict(int)
    seen = set()
    total = 0.0
    with table.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                fail(f"{table} has no column {field}")
        for row in reader:
            name = row["instance"].replace("\\", "")
            if name not in unit_of:
                fail(f"instance {name} of {table} is not in {args.def_file}")
            if master_of[name] != row["cell"]:
                fail(f"instance {name} is {row['cell']} in {table} and {master_of[name]} in the DEF")
            seen.add(name)
            watts = float(row["total_w"])
            total += watts
            unit = unit_of[name]
            by_unit[unit] += watts
            if unit in ("fill", "taps"):
                continue
            part = part_of(row["cell"], unit)
            by_part[part] += watts
            count_part[part] += 1
    missing = [name for name, unit in unit_of.items() if name not in seen and unit not in ("fill", "taps")]
    if missing:
        fail(f"{len(missing)} components of the DEF are not in {table}, such as {missing[0]}")

    power_mw = float(figures["power_mw"])
    estimates = power_mw - total * 1e3
    print(f"power_mw {power_mw:.2f}  instances {total * 1e3:.2f}  macro estimates {estimates:.2f}")
    print(f"{'part':14} {'mW':>8} {'cells':>8}")
    for part in ("macros", "registers", "clock tree", "clock gates", "other logic"):
        print(f"{part:14} {by_part[part] * 1e3:8.2f} {count_part[part]:8}")
    print(f"{'unit':14} {'mW':>8}")
    for key, *_ in units.CLASSES:
        if by_unit[key]:
            print(f"{key:14} {by_unit[key] * 1e3:8.2f}")


if __name__ == "__main__":
    main()
