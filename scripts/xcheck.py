#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import ROOT, cell_files, kit_models  # noqa: E402


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def rtl_files():
    rtl = ROOT / "rtl"
    packages = [rtl / "cim_pkg.sv"] + sorted(p for p in rtl.glob("*_pkg.sv") if p.name != "cim_pkg.sv")
    return packages + sorted(p for p in rtl.glob("*.sv") if p not in packages)


def main():
    parser = argparse.ArgumentParser(description="Four-state run that fails on unknown control outputs after reset.")
    parser.add_argument("--netlist", type=Path, help="netlist to run; the RTL when left out")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="four-state simulator command; the file list is appended")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"missing file {args.netlist}")
        files = cell_files(args.netlist, out / "cells") + [args.netlist.resolve()]
    else:
        files = kit_models() + rtl_files()
    files += sorted((ROOT / "models").glob("*.sv")) + [ROOT / "tb/xcheck/xcheck_tb.sv"]
    for path in files:
        if not path.is_file():
            fail(f"missing file {path}")
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # SIMULATION
    command = shlex.split(args.simulate) + ["-f", str(out / "files.f")]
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

    # RESULTS
    text = log.read_text(errors="replace")
    stream = re.search(r"^XCHECK stream samples=(\d+) unknown=(\d+)", text, flags=re.M)
    tdo = re.search(r"^XCHECK tdo samples=(\d+) unknown=(\d+)", text, flags=re.M)
    ready = re.search(r"^XCHECK ready_cycle=(-?\d+)", text, flags=re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, flags=re.M)
    for line in re.findall(r"^xcheck_tb: .*", text, flags=re.M):
        print(line)
    if not (stream and tdo and ready):
        fail(f"no result lines in {log}")
    print(f"FIGURE xcheck_stream_unknown {stream.group(2)}")
    print(f"FIGURE xcheck_tdo_unknown {tdo.group(2)}")
    print(f"FIGURE xcheck_ready_cycle {ready.group(1)}")
    print(f"FIGURE xcheck_seconds {seconds:.0f}")
    if int(stream.group(1)) < 500 or int(tdo.group(1)) < 30:
        fail(f"too few samples: {stream.group(1)} of the streams, {tdo.group(1)} of tdo")
    if code != 0 or verdicts != ["PASS"]:
        fail(f"simulator exit {code}, verdicts {verdicts or 'none'}; see {log}")
    print(f"xcheck: PASS {'netlist ' + str(args.netlist) if args.netlist else 'RTL'}")


if __name__ == "__main__":
    main()
