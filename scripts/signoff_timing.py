#!/usr/bin/env python3

import argparse
import contextlib
import hashlib
import io
import json
import os
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")
WORST_COUNT = 5


class InputError(Exception):
    pass


def ps(value_ns):
    return value_ns * 1000.0


def signed(value_ns):
    return f"{ps(value_ns):+.1f}"


# SUMMARY TABLE (sta.tsv)
TSV_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
             "reference", "register", "sdc", "sink", "slack", "width", "worst"}
SLACK_KINDS = {"max": {"setup", "recovery", "latch setup", "output setup"},
               "min": {"hold", "output hold"}}


def read_tsv(path):
    worst = {}
    endpoint_slack = {"max": {}, "min": {}}
    macro_instances = set()
    last = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            last = kind
            where = f"{path}:{number}"
            if kind not in TSV_KINDS:
                raise InputError(f"unparsed line {where}: {line.strip()[:120]}")
            if kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise InputError(f"unparsed worst line {where}: {line.strip()}")
                worst[fields[1]] = number_of(fields[2], where)
            elif kind == "slack":
                if len(fields) != 7 or fields[2] not in SLACK_KINDS.get(fields[1], ()):
                    raise InputError(f"unparsed slack line {where}: {line.strip()[:120]}")
                slack = number_of(fields[4], where)
                ends = endpoint_slack[fields[1]]
                ends[fields[5]] = min(slack, ends.get(fields[5], slack))
            elif kind == "macro_pin":
                if len(fields) != 2 or "/" not in fields[1]:
                    raise InputError(f"unparsed macro pin line {where}: {line.strip()}")
                macro_instances.add(fields[1].rsplit("/", 1)[0])
    if last != "end":
        raise InputError(f"{path} stops before its end line")
    for check in ("max", "min"):
        if check not in worst or not endpoint_slack[check]:
            raise InputError(f"{path} has no {check} slack")
        lowest = min(endpoint_slack[check].values())
        if abs(lowest - worst[check]) > 1e-6:
            raise InputError(f"{path}: worst {check} {worst[check]} but the lowest endpoint slack is {lowest}")
    tns = {check: sum(min(0.0, slack) for slack in endpoint_slack[check].values()) for check in ("max", "min")}
    return worst, tns, macro_instances


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"unparsed number {text!r} at {where}") from None


# PATH REPORTS (setup.rpt, hold.rpt)
NUMBER = r"-?\d+\.\d+"
STAGE = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
PIN = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABEL = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?"
                   r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)"
                   r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
                   r"|library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint"
                   r"|time given to startpoint)$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
POINT_KIND = re.compile(r"^\s+\((.+)\)$")
BORROW = re.compile(rf"^[A-Za-z][\w' ]*?\s+{NUMBER}$")


def read_report(path, mode, corner):
    paths = []
    path_now = None
    state = "between"
    last_point = None
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"
            if state == "borrow":
                if line.strip() == "":
                    state = "between"
                elif not (BORROW.match(line) or re.fullmatch(r"-+", line)):
                    raise InputError(f"unparsed line {where}: {line}")
                continue
            if line.strip() == "" or re.fullmatch(r"-+", line):
                continue
            if line == "Time Borrowing Information":
                state = "borrow"
                continue
            if line == "No paths found.":
                continue
            point = POINT.match(line)
            if point:
                if point.group(1) == "Startpoint":
                    path_now = {"start": point.group(2), "end": None, "group": None, "type": None,
                                "arrival": [], "required": [], "slack": None,
                                "mode": mode, "corner": corner, "report": f"{path}:{number}"}
                    paths.append(path_now)
                    state = "header"
                elif path_now is None:
                    raise InputError(f"endpoint before any startpoint at {where}")
                else:
                    path_now["end"] = point.group(2)
                path_now[point.group(1).lower() + "_kind"] = point.group(3) or ""
                last_point = point.group(1).lower()
                continue
            if path_now is None:
                raise InputError(f"unparsed line {where}: {line}")
            kind = POINT_KIND.match(line)
            if state == "header" and kind and not path_now[last_point + "_kind"]:
                path_now[last_point + "_kind"] = kind.group(1)
                continue
            if line.startswith("Path Group: "):
                path_now["group"] = line[len("Path Group: "):]
                continue
            if line.startswith("Path Type: "):
                path_now["type"] = line[len("Path Type: "):]
                if path_now["type"] not in ("max", "min"):
                    raise InputError(f"unparsed path type at {where}: {line}")
                continue
            if re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
                state = "arrival"
                continue
            total = TOTAL.match(line)
            if total:
                if state == "arrival" and total.group(2) == "data arrival time":
                    path_now["arrival_time"] = float(total.group(1))
                    state = "required"
                elif state == "required" and total.group(2) == "data required time":
                    path_now["required_time"] = float(total.group(1))
                    state = "summary"
                elif state != "summary":
                    raise InputError(f"unexpected {total.group(2)} at {where}")
                continue
            slack = SLACK.match(line)
            if slack and state == "summary":
                path_now["slack"] = float(slack.group(1))
                state = "between"
                continue
            item = parse_item(line)
            if item is None or state not in ("arrival", "required"):
                raise InputError(f"unparsed line {where}: {line}")
            path_now[state].append(item)
    for one in paths:
        if one["slack"] is None or one["end"] is None or one["type"] is None or not one["arrival"]:
            raise InputError(f"incomplete path from {one['start']} at {one['report']}")
        margin = one["required_time"] - one["arrival_time"]
        if abs((margin if one["type"] == "max" else -margin) - one["slack"]) > 0.00015:
            raise InputError(f"slack of the path at {one['report']} does not follow from its times")
    return paths


