#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import time
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import numpy as np

# UNITS
# Patterns match the flat instance names with the DEF escapes removed.
UNITS = [
    ("lane0", "LANE 0", (31, 119, 180), [r"g_lane\[0\]\."]),
    ("lane1", "LANE 1", (107, 174, 214), [r"g_lane\[1\]\."]),
    ("reassembly", "REASSEMBLY, INGRESS", (255, 127, 14), [r"u_reassembly\.", r"u_ingress\."]),
    ("crossbar", "CROSSBAR", (44, 160, 44), [r"u_xbar\."]),
    ("banks", "BANK LOGIC", (214, 39, 40), [r"g_bank\[\d+\]\."]),
    ("report", "REPORT", (148, 103, 189), [r"u_report\."]),
    ("tap", "TAP", (227, 119, 194), [r"u_tap\."]),
    ("mbist", "MBIST", (188, 189, 34), [r"u_mbist\."]),
    ("control", "RESET, CONFIG, SCAN", (23, 190, 207),
     [r"u_reset\.", r"u_config\.", r"u_scan_bypass\.", r"scan_lockup_", r"(?!clockgate\$)[^.]+\$_"]),
]
OTHERS = [
    ("clock", "CLOCK TREE", (64, 64, 64), [r"clkbuf_", r"macro_clock_"]),
    ("shared", "SHARED BUFFERS", (150, 150, 150), []),
    ("spare", "SPARE CELLS", (140, 86, 75), [r"spare_"]),
    ("taps", "TAPS, END CAPS", (105, 105, 105), []),
    ("fill", "FILL", (232, 232, 232), []),
]
CLASSES = UNITS + OTHERS
CLASS_INDEX = {key: index for index, (key, *_) in enumerate(CLASSES)}
UNIT_COUNT = len(UNITS)

# Names the netlist and the layout tool give to cells of no module. Such a
# cell takes the unit of the cells it drives, or else of its drivers. A
# register clock gate that synthesis made drives a clock net and so joins
# the clock tree.
GENERATED = re.compile(r"_\d+_$|(remap|place|rebuffer|hold|split|wire|load_slew|input|output|max_length|fanout)\d"
                       r"|clone_|scan_en_|clockgate\$_")

# Scan pins join units that share a chain, so they vote only for cells that
# drive nothing else. Clock pins never vote.
UNVOTED_PINS = {"SI", "SE"}

MACRO_LABELS = {"banks": "BANK {}", "lane0": "LANE {} RING", "lane1": "LANE {} RING", "reassembly": "CONTEXT"}

# PICTURE
WIDTH = 1200
MARGIN = 16
TITLE_HEIGHT = 22
LEGEND_HEIGHT = 20
MACRO_TEXT = 18
LEGEND_COLUMNS = 3
LEGEND_ROW = 36
SWATCH = 24
PAGE = (255, 255, 255)
INK = (40, 40, 40)
MACRO_LINE = (60, 60, 60)
MACRO_TINT = 0.3


def fail(message):
    print(f"units_picture: {message}")
    sys.exit(1)


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        master = pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                try:
                    if not words or (master is None and words[0] != "MACRO"):
                        continue
                    if words[0] == "MACRO":
                        master = {"class": "", "size": None, "pins": {}, "clock": set()}
                        masters[words[1]] = master
                    elif words[0] == "CLASS" and pin is None:
                        master["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        master["pins"][pin] = "INPUT"
                    elif words[0] == "DIRECTION" and pin is not None:
                        master["pins"][pin] = words[1]
                    elif words[0] == "USE" and words[1] == "CLOCK" and pin is not None:
                        master["clock"].add(pin)
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    return masters


# DEF
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"\s[+;]|^[+;]")


