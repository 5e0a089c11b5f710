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
from scan_shift import ROOT, cell_files  # noqa: E402

BANKS = 8
MARKER = "b7"


def fail(message):
    print(f"MBIST FAIL {message}")
    sys.exit(1)


# Macro m of the record, in the order of the status register
def macro_names(lanes):
    names = [f"g_bank[{bank}] bank {bank}" for bank in range(BANKS)]
    names.append("u_reassembly context SRAM")
    names += [f"g_lane[{lane}] lane ring {lane}" for lane in range(lanes)]
    return names


def lanes_of_design():
    design = json.loads((ROOT / "design.json").read_text())
    text = "\n".join((ROOT / name).read_text() for name in design["files"])
    match = re.search(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        fail("no LANES parameter in the RTL of design.json")
    return int(match.group(1))


# RESULTS
def read_log(log, bits):
    text = log.read_text(errors="replace")
    status = re.findall(r"^MBIST status ([01xz]+)\s*$", text, flags=re.M)
    length = re.findall(r"^MBIST length (\d+) marker (\S+)\s*$", text, flags=re.M)
    for line in text.splitlines():
        if line.startswith("MBIST ") and not re.match(r"MBIST (status|length|ready) ", line):
            fail(f"unparsed line in {log}: {line!r}")
    if len(status) != 1 or len(length) != 1 or len(status[0]) != bits:
        fail(f"no single record of {bits} bits in {log}")
    if length[0][1].lower() != MARKER:
        fail(f"MBIST_STATUS is not {bits} bits long: the marker {MARKER} came out as {length[0][1]}")
    return text, status[0]


def decode(record, names):
    lines = []
    faults = []
    count = len(names)
    if record[0] != "1":
        lines.append(f"MBIST fail record: unread, done is {record[0]}")
        faults.append("done")
    for macro, name in enumerate(names):
        flag = record[1 + macro]
        address = record[1 + count + 8 * macro:1 + count + 8 * macro + 8][::-1]
        if flag == "0" and address == "0" * 8:
            continue
        row = str(int(address, 2)) if re.fullmatch(r"[01]+", address) else f"unknown ({address})"
        lines.append(f"MBIST fail record: {name}")
        lines.append(f"  fail flag {flag}, first failing row {row}")
        faults.append(name)
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="March C- through the TAP on a netlist, and its fail record.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; the file list and plusargs are appended")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"missing file {args.netlist}")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    names = macro_names(lanes_of_design())
    bits = 1 + 9 * len(names)

    try:
        files = cell_files(args.netlist, out / "cells")
    except SystemExit:
        fail(f"no cell models for {args.netlist}")
    files += sorted((ROOT / "models").glob("*.sv"))
    files += [args.netlist.resolve(), ROOT / "tb/mbist_gate/mbist_record_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # SIMULATION
    command = shlex.split(args.simulate) + ["-f", str(out / "files.f"), f"+status_bits={bits}"]
    log = out / "sim.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation did not end within {args.timeout} s; see {log}")
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    ends = re.findall(r"^BENCH (END|FAIL.*)$", text, flags=re.M)
    if code != 0 or ends != ["END"]:
        fail(f"simulator exit {code}, bench {ends or 'gave no end'}; see {log}")
    text, record = read_log(log, bits)
    print(f"MBIST status {record} (bit 0 first)")
    lines, faults = decode(record, names)
    for line in lines or ["MBIST fail record: clean"]:
        print(line)
    print(f"FIGURE mbist_record_seconds {seconds:.0f}")
    if faults:
        fail(f"{len(faults)} of {len(names)} macros failed or unread: {', '.join(faults)}")
    print(f"MBIST PASS {len(names)} macros clean")


if __name__ == "__main__":
    main()
