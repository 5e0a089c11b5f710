#!/usr/bin/env python3
"""Check that the bounds derived from the clk period follow the grade.

Reads the constraints as sign-off read them (timing/MODE/SS/effective.sdc
of one run) and checks, in every mode, that the set_max_delay bounds
between clk and tck and from rst_n equal the grade's functional period,
and in func, capture and mbist that clk has that period.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
BOUNDS = {
    "clk to tck": re.compile(r"-from \[get_clocks \{clk\}\]\s*-to \[get_clocks \{tck\}\]\s+([0-9.]+)$"),
    "tck to clk": re.compile(r"-from \[get_clocks \{tck\}\]\s*-to \[get_clocks \{clk\}\]\s+([0-9.]+)$"),
    "rst_n": re.compile(r"-from \[get_ports \{rst_n\}\]\s+([0-9.]+)$"),
}
CLOCK = re.compile(r"^create_clock -name clk -period ([0-9.]+) ")


def commands(text):
    """The SDC's commands, with continuation lines joined."""
    return [" ".join(part.strip() for part in command.split("\\\n")) for command in
            re.split(r"(?<!\\)\n", text) if command.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's functional clk period")
    args = parser.parse_args()

    faults = 0
    for mode in MODES:
        path = Path(args.run) / "timing" / mode / "SS" / "effective.sdc"
        if not path.is_file():
            print(f"SDC-BOUNDS-FAIL {path} is missing")
            faults += 1
            continue
        found = {}
        period = None
        for command in commands(path.read_text()):
            match = CLOCK.match(command)
            if match:
                period = float(match.group(1))
            if command.startswith("set_max_delay"):
                for name, pattern in BOUNDS.items():
                    match = pattern.search(command)
                    if match:
                        found.setdefault(name, []).append(float(match.group(1)))
        if mode != "shift":
            if period is None:
                print(f"SDC-BOUNDS-FAIL {mode}: no clk period in {path}")
                faults += 1
            elif abs(period - args.period_ns) > 1e-6:
                print(f"SDC-BOUNDS-FAIL {mode}: clk period {period:g} ns, not {args.period_ns:g}")
                faults += 1
        for name in BOUNDS:
            values = found.get(name, [])
            if len(values) != 1:
                print(f"SDC-BOUNDS-FAIL {mode}: {len(values)} bounds {name}, not 1")
                faults += 1
            elif abs(values[0] - args.period_ns) > 1e-6:
                print(f"SDC-BOUNDS-FAIL {mode}: bound {name} {values[0]:g} ns, not the period {args.period_ns:g}")
                faults += 1
            else:
                print(f"{mode:8} {name:11} {values[0]:g} ns")
    print("SDC-BOUNDS " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