def read_def(path):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    design = dbu = die = section = None
    components = []
    unplaced = 0
    nets = []
    statement = ""
    connecting = False
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                words = text.split()
                if section is None:
                    if words[0] == "DESIGN":
                        design = words[1]
                    elif words[0] == "UNITS":
                        dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        xs, ys = zip(*[(int(x), int(y)) for x, y in POINT.findall(text)])
                        if len(xs) < 2:
                            raise ValueError
                        die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue

                if words[0] == "END":
                    if words[1] != section:
                        raise ValueError
                    section = None
                    continue

                # COMPONENTS
                if section == "COMPONENTS":
                    statement = f"{statement} {text}" if statement else text
                    if not statement.endswith(";"):
                        continue
                    words = statement.split()
                    placement = PLACEMENT.search(statement)
                    if words[0] != "-" or len(words) < 3:
                        raise ValueError
                    if placement:
                        components.append((words[1].replace("\\", ""), words[2], int(placement[2]),
                                           int(placement[3]), placement[4]))
                    elif re.search(r"\b(PLACED|FIXED|COVER)\b", statement):
                        raise ValueError
                    else:
                        unplaced += 1
                    statement = ""
                    continue

                # NETS
                # Only the connections ahead of the first option are read,
                # because the routing after them has points in the same brackets.
                if words[0] == "-":
                    nets.append([[], False])
                    connecting = True
                    text = text.split(None, 2)[2] if len(words) > 2 else ""
                elif words[0] != "(":
                    connecting = False
                if "USE CLOCK" in text:
                    nets[-1][1] = True
                if connecting:
                    head = OPTION.split(text, maxsplit=1)
                    if CONNECTION.sub("", head[0]).strip():
                        raise ValueError
                    nets[-1][0].extend((inst.replace("\\", ""), pin)
                                       for inst, pin in CONNECTION.findall(head[0]) if inst != "PIN")
                    if len(head) > 1:
                        connecting = False
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {text[:80]}")

    if section is not None:
        fail(f"{path}: ends inside {section}")
    if dbu is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA, not a DEF")
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{path}: empty DIEAREA")
    if not components:
        fail(f"{path}: no placed components ({unplaced} unplaced)")
    return design or "?", dbu, die, components, nets


# CLASSES BY NAME AND CONNECTION
def classify(components, nets, masters, limit):
    patterns = [(CLASS_INDEX[key], re.compile("|".join(f"(?:{p})" for p in group)))
                for key, _, _, group in CLASSES if group]
    count = len(components)
    label = np.full(count, -1)
    macro = np.zeros(count, bool)
    named = Counter()
    unknown = []
    index = {}
    for number, (name, master, *_) in enumerate(components):
        index[name] = number
        info = masters.get(master)
        if info is None or info["size"] is None:
            fail(f"master {master} of {name} has no size in the LEF files")
        kind = info["class"]
        if kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            label[number] = CLASS_INDEX["fill"]
            continue
        if kind.startswith(("CORE WELLTAP", "ENDCAP")):
            label[number] = CLASS_INDEX["taps"]
            continue
        macro[number] = kind.startswith("BLOCK")
        for unit, pattern in patterns:
            if pattern.match(name):
                label[number] = unit
                named[unit] += not macro[number]
                break
        else:
            if not GENERATED.match(name):
                unknown.append(name)
    if macro.any() and (label[macro] < 0).any():
        fail(f"macro {components[int(np.flatnonzero(macro & (label < 0))[0])][0]} is in no unit")

    # Drivers and loads of each cell, with scan pins apart
    sinks = [[] for _ in range(count)]
    drivers = [[] for _ in range(count)]
    scan_sinks = [[] for _ in range(count)]
    scan_drivers = [[] for _ in range(count)]
    for pins, is_clock in nets:
        sources, targets, scan_targets = [], [], []
        for name, pin in pins:
            number = index.get(name)
            if number is None:
                fail(f"net pin {name}/{pin} names no component")
            info = masters[components[number][1]]
            direction = info["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} is not on {components[number][1]} ({name})")
            if direction == "OUTPUT":
                sources.append(number)
            elif pin in UNVOTED_PINS:
                scan_targets.append(number)
            elif pin not in info["clock"]:
                targets.append(number)
        for source in sources:
            if is_clock and label[source] < 0:
                label[source] = CLASS_INDEX["clock"]
            sinks[source].extend(targets)
            scan_sinks[source].extend(scan_targets)
        for target in targets:
            drivers[target].extend(sources)
        for target in scan_targets:
            scan_drivers[target].extend(sources)

    # Backward from the cells driven, then forward from the drivers. Cells
    # that drive only scan pins, as the scan enable tree does, come last.
    clock = CLASS_INDEX["clock"]
    resolved = Counter({clock: int((label == clock).sum()) - named[clock]})
    all_drivers = [functional + scan for functional, scan in zip(drivers, scan_drivers)]
    all_sinks = [functional + scan for functional, scan in zip(sinks, scan_sinks)]
    for towards, votes_from in ((drivers, sinks), (sinks, drivers), (all_drivers, all_sinks)):
        frontier = np.flatnonzero((label >= 0) & (label < UNIT_COUNT))
        while len(frontier):
            candidates = {other for number in frontier for other in towards[number] if label[other] < 0}
            found = {}
            for number in candidates:
                votes = Counter(int(label[other]) for other in votes_from[number] if 0 <= label[other] < UNIT_COUNT)
                if votes:
                    found[number] = votes.most_common(1)[0][0]
            for number, unit in found.items():
                label[number] = unit
                resolved[unit] += 1
            frontier = np.fromiter(found, int, len(found))

    unresolved = int((label < 0).sum())
    label[label < 0] = CLASS_INDEX["shared"]
    logic = int((~np.isin(label, [CLASS_INDEX["fill"], CLASS_INDEX["taps"]])).sum())
    if len(unknown) > limit * logic:
        fail(f"{len(unknown)} of {logic} cells match no unit pattern, more than {limit:.1%} "
             f"(first {', '.join(unknown[:5])})")
    if unresolved > limit * logic:
        fail(f"{unresolved} of {logic} cells found no unit by name or through their nets, more than {limit:.1%}")
    return label, macro, named, resolved, unresolved, unknown


