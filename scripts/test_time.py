#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

KINDS = ("flop", "lockup", "output")
SHIFT_MHZ = 100.0
CLOCK_MHZ = 850.0


def fail(message):
    print(f"{Path(sys.argv[0]).stem}: FAIL {message}")
    sys.exit(1)


# CHAIN ORDER FILE
# Returns a dict for each chain, in chain order, with its flops, lockup latches,
# elements from scan_in and its scan_out line. Element lines hold at least
# the six fields below, and every element line of a file the same number.
# A file traced from the final database also holds one summary line a
# chain, which must agree with the chain's elements.
def read_chains(path):
    if not path.is_file():
        fail(f"missing file {path}")
    chains = {}
    summaries = {}
    width = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            where = f"{path}:{number}"
            fields = line.split("\t")

            if fields[0] == "chain":
                if len(fields) != 7 or not all(field.isdigit() for field in fields[1:2] + fields[4:]):
                    fail(f"{where}: unparsed summary line: {line!r}")
                summaries[int(fields[1])] = (where, int(fields[4]), int(fields[5]))
                continue

            if width is None:
                width = len(fields)
            if len(fields) < 6 or len(fields) != width:
                fail(f"{where}: {len(fields)} fields, expected {max(width, 6)}: {line!r}")
            chain, index, kind, cell, instance, inverted = fields[:6]
            if not chain.isdigit() or not index.isdigit():
                fail(f"{where}: chain and index must be numbers: {line!r}")
            if kind not in KINDS:
                fail(f"{where}: kind {kind!r} is not one of {', '.join(KINDS)}")
            if inverted not in ("0", "1"):
                fail(f"{where}: inverted must be 0 or 1: {line!r}")
            if not cell or not instance:
                fail(f"{where}: empty cell or instance: {line!r}")
            entry = chains.setdefault(int(chain), {"flops": 0, "lockups": 0, "elements": [], "output": None})
            if entry["output"] is not None:
                fail(f"{where}: chain {chain} goes on after its output line")
            if int(index) != len(entry["elements"]):
                fail(f"{where}: chain {chain} index {index}, expected {len(entry['elements'])}")
            if kind == "output":
                entry["output"] = instance
                continue
            entry["elements"].append(instance)
            entry["flops" if kind == "flop" else "lockups"] += 1

    if not chains:
        fail(f"{path}: no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    for chain, entry in sorted(chains.items()):
        if entry["output"] is None:
            fail(f"{path}: chain {chain} has no output line")
        if entry["flops"] == 0:
            fail(f"{path}: chain {chain} has no flop")
    if summaries and sorted(summaries) != sorted(chains):
        fail(f"{path}: summary lines for chains {sorted(summaries)}, elements for {sorted(chains)}")
    for chain, (where, flops, lockups) in summaries.items():
        if (flops, lockups) != (chains[chain]["flops"], chains[chain]["lockups"]):
            fail(f"{where}: chain {chain} summary gives {flops} flops and {lockups} lockups, "
                 f"its elements {chains[chain]['flops']} and {chains[chain]['lockups']}")
    return [chains[chain] for chain in range(len(chains))]


# FIGURES
# A shift cycle moves every chain by one flop. Lockup latches are transparent
# in the other clock phase and add no cycle, and a bypassed chain is the
# single bypass flop behind scan_in.
def figures(chains, mbist_cycles, shift_mhz, clock_mhz):
    longest = max(entry["flops"] for entry in chains)
    shift_ns = 1000.0 / shift_mhz
    return [
        ("chains", len(chains)),
        ("flops", sum(entry["flops"] for entry in chains)),
        ("lockup_latches", sum(entry["lockups"] for entry in chains)),
        ("shortest_chain_flops", min(entry["flops"] for entry in chains)),
        ("longest_chain_flops", longest),
        ("shift_clock_mhz", f"{shift_mhz:g}"),
        ("shift_cycles_per_pattern", longest),
        ("shift_us_per_pattern", f"{longest * shift_ns / 1000:.3f}"),
        ("shift_cycles_per_pattern_bypassed", 1),
        ("shift_us_per_pattern_bypassed", f"{shift_ns / 1000:.3f}"),
        ("mbist_clock_mhz", f"{clock_mhz:g}"),
        ("mbist_cycles", mbist_cycles),
        ("mbist_us", f"{mbist_cycles / clock_mhz:.3f}"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Shift and MBIST test time of the block on the chip's test rail.")
    parser.add_argument("chains", type=Path, help="chain order file")
    parser.add_argument("--mbist-cycles", required=True, type=int, help="clk cycles of one MBIST run")
    parser.add_argument("--shift-mhz", type=float, default=SHIFT_MHZ)
    parser.add_argument("--clock-mhz", type=float, default=CLOCK_MHZ)
    args = parser.parse_args()
    if args.mbist_cycles <= 0:
        fail(f"MBIST cycle count {args.mbist_cycles} is not positive")

    for name, value in figures(read_chains(args.chains), args.mbist_cycles, args.shift_mhz, args.clock_mhz):
        print(f"FIGURE {name} {value}")


if __name__ == "__main__":
    main()
