#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with the DEF it started from.

Every component must keep its master, place, orientation and status, the
die, rows and pins must stay, and the special nets (the supply grid) must
be unchanged. The report lists each net whose connections changed and
each net whose wiring changed, and the script fails on any other
difference, or on a DEF section it cannot read.
"""
import argparse
import re
import sys


def statements(lines):
    """Yield the ';'-terminated statements of a DEF section body."""
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise ValueError("unterminated statement: " + " ".join(buffer)[:80])


def read_def(path):
    header = []
    sections = {}
    current = None
    body = []
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|GROUPS|REGIONS|NONDEFAULTRULES|PROPERTYDEFINITIONS)\b", line)
            if current is None and match and not line.startswith("END"):
                current = match.group(1)
                body = []
                continue
            if current is not None:
                if line == "END " + current:
                    sections[current] = body
                    current = None
                else:
                    body.append(line)
                continue
            header.append(line)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if needed not in sections:
            raise ValueError(f"{path}: no {needed} section")
    return header, sections


def components(body):
    table = {}
    for text in statements(body):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", text)
        if not match:
            raise ValueError("unparsed component: " + text[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?", rest)
        if not place:
            raise ValueError("component without placement: " + text[:80])
        table[name] = (master, place.group(1), " ".join((place.group(2) or "").split()))
    return table


def nets(body):
    table = {}
    for text in statements(body):
        match = re.match(r"^-\s+(\S+)(.*);$", text)
        if not match:
            raise ValueError("unparsed net: " + text[:80])
        name, rest = match.groups()
        split = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        connections = rest[: split.start()] if split else rest
        wiring = rest[split.start():] if split else ""
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
        table[name] = (pins, " ".join(wiring.split()))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the database the ECO started from")
    parser.add_argument("final", help="DEF that the ECO wrote")
    parser.add_argument("--report", help="file for the list of changed nets")
    args = parser.parse_args()

    try:
        start_header, start = read_def(args.start)
        final_header, final = read_def(args.final)
        start_cells = components(start["COMPONENTS"])
        final_cells = components(final["COMPONENTS"])
        start_nets = nets(start["NETS"])
        final_nets = nets(final["NETS"])
    except (OSError, ValueError) as error:
        print(f"ECO-DIFF FAIL cannot read: {error}")
        return 1

    faults = []
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    for name, (master, status, place) in start_cells.items():
        if name not in final_cells:
            counts["removed"] += 1
            faults.append(f"cell {name} removed")
            continue
        new_master, new_status, new_place = final_cells[name]
        if new_master != master:
            counts["resized"] += 1
            faults.append(f"cell {name} changed from {master} to {new_master}")
        if new_place != place or new_status != status:
            counts["moved"] += 1
            faults.append(f"cell {name} moved from {status} {place} to {new_status} {new_place}")
    for name in final_cells:
        if name not in start_cells:
            counts["added"] += 1
            faults.append(f"cell {name} added")

    def header_lines(header):
        return [line for line in header if re.match(r"^(DIEAREA|ROW|TRACKS|GCELLGRID|UNITS)\b", line)]

    if header_lines(start_header) != header_lines(final_header):
        faults.append("die, rows or tracks differ")
    if sorted(statements(start["PINS"])) != sorted(statements(final["PINS"])):
        faults.append("pins differ")
    if start["SPECIALNETS"] != final["SPECIALNETS"]:
        faults.append("special nets (supply grid) differ")

    reconnected = []
    rewired = []
    for name in sorted(set(start_nets) | set(final_nets)):
        if name not in start_nets or name not in final_nets:
            faults.append(f"net {name} {'added' if name in final_nets else 'removed'}")
            continue
        start_pins, start_wiring = start_nets[name]
        final_pins, final_wiring = final_nets[name]
        if start_pins != final_pins:
            gained = sorted(set(final_pins) - set(start_pins))
            lost = sorted(set(start_pins) - set(final_pins))
            reconnected.append((name, gained, lost))
        if start_wiring != final_wiring:
            rewired.append(name)

    lines = []
    for name, gained, lost in reconnected:
        text = ", ".join([f"+{c}/{p}" for c, p in gained] + [f"-{c}/{p}" for c, p in lost])
        lines.append(f"reconnected\t{name}\t{text}")
    reconnected_names = {name for name, _, _ in reconnected}
    for name in rewired:
        lines.append(f"rewired\t{name}\t{'reconnected' if name in reconnected_names else 'neighbour'}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("kind\tnet\tchange\n")
            stream.write("".join(line + "\n" for line in lines))

    for kind, count in counts.items():
        print(f"FIGURE eco_cells_{kind} {count}")
    print(f"FIGURE eco_nets_reconnected {len(reconnected)}")
    print(f"FIGURE eco_nets_rewired {len(rewired)}")
    print(f"FIGURE eco_neighbours_rewired {len([n for n in rewired if n not in reconnected_names])}")
    for fault in faults[:20]:
        print(f"ECO-DIFF-FAIL {fault}")
    if len(faults) > 20:
        print(f"ECO-DIFF-FAIL ... and {len(faults) - 20} more")
    print("ECO-DIFF " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