# DRAWING
def text_mask(text, height, rotate=False):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text.upper(), 0.001, height / 0.7)
    if rotate:
        region = region.transformed(kdb.Trans(kdb.Trans.R90))
    box = region.bbox()
    columns, rows = box.width() // 1000 + 2, box.height() // 1000 + 2
    area = region.rasterize(kdb.Point(box.left - 500, box.bottom - 500), kdb.Vector(1000, 1000), columns, rows)
    return np.clip(np.array(area, float) / 1e6, 0.0, 1.0)[::-1]


def stamp(image, mask, left, top, colour):
    rows, columns = mask.shape
    top, left = int(round(top)), int(round(left))
    part = image[top:top + rows, left:left + columns]
    alpha = mask[:part.shape[0], :part.shape[1], None]
    part[:] = part * (1.0 - alpha) + np.array(colour, float) * alpha


def cell_areas(boxes, label, columns, rows, classes):
    # Exact area of each cell in each pixel, summed by class
    x0, y0, x1, y1 = boxes.T
    left, top = np.floor(x0).astype(int), np.floor(y0).astype(int)
    span_x = np.ceil(x1).astype(int) - left
    span_y = np.ceil(y1).astype(int) - top
    pixels, weights = [], []
    for dy in range(int(span_y.max())):
        for dx in range(int(span_x.max())):
            part = np.flatnonzero((span_x > dx) & (span_y > dy))
            row, column = top[part] + dy, left[part] + dx
            height = np.clip(np.minimum(y1[part], row + 1) - np.maximum(y0[part], row), 0.0, 1.0)
            width = np.clip(np.minimum(x1[part], column + 1) - np.maximum(x0[part], column), 0.0, 1.0)
            inside = (row >= 0) & (row < rows) & (column >= 0) & (column < columns)
            pixels.append(((row * columns + column) * classes + label[part])[inside])
            weights.append((width * height)[inside])
    total = np.bincount(np.concatenate(pixels), np.concatenate(weights), rows * columns * classes)
    return total.reshape(rows, columns, classes)


