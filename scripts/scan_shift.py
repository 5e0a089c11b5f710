#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
SETTINGS = ("0000", "ffff", "5555", "aaaa")
KIT_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# CHAIN ORDER FILE
def read_chains(path):
    flops = [0] * CHAINS
    rows = [0] * CHAINS
    parity = [None] * CHAINS
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[2] not in ("flop", "lockup", "output") or fields[5] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line: {line!r}")
            chain, index = int(fields[0]), int(fields[1])
            if chain >= CHAINS or parity[chain] is not None or index != rows[chain]:
                fail(f"{path}:{number}: chain {chain} row {index} out of order")
            if fields[2] == "output":
                parity[chain] = int(fields[5])
            else:
                rows[chain] += 1
                flops[chain] += fields[2] == "flop"
    for chain in range(CHAINS):
        if parity[chain] is None or flops[chain] == 0:
            fail(f"{path}: chain {chain} has no flops or no output row")
        # Lockup latches do not invert, so the parity must follow the flop count.
        if parity[chain] != flops[chain] % 2:
            fail(f"{path}: chain {chain} has {flops[chain]} flops but inversion {parity[chain]} at scan_out")
    return flops, parity


# CELL MODELS
# The kit models only the R flavour. The L and SL copies rename the modules
# and leave out the shared primitives, which the R files already define.
def kit_models():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    return [kit / name for name in KIT_FILES]


def flavour_copies(cells):
    cells.mkdir(parents=True, exist_ok=True)
    copies = []
    for flavour in ("L", "SL"):
        target = cells / f"asap7sc7p5t_{flavour}.v"
        if not target.exists():
            text = []
            for path in kit_models():
                source = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", path.read_text(), flags=re.S)
                text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
            target.write_text("\n".join(text))
        copies.append(target)
    return copies


# Physical cells get empty modules, and any other cell without a model stops the run.
def cell_files(netlist, cells):
    files = kit_models() + flavour_copies(cells)
    modelled = set()
    for path in files:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    modelled.update(path.stem for path in (ROOT / "models").glob("*.sv"))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", netlist.read_text(), flags=re.M))
    used.discard("module")
    physical = sorted(name for name in used - modelled if PHYSICAL.match(name))
    missing = sorted(name for name in used - modelled if not PHYSICAL.match(name))
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    stubs = cells / f"physical_{netlist.stem}.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    return files + [stubs]


# RESULTS
def check_log(log, code, flops, parity):
    text = log.read_text(errors="replace")
    runs = {}
    for match in re.finditer(r"^CHAIN mask=(\w+) chain=(\d+) flops=(\d+) inverted=(\d) checked=(\d+) errors=(\d+)",
                             text, flags=re.M):
        mask, chain, length, inverted, checked, errors = match.groups()
        runs[(mask.lower(), int(chain))] = (int(length), int(inverted), int(checked), int(errors))
    faults = 0
    for mask in SETTINGS:
        for chain in range(CHAINS):
            bypassed = int(mask, 16) >> chain & 1
            expected = (1, 0) if bypassed else (flops[chain], parity[chain])
            result = runs.get((mask, chain))
            if result is None:
                print(f"scan_shift: FAIL mask {mask} chain {chain}: no result in {log}")
                faults += 1
            elif result[:2] != expected or result[2] < 64 or result[3]:
                print(f"scan_shift: FAIL mask {mask} chain {chain}: flops {result[0]}, inverted {result[1]}, "
                      f"{result[3]} errors in {result[2]} bits")
                faults += 1
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, flags=re.M)
    if code != 0 or verdicts != ["PASS"]:
        print(f"scan_shift: FAIL simulator exit {code}, verdicts {verdicts or 'none'}; see {log}")
        faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist against its chain order file.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; the file list and plusargs are appended")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"missing file {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    flops, parity = read_chains(args.chains)
    with open(out / "chains.hex", "w") as stream:
        for chain in range(CHAINS):
            stream.write(f"{parity[chain] << 16 | flops[chain]:08x}\n")

    files = cell_files(args.netlist, out / "cells")
    files += sorted((ROOT / "models").glob("*.sv"))
    files += [args.netlist.resolve(), ROOT / "tb/scan/scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # SIMULATION
    command = shlex.split(args.simulate) + ["-f", str(out / "files.f"), f"+chains={out / 'chains.hex'}"]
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

    faults = check_log(log, code, flops, parity)
    print(f"FIGURE scan_flops {sum(flops)}")
    print(f"FIGURE scan_longest_chain {max(flops)}")
    print(f"FIGURE scan_shift_seconds {seconds:.0f}")
    if faults:
        fail(f"{faults} chain runs failed")
    print(f"scan_shift: PASS {CHAINS} chains x {len(SETTINGS)} bypass masks, {sum(flops)} flops")


if __name__ == "__main__":
    main()
