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

Each unit's row also gives its dynamic and leakage power, its SLVT cells
and SLVT's share of its leakage. With --libs, the leakage of every cell
is also summed at SS, TT and FF from the kit's Liberty, as the mean of the
cell's state-dependent leakage values (an estimate: sign-off weighs the
states by activity, and only at its power corner).
"""

import argparse
import csv
import gzip
import importlib.util
import re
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


FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# The libraries that the flow reads (flow/load.tcl).
LIBRARY_FILES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                 "SEQ_{vt}_{corner}_nldm_220123.lib")


def read_leakage(lib_dir, corner):
    """Mean of each cell's leakage_power values in pW, for one corner."""
    leakage = {}
    paths = [Path(lib_dir) / ("asap7sc7p5t_" + name.format(vt=vt, corner=corner))
             for vt in ("RVT", "LVT", "SLVT") for name in LIBRARY_FILES]
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
        if not unit:
            fail(f"{path} does not give leakage in pW")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-0-9.eE+]+)", body)]
            if values:
                leakage[name] = sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder of a sign-off run, with power/instances.tsv and report.json")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs", help="the kit's NLDM folder, for leakage at SS, TT and FF")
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
    unit_dynamic = defaultdict(float)
    unit_leakage = defaultdict(float)
    unit_slvt_leakage = defaultdict(float)
    unit_cell_leakage = defaultdict(float)
    unit_cells = defaultdict(int)
    unit_slvt = defaultdict(int)
    by_part = defaultdict(float)
    count_part = defaultdict(int)
    seen = set()
    total = 0.0
    with table.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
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
            unit_dynamic[unit] += float(row["internal_w"]) + float(row["switching_w"])
            unit_leakage[unit] += float(row["leakage_w"])
            flavour = FLAVOUR.search(row["cell"])
            if flavour and unit not in ("fill", "taps"):
                unit_cells[unit] += 1
                unit_cell_leakage[unit] += float(row["leakage_w"])
                if flavour.group(1) == "SL":
                    unit_slvt[unit] += 1
                    unit_slvt_leakage[unit] += float(row["leakage_w"])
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
    corners = ("SS", "TT", "FF") if args.libs else ()
    corner_leakage = {corner: read_leakage(args.libs, corner) for corner in corners}
    leak_by_unit = {corner: defaultdict(float) for corner in corners}
    for name, master in master_of.items():
        if not FLAVOUR.search(master) or unit_of[name] in ("fill", "taps"):
            continue
        for corner in corners:
            if master not in corner_leakage[corner]:
                fail(f"no leakage of {master} at {corner} in {args.libs}")
            leak_by_unit[corner][unit_of[name]] += corner_leakage[corner][master] * 1e-6

    # leak_uW is sign-off's leakage at its power corner, macros included;
    # SLVT_leak% is SLVT's share of the standard cells' leakage alone.
    header = f"{'unit':14} {'mW':>8} {'dynamic':>8} {'leak_uW':>8} {'cells':>7} {'SLVT':>6} {'SLVT%':>6} {'SLVT_leak%':>10}"
    header += "".join(f" {'lib_' + corner + '_uW':>10}" for corner in corners)
    print(header)
    totals = defaultdict(float)
    for key, *_ in units.CLASSES:
        if not by_unit[key] and not unit_cells[key]:
            continue
        cells, slvt = unit_cells[key], unit_slvt[key]
        line = (f"{key:14} {by_unit[key] * 1e3:8.2f} {unit_dynamic[key] * 1e3:8.2f} {unit_leakage[key] * 1e6:8.1f} "
                f"{cells:7d} {slvt:6d} {100.0 * slvt / max(1, cells):6.2f} "
                f"{100.0 * unit_slvt_leakage[key] / max(1e-30, unit_cell_leakage[key]):10.1f}")
        line += "".join(f" {leak_by_unit[corner][key]:10.1f}" for corner in corners)
        print(line)
        for name, value in (("mw", by_unit[key] * 1e3), ("dynamic", unit_dynamic[key] * 1e3),
                            ("leak", unit_leakage[key] * 1e6), ("cells", cells), ("slvt", slvt),
                            ("slvt_leak", unit_slvt_leakage[key] * 1e6),
                            ("cell_leak", unit_cell_leakage[key] * 1e6)):
            totals[name] += value
        for corner in corners:
            totals[corner] += leak_by_unit[corner][key]
    line = (f"{'total':14} {totals['mw']:8.2f} {totals['dynamic']:8.2f} {totals['leak']:8.1f} {int(totals['cells']):7d} "
            f"{int(totals['slvt']):6d} {100.0 * totals['slvt'] / max(1, totals['cells']):6.2f} "
            f"{100.0 * totals['slvt_leak'] / max(1e-30, totals['cell_leak']):10.1f}")
    line += "".join(f" {totals[corner]:10.1f}" for corner in corners)
    print(line)


if __name__ == "__main__":
    main()