def draw(design, dbu, die, components, masters, label, macro, path, width):
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    scale = (width - 2 * MARGIN) / die_width
    die_rows = int(round(die_height * scale))
    die_top = MARGIN + int(TITLE_HEIGHT * 1.8)
    legend = [index for index in range(len(CLASSES)) if (label[~macro] == index).any()]
    legend_rows = -(-(len(legend) + macro.any()) // LEGEND_COLUMNS)
    height = die_top + die_rows + MARGIN + legend_rows * LEGEND_ROW + MARGIN
    image = np.empty((height, width, 3))
    image[:] = PAGE

    # Cells
    boxes = []
    for name, master, x, y, orient in components:
        size_x, size_y = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left, bottom = (x - die[0]) / dbu, (y - die[1]) / dbu
        boxes.append((left * scale, (die_height - bottom - size_y) * scale,
                      (left + size_x) * scale, (die_height - bottom) * scale))
    boxes = np.array(boxes)
    cells = ~macro
    areas = cell_areas(boxes[cells], label[cells], width - 2 * MARGIN, die_rows, len(CLASSES))
    palette = np.array([colour for _, _, colour, _ in CLASSES], float)
    total = areas.sum(axis=2, keepdims=True)
    covered = np.minimum(total, 1.0)
    die_image = areas @ palette / np.maximum(total, 1e-9) * covered + np.array(PAGE, float) * (1.0 - covered)
    image[die_top:die_top + die_rows, MARGIN:width - MARGIN] = die_image

    # Macros
    for number in np.flatnonzero(macro):
        name = components[number][0]
        key, _, colour, _ = CLASSES[label[number]]
        x0, y0, x1, y1 = boxes[number].round().astype(int) + [MARGIN, die_top, MARGIN, die_top]
        image[y0:y1, x0:x1] = np.array(PAGE) * (1 - MACRO_TINT) + np.array(colour) * MACRO_TINT
        for line in (image[y0:y0 + 2, x0:x1], image[y1 - 2:y1, x0:x1], image[y0:y1, x0:x0 + 2],
                     image[y0:y1, x1 - 2:x1]):
            line[:] = MACRO_LINE
        text = MACRO_LABELS.get(key, components[number][1]).format(*re.findall(r"\[(\d+)\]", name))
        tall = y1 - y0 > x1 - x0
        for size in range(MACRO_TEXT, 6, -1):
            mask = text_mask(text, size, rotate=tall)
            if mask.shape[0] < y1 - y0 - 6 and mask.shape[1] < x1 - x0 - 6:
                stamp(image, mask, (x0 + x1 - mask.shape[1]) / 2, (y0 + y1 - mask.shape[0]) / 2, INK)
                break

    # Die outline and title
    image[die_top - 1, MARGIN - 1:width - MARGIN + 1] = MACRO_LINE
    image[die_top + die_rows, MARGIN - 1:width - MARGIN + 1] = MACRO_LINE
    image[die_top - 1:die_top + die_rows + 1, MARGIN - 1] = MACRO_LINE
    image[die_top - 1:die_top + die_rows + 1, width - MARGIN] = MACRO_LINE
    size = f"{die_width:.3f}".rstrip("0").rstrip("."), f"{die_height:.3f}".rstrip("0").rstrip(".")
    stamp(image, text_mask(f"{design}   die {size[0]} x {size[1]} um", TITLE_HEIGHT), MARGIN, MARGIN, INK)

    # Legend
    column_width = (width - 2 * MARGIN) // LEGEND_COLUMNS
    entries = [(CLASSES[index][1], CLASSES[index][2], False) for index in legend]
    if macro.any():
        entries.append(("SRAM MACRO", None, True))
    for number, (text, colour, outlined) in enumerate(entries):
        left = MARGIN + (number % LEGEND_COLUMNS) * column_width
        top = die_top + die_rows + MARGIN + (number // LEGEND_COLUMNS) * LEGEND_ROW
        if outlined:
            image[top:top + SWATCH, left:left + SWATCH] = MACRO_LINE
            image[top + 2:top + SWATCH - 2, left + 2:left + SWATCH - 2] = PAGE
        else:
            image[top:top + SWATCH, left:left + SWATCH] = colour
        mask = text_mask(text, LEGEND_HEIGHT)
        stamp(image, mask, left + SWATCH + 10, top + (SWATCH - mask.shape[0]) / 2, INK)

    write_png(path, np.clip(image, 0, 255).round().astype(np.uint8))


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed layout with its cells coloured by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("image", metavar="PNG")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=WIDTH)
    parser.add_argument("--limit", type=float, default=0.01,
                        help="largest share of cells with a name of no pattern, or with no unit at all")
    args = parser.parse_args()
    start = time.time()

    masters = read_lef(args.lef)
    design, dbu, die, components, nets = read_def(args.def_file)
    label, macro, named, resolved, unresolved, unknown = classify(components, nets, masters, args.limit)
    draw(design, dbu, die, components, masters, label, macro, args.image, args.width)

    # SUMMARY
    print(f"{'class':12} {'by name':>8} {'by net':>8} {'cells':>8}  patterns")
    for index, (key, _, _, group) in enumerate(CLASSES):
        total = int((label[~macro] == index).sum())
        print(f"{key:12} {named[index]:8} {resolved[index]:8} {total:8}  {' '.join(group)}")
    print(f"{'macros':12} {int(macro.sum()):8}")
    print(f"{len(unknown)} cells matched no pattern, {unresolved} found no unit through their nets")
    print(f"wrote {args.image} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