def parse_item(line):
    match = STAGE.match(line)
    if match:
        return {"kind": "stage", "fanout": int(match.group(1)), "delay": float(match.group(4)),
                "time": float(match.group(5)), "pin": match.group(7), "cell": match.group(8)}
    match = PIN.match(line)
    if match:
        return {"kind": "pin", "delay": float(match.group(2)), "time": float(match.group(3)),
                "pin": match.group(5), "cell": match.group(6)}
    match = LABEL.match(line)
    if match:
        return {"kind": "label", "delay": float(match.group(1)), "time": float(match.group(2)),
                "label": match.group(4)}
    return None


def instance_of(item):
    if item["cell"] in ("in", "out"):
        return item["pin"]
    return item["pin"].rsplit("/", 1)[0]


def is_port(kind):
    return "port" in kind


# WHAT LIMITS A PATH
# The path reports show no input pins, so each net's delay is part of the
# stage that it drives. Only the net into the endpoint has a line of its
# own, and that is all the wire share holds.
def analyse(path, macro_instances):
    arrival = path["arrival"]
    if is_port(path["startpoint_kind"]):
        begin = next((i for i, item in enumerate(arrival)
                      if item["kind"] == "label" and item["label"] == "input external delay"), None)
    else:
        begin = next((i for i, item in enumerate(arrival)
                      if item["kind"] == "stage" and instance_of(item) == path["start"]), None)
    if begin is None:
        raise InputError(f"no start of the data path found at {path['report']}")
    launch, data = arrival[:begin], arrival[begin:]
    last = data[-1]
    if last["kind"] not in ("pin", "stage") or instance_of(last) != path["end"]:
        raise InputError(f"the path at {path['report']} does not end at {path['end']}")

    parts = {"cells": 0.0, "wire": 0.0, "macro access": 0.0, "port delay": 0.0}
    stages = []
    for item in data:
        if item["kind"] == "label":
            parts["port delay"] += item["delay"]
        elif item["kind"] == "pin":
            parts["wire"] += item["delay"]
        elif instance_of(item) in macro_instances:
            parts["macro access"] += item["delay"]
        else:
            parts["cells"] += item["delay"]
        if item["kind"] == "stage":
            stages.append(instance_of(item))

    required = path["required"]
    skew = None
    launch_latency = clock_latency(launch)
    capture_latency = clock_latency(required)
    pessimism = sum(item["delay"] for item in required
                    if item["kind"] == "label" and item["label"] == "clock reconvergence pessimism")
    if launch_latency is not None and capture_latency is not None:
        skew = launch_latency - capture_latency - pessimism
        if path["type"] == "min":
            skew = -skew
    margin = {}
    for item in required:
        if item["kind"] == "label":
            if item["label"] == "output external delay":
                parts["port delay"] += abs(item["delay"])
            elif item["label"].startswith("library "):
                margin["hold time" if "hold" in item["label"] else "setup time"] = abs(item["delay"])

    if path["type"] == "max":
        costs = dict(parts)
        if skew is not None and skew > 0:
            costs["clock skew"] = skew
    else:
        # A hold margin is eaten by a late capture clock and by the hold
        # time, while the data path's own delay works for it.
        costs = {"hold time": margin.get("hold time", 0.0)}
        if skew is not None and skew > 0:
            costs["clock skew"] = skew
    limit = max(costs, key=costs.get)
    return {"parts": parts, "skew": skew, "limit": limit, "limit_value": costs[limit],
            "stages": stages, "data_delay": sum(item["delay"] for item in data)}


