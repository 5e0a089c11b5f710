#!/usr/bin/env python3

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import CHAINS, ROOT, cell_files, read_chains  # noqa: E402

STRETCH_CYCLES = 8
INIT_ROWS = 256
NAMES = ("chain_bits_checked", "chain_errors", "capture_edges", "valid_in_test", "valid_at_exit",
         "ready_in_test", "records_in_test", "ready_cycles", "reports_checked", "report_cycles", "lanes_used")


def fail(message):
    print(f"EXIT FAIL {message}")
    sys.exit(1)


# The main bench's packages and interface, without its top.
def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    top = f"tb/{design['bench']['top']}.sv"
    return [ROOT / "rtl/cim_pkg.sv"] + [ROOT / name for name in design["bench"]["files"] if name != top]


# RESULTS
def read_log(log):
    text = log.read_text(errors="replace")
    values = {}
    for line in text.splitlines():
        if not line.startswith("EXIT "):
            continue
        match = re.fullmatch(r"EXIT (\w+) (-?\d+)", line.strip())
        if not match or match.group(1) not in NAMES or match.group(1) in values:
            fail(f"unparsed line in {log}: {line!r}")
        values[match.group(1)] = int(match.group(2))
    missing = [name for name in NAMES if name not in values]
    if missing:
        fail(f"no {', '.join(missing)} in {log}")
    return text, values


def cycles(count):
    return f"{count} cycle" if count == 1 else f"{count} cycles"


def judge(values, text, code, log):
    faults = []
    floor = STRETCH_CYCLES + INIT_ROWS
    if values["valid_in_test"]:
        faults.append(f"m_axis_tvalid high or unknown in {cycles(values['valid_in_test'])} before test mode was left "
                      f"({values['records_in_test']} records taken before the workload)")
    if values["valid_at_exit"]:
        faults.append(f"m_axis_tvalid high or unknown in {cycles(values['valid_at_exit'])} after test mode was left, "
                      f"before s_axis_tready rose")
    if values["ready_in_test"]:
        faults.append(f"s_axis_tready not low in {cycles(values['ready_in_test'])} of test mode")
    if values["ready_cycles"] < 0:
        faults.append("s_axis_tready never rose after test mode")
    elif values["ready_cycles"] < floor:
        faults.append(f"s_axis_tready rose {values['ready_cycles']} cycles after the TAP update, before the "
                      f"{STRETCH_CYCLES}-cycle exit reset and the {INIT_ROWS}-row initialization ({floor})")
    if values["chain_bits_checked"] < CHAINS * 64 or values["chain_errors"]:
        faults.append(f"chains not loaded: {values['chain_errors']} errors in {values['chain_bits_checked']} bits")
    if values["reports_checked"] == 0:
        faults.append("no report checked after the exit")
    elif values["report_cycles"] < 0:
        faults.append("expected reports still missing at the bench's bound after the last beat")
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, flags=re.M)
    if code != 0 or verdicts != ["PASS"]:
        faults.append(f"simulator exit {code}, bench {verdicts or 'gave no verdict'}; see {log}")
    return faults


# SIMULATION
def simulate(command, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation did not end within {timeout} s; see {log}")
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    return log, code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Scan load, one capture and the exit from test mode on a netlist.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; the file list and plusargs are appended")
    parser.add_argument("--seeds", type=int, default=8, help="runs, with stimulus seeds 1 to N")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for all runs")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"missing file {path}")
    if args.seeds < 1:
        fail(f"{args.seeds} seeds")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    try:
        flops, parity = read_chains(args.chains)
    except SystemExit:
        fail(f"chain order file {args.chains} rejected")
    with open(out / "chains.hex", "w") as stream:
        for chain in range(CHAINS):
            stream.write(f"{parity[chain] << 16 | flops[chain]:08x}\n")

    # The bench's packages share the timescale of the main bench. The cell
    # models set their own, and the top sets it again.
    (out / "timescale.sv").write_text("`timescale 1ns/1ps\n")
    files = [out / "timescale.sv", ROOT / "model/cim_model_pkg.sv"]
    files += [path for path in bench_files() if path.name != "cim_model_pkg.sv"]
    try:
        files += cell_files(args.netlist, out / "cells")
    except SystemExit:
        fail(f"no cell models for {args.netlist}")
    files += sorted((ROOT / "models").glob("*.sv"))
    files += [args.netlist.resolve(), ROOT / "tb/exit/scan_exit_tb.sv"]
    for path in files:
        if not path.is_file():
            fail(f"missing file {path}")
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    runs = []
    seconds = 0.0
    deadline = time.monotonic() + args.timeout
    for seed in range(1, args.seeds + 1):
        command = shlex.split(args.simulate) + ["-f", str(out / "files.f"), f"+chains={out / 'chains.hex'}",
                                                f"+seed={seed}"]
        log, code, took = simulate(command, out / f"seed_{seed}", max(1, int(deadline - time.monotonic())))
        seconds += took
        text, values = read_log(log)
        faults = judge(values, text, code, log)
        for line in re.findall(r"^(?:scan_exit_tb: |ERROR ).*", text, flags=re.M)[:8]:
            print(f"seed {seed}: {line}")
        for fault in faults:
            print(f"scan_exit: FAIL seed {seed}: {fault}")
        runs.append((seed, values, faults))

    # FIGURES
    def total(name):
        return sum(values[name] for _, values, _ in runs)

    def least(name):
        return min(values[name] for _, values, _ in runs)

    failed = [(seed, faults) for seed, _, faults in runs if faults]
    print(f"FIGURE exit_seeds {len(runs)}")
    print(f"FIGURE exit_seeds_failed {len(failed)}")
    print(f"FIGURE exit_ready_cycles {least('ready_cycles')}")
    print(f"FIGURE exit_ready_cycles_max {max(values['ready_cycles'] for _, values, _ in runs)}")
    for name in ("valid_in_test", "valid_at_exit", "ready_in_test", "records_in_test", "reports_checked", "chain_bits_checked",
                 "chain_errors"):
        print(f"FIGURE exit_{name} {total(name)}")
    print(f"FIGURE exit_report_cycles_max {max(values['report_cycles'] for _, values, _ in runs)}")
    print(f"FIGURE exit_lanes_used {least('lanes_used')}")
    print(f"FIGURE exit_seconds {seconds:.0f}")
    if failed:
        seed, faults = failed[0]
        fail(f"seed {seed}: {faults[0]} ({len(failed)} of {len(runs)} seeds failed)")
    print(f"EXIT PASS {len(runs)} seeds, s_axis_tready {least('ready_cycles')} cycles after the update, "
          f"{total('reports_checked')} reports checked")


if __name__ == "__main__":
    main()
