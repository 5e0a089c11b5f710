#!/usr/bin/env python3
"""Setup slack by timing class.

Reads either the slack rows of a sign-off run's timing table
(timing/MODE/CORNER/sta.tsv) or the path table of flow/paths.tcl, and
prints, for each class, how many clk endpoints lie below the margin, the
worst slack and its path. The classes are those of the specification's
clocking section for the 1 GHz grade.
"""
import argparse
import csv
import fnmatch
import sys

# The first rule that matches names the class: ports, then the macros'
# pins and the clock gates' enables, then the unit of the endpoint, then
# that of the startpoint.
UNIT_RULES = (
    ("*u_sha256.*", "SHA-256 round"),
    ("*u_sha1.*", "SHA-1 round"),
    ("*u_walker.*", "walker stack update"),
    ("u_reassembly.*", "reassembly and context"),
    ("u_ingress.*", "reassembly and context"),
    ("u_xbar.*", "crossbar and banks"),
    ("g_bank*", "crossbar and banks"),
    ("*u_collar.*", "MBIST collars"),
    ("u_mbist.*", "MBIST collars"),
)


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def path_class(start, end):
    if "/" not in start or "/" not in end:
        return "stream ports"
    for pin in (end, start):
        if ".u_macro/" in pin:
            return "macro gate enables and ce_in" if pin.endswith("/ce_in") else "macro read and write"
    if end.endswith("/ENA"):
        if ".u_clock_gate." in end:
            return "macro gate enables and ce_in"
        return "register gate enables"
    for pin in (end, start):
        for pattern, name in UNIT_RULES:
            if fnmatch.fnmatchcase(cell_of(pin), pattern):
                return name
    return "other (%s)" % cell_of(end).split(".")[0]


def read_signoff(path, checks):
    """Worst setup row of each endpoint from sign-off's sta.tsv, in ps."""
    worst = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                sys.exit(f"timing_classes: short slack row in {path}: {row}")
            side, kind, slack, end, start = row[1], row[2], float(row[4]) * 1000.0, row[5], row[6]
            if side != "max" or kind not in checks:
                continue
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start, None)
    if not worst:
        sys.exit(f"timing_classes: no rows of {', '.join(checks)} in {path}")
    return worst


def read_flow(path):
    """Rows of flow/paths.tcl: slack, cells, wires and skew in ps."""
    worst = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                slack = float(row["slack_ps"])
                parts = (float(row["cells_ps"]), float(row["wires_ps"]), float(row["skew_ps"]))
            except (KeyError, ValueError):
                sys.exit(f"timing_classes: unparsed row in {path}: {row}")
            end = row["endpoint"]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, row["startpoint"], parts)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off sta.tsv or a paths_*.tsv of flow/paths.tcl")
    parser.add_argument("--margin-ps", type=float, default=0.0)
    parser.add_argument("--checks", default="setup,output setup,latch setup",
                        help="sign-off check kinds, comma-separated")
    args = parser.parse_args()

    if args.table.endswith("sta.tsv"):
        worst = read_signoff(args.table, args.checks.split(","))
    else:
        worst = read_flow(args.table)

    classes = {}
    for end, (slack, start, parts) in worst.items():
        if slack >= args.margin_ps:
            continue
        name = path_class(start, end)
        entry = classes.setdefault(name, [0, None])
        entry[0] += 1
        if entry[1] is None or slack < entry[1][0]:
            entry[1] = (slack, start, end, parts)

    print(f"{'class':32} {'count':>6} {'worst_ps':>9} {'cells_ps':>9} {'wires_ps':>9} {'skew_ps':>8}  worst path")
    for name, (count, (slack, start, end, parts)) in sorted(classes.items(), key=lambda item: item[1][1][0]):
        cells, wires, skew = ("", "", "") if parts is None else (f"{parts[0]:.1f}", f"{parts[1]:.1f}", f"{parts[2]:.1f}")
        print(f"{name:32} {count:6d} {slack:9.1f} {cells:>9} {wires:>9} {skew:>8}  {start} -> {end}")
    print(f"endpoints below {args.margin_ps:.0f} ps: {sum(entry[0] for entry in classes.values())} "
          f"of {len(worst)} read")


if __name__ == "__main__":
    main()