def clock_latency(items):
    edge = next((item["time"] for item in items
                 if item["kind"] == "label" and item["label"].startswith("clock ") and "edge" in item["label"]),
                None)
    pins = [item for item in items if item["kind"] == "pin"]
    if edge is None or not pins:
        return None
    return pins[-1]["time"] - edge


# LAYOUT (DEF and macro LEF)
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                       r"(?: \+ (?:REGION|WEIGHT|HALO|PROPERTY) [^;]*?)? ;$")


def statements(lines, section, where):
    pending = ""
    for line in lines:
        text = line.strip()
        if text == f"END {section}":
            if pending:
                raise InputError(f"unfinished {section} statement in {where}: {pending[:120]}")
            return
        pending = f"{pending} {text}".strip()
        if pending.endswith(";"):
            yield pending
            pending = ""
    raise InputError(f"{where} stops inside {section}")


def read_def(path, wanted):
    units = None
    die = None
    regions = {}
    places = {}
    masters = {}
    ports = {}
    seen = set()
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS "):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA "):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise InputError(f"unparsed die area in {path}: {text}")
                die = numbers
            elif text.startswith("REGIONS "):
                seen.add("REGIONS")
                for statement in statements(lines, "REGIONS", path):
                    match = re.fullmatch(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(?: \+ TYPE \w+)? ;",
                                         statement)
                    if not match:
                        raise InputError(f"unparsed region in {path}: {statement[:120]}")
                    regions[match.group(1)] = [int(match.group(i)) for i in range(2, 6)]
            elif text.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for statement in statements(lines, "COMPONENTS", path):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise InputError(f"unparsed component in {path}: {statement[:120]}")
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        masters[name] = match.group(2)
                        if match.group(3) is None:
                            raise InputError(f"{name} is not placed in {path}")
                        places[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
            elif text.startswith("PINS "):
                seen.add("PINS")
                for statement in statements(lines, "PINS", path):
                    name = re.match(r"- (\S+) ", statement)
                    if not name:
                        raise InputError(f"unparsed pin in {path}: {statement[:120]}")
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if place:
                        ports[name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
            elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                break
    missing = {"COMPONENTS", "PINS"} - seen
    if units is None or die is None or missing:
        raise InputError(f"{path} lacks {', '.join(sorted(missing)) or 'its units or die area'}")
    return {"units": units, "die": die, "regions": regions, "places": places, "masters": masters,
            "ports": ports}


def macro_size(master, lef_dir):
    lef = Path(lef_dir) / f"{master}.lef"
    if not lef.is_file():
        raise InputError(f"no LEF for macro {master} in {lef_dir}")
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+({NUMBER})\s+BY\s+({NUMBER})", lef.read_text(), re.S)
    if not match:
        raise InputError(f"no SIZE of {master} in {lef}")
    return float(match.group(1)), float(match.group(2))


def macro_name(instance):
    bank = re.match(r"g_bank\[(\d+)\]", instance)
    lane = re.match(r"g_lane\[(\d+)\]\..*ring", instance)
    if bank:
        return f"bank {bank.group(1)}"
    if lane:
        return f"lane ring {lane.group(1)}"
    if instance.startswith("u_reassembly."):
        return "context SRAM"
    return instance


BLOCKS = ((r"g_bank\[(\d+)\]\.", "bank {}"), (r"g_lane\[(\d+)\]\.", "lane {}"), (r"u_reassembly\.", "reassembly"),
          (r"u_report\.", "report queue"), (r"u_xbar\.", "crossbar"), (r"u_ingress\.", "ingress"),
          (r"u_config\.", "configuration"), (r"u_tap\.", "TAP"), (r"u_mbist\.", "MBIST"), (r"u_reset\.", "reset"),
          (r"u_scan_bypass\.", "scan bypass"))


def block_of(instance):
    for pattern, label in BLOCKS:
        match = re.match(pattern, instance)
        if match:
            return label.format(*match.groups())
    return "top level"


class Floorplan:
    def __init__(self, layout, macro_instances, lef_dir):
        self.layout = layout
        scale = float(layout["units"])
        self.scale = scale
        self.macros = []
        for instance in sorted(macro_instances):
            if instance not in layout["places"]:
                raise InputError(f"macro {instance} is not in the DEF")
            x, y, orient = layout["places"][instance]
            width, height = macro_size(layout["masters"][instance], lef_dir)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.macros.append((macro_name(instance), x / scale, y / scale, x / scale + width, y / scale + height))
        if not self.macros:
            raise InputError("no macros listed in sta.tsv")
        row_floor = min(box[2] for box in self.macros)
        self.row = [box for box in self.macros if abs(box[2] - row_floor) < 1e-3]
        self.channels = []
        self.columns = [(label, x0, x1, y1) for label, x0, _, x1, y1 in self.row]
        for name, box in sorted(layout["regions"].items()):
            x0, y0, x1, y1 = (value / scale for value in box)
            west = max((m for m in self.row if m[3] <= x0 + 1e-3), key=lambda m: m[3], default=None)
            east = min((m for m in self.row if m[1] >= x1 - 1e-3), key=lambda m: m[1], default=None)
            label = name if west is None or east is None else channel_label(west[0], east[0])
            self.channels.append((label, x0, y0, x1, y1))
            top = max((m[4] for m in (west, east) if m is not None), default=y1)
            self.columns.append((label, x0, x1, top))

    def locate(self, name):
        places = self.layout["places"]
        if name in places:
            x, y, _ = places[name]
            x, y = x / self.scale, y / self.scale
            return x, y, f"{block_of(name)}, {self.place(x, y)}"
        if name in self.layout["ports"]:
            x, y = (value / self.scale for value in self.layout["ports"][name])
            return x, y, f"port on the {self.edge(x, y)} edge"
        raise InputError(f"{name} of a path is not in the DEF")

    def place(self, x, y):
        for label, x0, y0, x1, y1 in self.channels:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return label
        for label, x0, y0, x1, y1 in self.macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return f"inside {label}"
        label, _, _, top = min(self.columns, key=lambda column: column_distance(column, x))
        return f"above {label}" if y > top else f"beside {label}"

    def edge(self, x, y):
        x0, y0, x1, y1 = (value / self.scale for value in self.layout["die"])
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(gaps, key=gaps.get)


def column_distance(column, x):
    _, x0, x1, _ = column
    return 0.0 if x0 <= x <= x1 else min(abs(x - x0), abs(x - x1))


def channel_label(west, east):
    kind_west, number_west = west.rsplit(" ", 1)
    kind_east, number_east = east.rsplit(" ", 1)
    if kind_west == kind_east:
        plural = "banks" if kind_west == "bank" else "lane rings"
        return f"channel of {plural} {number_west}/{number_east}"
    return f"channel of {west} and {east}"


# OUTPUT
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def where_text(floorplan, path, info):
    start = floorplan.locate(path["start"])
    end = floorplan.locate(path["end"])
    points = [start[:2]] + [floorplan.locate(name)[:2] for name in info["stages"]] + [end[:2]]
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    if start[2] == end[2]:
        text = f"{start[2]}, ({start[0]:.1f}, {start[1]:.1f}) to ({end[0]:.1f}, {end[1]:.1f})"
    else:
        text = f"{start[2]} ({start[0]:.1f}, {start[1]:.1f}) to {end[2]} ({end[0]:.1f}, {end[1]:.1f})"
    return text, length


def worst_paths(paths, check, count):
    chosen = {}
    for path in paths:
        if path["type"] != check:
            continue
        key = (path["start"], path["end"])
        chosen.setdefault(key, []).append(path)
    ranked = sorted(chosen.values(), key=lambda group: min(p["slack"] for p in group))[:count]
    result = []
    for group in ranked:
        slack = min(p["slack"] for p in group)
        same = [p for p in group if abs(p["slack"] - slack) < 0.00005]
        corners = {}
        for p in same:
            corners.setdefault(p["corner"], []).append(p["mode"])
        label = "; ".join(f"{', '.join(modes)} at {corner}" for corner, modes in corners.items())
        result.append((same[0], label))
    return result


def print_paths(title, selected, floorplan, macro_instances):
    print(title)
    print("-" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Slack (ps)", "Mode and corner", "Startpoint", "Endpoint", "Place (um)", "Data path", "Skew (ps)",
              "Limit")
    for cells in [header] + [row_of(path, label, floorplan, macro_instances) for path, label in selected]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()


def row_of(path, label, floorplan, macro_instances):
    info = analyse(path, macro_instances)
    where, length = where_text(floorplan, path, info)
    data = f"{len(info['stages'])} stages, {ps(info['data_delay']):.1f} ps, {length:.0f} um"
    skew = "n/a" if info["skew"] is None else f"{ps(info['skew']):+.1f}"
    limit = f"{info['limit']} ({ps(info['limit_value']):.1f} ps)"
    return (signed(path["slack"]), label, f"``{path['start']}``", f"``{path['end']}``", where, data, skew, limit)


def main():
    parser = argparse.ArgumentParser(description="Prints an rst excerpt of a sign-off run's timing figures.")
    parser.add_argument("out", type=Path, help="output folder of the sign-off run")
    parser.add_argument("def_file", nargs="?", type=Path,
                        help="final DEF that sign-off read; the DEF under OUT/layout when left out")
    parser.add_argument("--run", required=True, help="name of the run in the records, such as r05")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef",
                        help="folder holding one LEF per macro master")
    args = parser.parse_args()

    summary_path = args.out / "report.json"
    if not summary_path.is_file():
        raise InputError(f"missing {summary_path}")
    summary = json.loads(summary_path.read_text())
    figures = summary.get("figures", {})

    rows = []
    paths = []
    macro_instances = set()
    for mode in MODES:
        for corner in CORNERS:
            folder = args.out / "timing" / mode / corner
            for name in ("setup.rpt", "hold.rpt", "sta.log", "sta.tsv"):
                if not (folder / name).is_file():
                    raise InputError(f"missing {folder / name}")
            if "SCRIPT FINISHED" not in (folder / "sta.log").read_text().splitlines():
                raise InputError(f"{folder / 'sta.log'} does not show the timing script finished")
            worst, tns, macros = read_tsv(folder / "sta.tsv")
            macro_instances |= macros
            for check, figure in (("max", "setup"), ("min", "hold")):
                key = f"{figure}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise InputError(f"{summary_path} has no figure {key}")
                if abs(figures[key] - worst[check]) > 1e-6:
                    raise InputError(f"{key} is {figures[key]} in {summary_path} and {worst[check]} in "
                                     f"{folder / 'sta.tsv'}")
            for name, check in (("setup.rpt", "max"), ("hold.rpt", "min")):
                found = read_report(folder / name, mode, corner)
                slacks = [p["slack"] for p in found if p["type"] == check]
                if not slacks or abs(min(slacks) - worst[check]) > 0.00006:
                    raise InputError(f"{folder / name} does not hold the worst {check} path of {folder / 'sta.tsv'}")
                paths += found
            rows.append((mode, corner, figures[f"setup_slack_{mode}_{corner}_ns"], tns["max"],
                         figures[f"hold_slack_{mode}_{corner}_ns"], tns["min"]))

    if args.def_file:
        def_path = args.def_file
        if not def_path.is_file():
            raise InputError(f"missing {def_path}")
        digest = sha256(def_path)
        read = [name for name, value in summary.get("inputs", {}).items() if name.endswith(".def")]
        if not any(summary["inputs"][name] == digest for name in read):
            raise InputError(f"{def_path} is not the DEF that sign-off read ({', '.join(read) or 'none listed'})")
    else:
        found = sorted((args.out / "layout").glob("*.def"))
        if len(found) != 1:
            raise InputError(f"expected one DEF in {args.out / 'layout'}, found {len(found)}")
        def_path = found[0]

    selected = {check: worst_paths(paths, check, WORST_COUNT) for check in ("max", "min")}
    wanted = set(macro_instances)
    for group in selected.values():
        for path, _ in group:
            info = analyse(path, macro_instances)
            wanted |= {path["start"], path["end"], *info["stages"]}
    floorplan = Floorplan(read_def(def_path, wanted), macro_instances, args.lef_dir)

    title = f"Sign-off timing of {args.run}"
    print(title)
    print("-" * len(title))
    print()
    layout = "the final DEF that it read" if args.def_file else "the DEF that it wrote of the layout"
    print(f"Printed by scripts/signoff_timing.py from the sign-off output of {args.run} "
          f"(sign-off {summary.get('version', 'of unknown version')}) and {layout}. "
          "Setup covers every max-delay check (setup, recovery, latch and output), hold every min-delay one, "
          "and TNS is summed over endpoints. Places are cell origins in um.")
    print()
    header = ("Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Hold WNS (ps)", "Hold TNS (ps)")
    body = [(mode, corner, signed(setup), f"{ps(setup_tns):.1f}", signed(hold), f"{ps(hold_tns):.1f}")
            for mode, corner, setup, setup_tns, hold, hold_tns in rows]
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print_paths(f"Worst setup paths of {args.run}", selected["max"], floorplan, macro_instances)
    print_paths(f"Worst hold paths of {args.run}", selected["min"], floorplan, macro_instances)


if __name__ == "__main__":
    # The excerpt is held back until every input has been read, so that a
    # failure leaves no partial table on the output.
    excerpt = io.StringIO()
    try:
        with contextlib.redirect_stdout(excerpt):
            main()
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"signoff_timing.py: {error}", file=sys.stderr)
        sys.exit(1)
    except SystemExit:
        sys.stdout.write(excerpt.getvalue())
        raise
    sys.stdout.write(excerpt.getvalue())
