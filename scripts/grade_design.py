#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The copy differs only in the period and target of one clock, so the file
list, bench and macros stay those of design.json.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as stream:
        design = json.load(stream)
    found = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(found) != 1:
        sys.exit(f"grade_design: {args.source} has {len(found)} clocks on port {args.clock}, not 1")
    found[0]["period_ns"] = args.period_ns
    found[0]["target_ns"] = args.period_ns
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
