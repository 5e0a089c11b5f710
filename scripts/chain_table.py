#!/usr/bin/env python3

import argparse
from pathlib import Path

from test_time import read_chains

HEADINGS = ("Chain", "Flops", "Lockup latches", "First element (at scan_in)", "Last element (before scan_out)")


def literal(text):
    return f"``{text}``"


def table(chains, source_name):
    rows = []
    for number, entry in enumerate(chains):
        rows.append((str(number), f"{entry['flops']:,}", str(entry["lockups"]),
                     literal(entry["elements"][0]), literal(entry["elements"][-1])))
    widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(HEADINGS)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [f".. Written by scripts/chain_table.py from {source_name}.", "", rule, line(HEADINGS), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="reStructuredText table of the scan chains in a chain order file.")
    parser.add_argument("chains", type=Path, help="chain order file")
    args = parser.parse_args()
    print(table(read_chains(args.chains), args.chains.name))


if __name__ == "__main__":
    main()
