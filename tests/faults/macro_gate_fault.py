#!/usr/bin/env python3

import argparse
import collections
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = (
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "fakeram_256x128.lib",
    "fakeram_256x64.lib",
    "fakeram7_64x28.lib",
)
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
CLOCK_DEPTH = 16        # cells between a macro's clk pin and its gate
CONE_CELLS = 400        # cells in one cone before the query gives up
CONE_DEPTH = 4          # logic levels of a cone at most
ENABLE_SOURCES = 10     # inputs of the gate enable's truth table at most
CHIP_ENABLE_SOURCES = 12
ENTRIES = 12            # inputs that join the BIST leg at most


def fail(message):
    print(f"macro_gate_fault: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# One library view for every threshold flavour of a cell
def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


# LIBERTY FUNCTIONS
# Precedence from high to low: ! and ', ^, * & and juxtaposition, + |.
TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function {text!r}")
        position = match.end()
        for kind in ("name", "const", "op"):
            if match.group(kind) is not None:
                tokens.append((kind, match.group(kind)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def unary():
        kind, value = peek()
        if value == "!":
            take()
            return ("not", unary())
        if kind == "name":
            take()
            tree = ("var", value)
        elif kind == "const":
            take()
            tree = ("const", value == "1")
        elif value == "(":
            take()
            tree = disjunction()
            if take()[1] != ")":
                raise ValueError(f"unbalanced function {text!r}")
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek()[1] == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        terms = [unary()]
        while peek()[1] == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
            elif not (kind in ("name", "const") or value in ("!", "(")):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                if cell is None:
                    match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        cell = cells.setdefault(base_cell(match.group(1)), Cell())
                        cell_depth = depth
                elif pin is None and depth == cell_depth + 1:
                    match = re.match(r'(pin|bus)\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                        cell.sequential = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match and match.group(1) == "direction":
                        cell.directions[pin] = match.group(2).strip()
                    elif match:
                        cell.functions[pin] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for name, cell in cells.items():
        for pin, text in list(cell.functions.items()):
            try:
                tree = parse_function(text)
            except ValueError as error:
                fail(f"{name}: {error}")
            # Functions of internal states (IQN) belong to sequential cells.
            if variables(tree) <= set(cell.inputs()):
                cell.functions[pin] = tree
            else:
                del cell.functions[pin]
                cell.sequential = True
    return cells


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}          # instance -> cell
        self.places = {}         # instance -> (x, y)
        self.nets = {}           # net -> [(instance, pin, line)]
        self.net_lines = {}      # net -> first line
        self.pin_nets = {}       # (instance, pin) -> net
        section = None
        statement = []
        start = 0
        with open(path) as stream:
            for number, line in enumerate(stream):
                text = line.strip()
                if section is None:
                    match = re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", text)
                    if match:
                        section = match.group(1)
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if text.startswith("- "):
                    statement = []
                    start = number
                statement.append((number, text))
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        self.component(statement)
                    else:
                        self.net(statement, start)
                    statement = []
        if not self.cells or not self.nets:
            fail(f"{path}: no COMPONENTS or NETS section")

    def component(self, statement):
        text = " ".join(part for _, part in statement)
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if not match:
            fail(f"{self.path}:{statement[0][0] + 1}: unparsed component")
        self.cells[match.group(1)] = match.group(2)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if place:
            self.places[match.group(1)] = (int(place.group(1)), int(place.group(2)))

    def net(self, statement, start):
        match = re.match(r"-\s+(\S+)", statement[0][1])
        if not match:
            fail(f"{self.path}:{start + 1}: unparsed net")
        name = match.group(1)
        connections = []
        for number, text in statement:
            if number == start:
                text = text[match.end():]
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                connections.append((instance, pin, number))
                self.pin_nets[(instance, pin)] = name
            if len(head) > 1:
                break
        self.nets[name] = connections
        self.net_lines[name] = start

    # Each move takes a pin off one net and puts it on another.
    def write(self, target, moves):
        drops = {}
        adds = {}
        for instance, pin, old, new in moves:
            line = next(number for inst, p, number in self.nets[old] if (inst, p) == (instance, pin))
            drops.setdefault(line, []).append(f"( {instance} {pin} )")
            adds.setdefault(self.net_lines[new], []).append((new, f"( {instance} {pin} )"))
        temporary = target.with_name(target.name + ".part")
        with open(self.path) as source, open(temporary, "w") as stream:
            for number, line in enumerate(source):
                for token in drops.get(number, []):
                    if token not in line:
                        fail(f"{self.path}:{number + 1}: {token} not found")
                    line = line.replace(f" {token}" if f" {token}" in line else token, "", 1)
                for net, token in adds.get(number, []):
                    head = f"- {net}"
                    at = line.index(head) + len(head)
                    line = f"{line[:at]} {token}{line[at:]}"
                stream.write(line)
        temporary.replace(target)


# QUERIES
class Design:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library

    def cell(self, instance):
        name = self.layout.cells.get(instance)
        return self.library.get(base_cell(name)) if name else None

    def direction(self, instance, pin):
        if instance == "PIN":
            return "input"
        cell = self.cell(instance)
        if cell is None:
            return None
        return cell.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def driver(self, net):
        drivers = []
        for instance, pin, _ in self.layout.nets.get(net, []):
            if instance == "PIN":
                drivers.append((instance, pin))
                continue
            if self.cell(instance) is None:
                fail(f"no library view of {self.layout.cells.get(instance)} ({plain(instance)}) on net {plain(net)}")
            if self.direction(instance, pin) == "output":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            fail(f"net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [(instance, pin) for instance, pin, _ in self.layout.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "input"]

    def net_of(self, instance, pin):
        net = self.layout.pin_nets.get((instance, pin))
        if net is None:
            fail(f"pin {pin} of {plain(instance)} is on no net")
        return net

    # A buffer or inverter: one input and a function of it alone.
    def single_input(self, instance):
        cell = self.cell(instance)
        if cell is None or cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        if cell.outputs()[0] not in cell.functions:
            return None
        return cell.inputs()[0]

    def is_gate(self, instance):
        cell = self.cell(instance)
        return cell is not None and GATE_PINS <= set(cell.directions) and cell.directions["GCLK"] == "output"

    def macro(self, name):
        name = plain(name).rstrip(".")
        found = []
        for instance, cell_name in self.layout.cells.items():
            cell = self.library.get(base_cell(cell_name))
            if cell is None or not {"clk", "ce_in"} <= set(cell.directions):
                continue
            path = plain(instance)
            if path == name or path.startswith(name + "."):
                found.append(instance)
        if len(found) != 1:
            fail(f"{len(found)} macros match {name!r}: {', '.join(plain(i) for i in found) or 'none'}")
        return found[0]

    def clock_gate(self, macro):
        net = self.net_of(macro, "clk")
        path = []
        for _ in range(CLOCK_DEPTH):
            instance, pin = self.driver(net)
            if instance == "PIN":
                fail(f"clock of {plain(macro)} comes from port {pin}, through {len(path)} cells, with no gate")
            if self.is_gate(instance):
                return instance, path
            source = self.single_input(instance)
            if source is None:
                fail(f"clock of {plain(macro)} comes from {self.layout.cells[instance]} {plain(instance)}, "
                     f"which is neither a buffer nor a clock gate")
            path.append(instance)
            net = self.net_of(instance, source)
        fail(f"no clock gate within {CLOCK_DEPTH} cells of {plain(macro)} clk")

    def tie(self, value, near):
        function = ("const", value)
        candidates = []
        for instance, cell_name in self.layout.cells.items():
            cell = self.library.get(base_cell(cell_name))
            if cell is None or cell.inputs() or len(cell.outputs()) != 1:
                continue
            pin = cell.outputs()[0]
            net = self.layout.pin_nets.get((instance, pin))
            if cell.functions.get(pin) != function or net is None or instance not in self.layout.places:
                continue
            x, y = self.layout.places[instance]
            candidates.append((abs(x - near[0]) + abs(y - near[1]), plain(instance), instance, net))
        if not candidates:
            fail(f"no tie cell with a net drives {int(value)} in {self.layout.path}")
        distance, _, instance, net = min(candidates)
        return instance, net, distance

    # The deepest cone of a net whose truth table stays small
    def small_cone(self, net, sources):
        for depth in range(CONE_DEPTH, 0, -1):
            cone = Cone(self, net, depth)
            if len(cone.sources) <= sources:
                return cone
        fail(f"even one level of logic before {plain(net)} has more than {sources} inputs")


# The combinational cone of a net, cut at sequential cells, ports, macros,
# ties and after a number of logic levels. Buffers and inverters count as no
# level, so a cut never falls inside a buffer chain.
class Cone:
    def __init__(self, design, net, depth):
        self.design = design
        self.net = net
        self.drivers = {}
        self.outputs = {}
        self.sources = set()
        done = set()
        pending = collections.deque([(net, 0)])
        while pending:
            current, level = pending.popleft()
            if current in done:
                continue
            done.add(current)
            instance, pin = design.driver(current)
            cell = None if instance == "PIN" else design.cell(instance)
            if cell is None or cell.sequential or pin not in cell.functions:
                self.sources.add(current)
                continue
            inputs = sorted(variables(cell.functions[pin]))
            step = 0 if len(inputs) == 1 else 1
            if level + step > depth:
                self.sources.add(current)
                continue
            self.drivers[current] = (instance, cell.functions[pin])
            self.outputs[instance] = current
            if len(self.drivers) > CONE_CELLS:
                fail(f"the cone of {plain(net)} has more than {CONE_CELLS} cells")
            for input_pin in inputs:
                entry = (design.net_of(instance, input_pin), level + step)
                if step:
                    pending.append(entry)
                else:
                    pending.appendleft(entry)

    def value(self, values, forced=None, net=None, memo=None):
        net = net or self.net
        memo = {} if memo is None else memo
        if net in values:
            return values[net]
        if net not in memo:
            instance, function = self.drivers[net]
            inputs = {}
            for pin in variables(function):
                if forced and (instance, pin) in forced:
                    inputs[pin] = forced[(instance, pin)]
                else:
                    inputs[pin] = self.value(values, forced, self.design.net_of(instance, pin), memo)
            memo[net] = evaluate(function, inputs)
        return memo[net]

    # Every assignment of the sources and of extra nets, with some held
    def assignments(self, held, extra=()):
        free = sorted((self.sources | set(extra)) - set(held))
        for bits in itertools.product((False, True), repeat=len(free)):
            values = dict(zip(free, bits))
            values.update(held)
            yield values

    def constant(self, held, expected):
        return all(self.value(values) == expected for values in self.assignments(held))

    def depends(self, on, held):
        for values in self.assignments(held, extra=(on,)):
            if values[on]:
                continue
            if self.value(values) != self.value(dict(values, **{on: True})):
                return True
        return False

    def nets(self, start):
        seen = set()
        pending = [start]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.drivers:
                instance, function = self.drivers[current]
                pending.extend(self.design.net_of(instance, pin) for pin in variables(function))
        return seen


# CHIP-ENABLE LEG
# The BIST leg is the source that opens the gate by itself and, when it does,
# also cuts the macro's ce_in off from a source that both ce_in and the gate
# follow otherwise. That source is the chip enable. The leg that carries it is the
# set of inputs where logic without the BIST leg joins it: held at constants,
# they leave the gate following the BIST leg alone.
def chip_enable_leg(design, gate, macro):
    enable = design.small_cone(design.net_of(gate, "ENA"), ENABLE_SOURCES)
    chip_enable = design.small_cone(design.net_of(macro, "ce_in"), CHIP_ENABLE_SOURCES)

    bist = []
    for source in sorted(enable.sources & chip_enable.sources):
        for level in (False, True):
            if not enable.constant({source: level}, True):
                continue
            followed = [other for other in sorted(enable.sources - {source})
                        if enable.depends(other, {source: not level})
                        and chip_enable.depends(other, {source: not level})
                        and not chip_enable.depends(other, {source: level})]
            if followed:
                bist.append((source, level, followed))
    if len(bist) != 1:
        fail(f"{len(bist)} BIST legs found in the enable of {plain(gate)} "
             f"({', '.join(plain(s) for s, _, _ in bist) or 'none'}), so it has no separate chip-enable leg")
    source, level, followed = bist[0]

    # Every input where logic without the BIST leg joins a path that carries it
    carriers = [net for net in enable.drivers if source in enable.nets(net)]
    distance = {enable.net: 0}
    pending = [enable.net]
    while pending:
        current = pending.pop(0)
        if current in enable.drivers:
            instance, function = enable.drivers[current]
            for pin in sorted(variables(function)):
                net = design.net_of(instance, pin)
                if net not in distance:
                    distance[net] = distance[current] + 1
                    pending.append(net)
    entries = sorted({(distance[net], instance, pin) for net in carriers
                      for instance, function in [enable.drivers[net]] for pin in variables(function)
                      if source not in enable.nets(design.net_of(instance, pin))})
    entries = [(instance, pin) for _, instance, pin in entries]
    if not entries or len(entries) > ENTRIES:
        fail(f"{len(entries)} inputs join the BIST leg of {plain(gate)}")

    def follows_bist(forced, values=None):
        return all(enable.value(assignment, forced) == (assignment[source] == level)
                   for assignment in (values or enable.assignments({})))

    quick = [dict({net: False for net in enable.sources}, **{source: value}) for value in (False, True)]

    def solve(inputs):
        for levels in itertools.product((False, True), repeat=len(inputs)):
            forced = dict(zip(inputs, levels))
            if follows_bist(forced, quick) and follows_bist(forced):
                return forced
        return None

    # Ties inside the logic that drives ENA alone are tried first, because a
    # tie on a cell with other loads changes them too.
    private = {enable.net}
    changed = True
    while changed:
        changed = False
        for net in enable.drivers:
            if net in private:
                continue
            loads = design.loads(net)
            if loads and all(instance in enable.outputs and enable.outputs[instance] in private
                             for instance, _ in loads):
                private.add(net)
                changed = True
    inside = [(instance, pin) for instance, pin in entries if enable.outputs[instance] in private]
    forced = solve(inside) if inside else None
    if forced is None:
        forced = solve(entries)
        if forced is None:
            fail(f"no constants on the {len(entries)} inputs that join the BIST leg of {plain(gate)} "
                 f"leave it following {plain(source)} alone")

    # Ties that change nothing are left off, the farthest first.
    for key in reversed(list(forced)):
        trial = {other: value for other, value in forced.items() if other != key}
        if trial and follows_bist(trial):
            forced = trial
    widened = sorted({instance for instance, _ in forced if enable.outputs[instance] not in private})
    return source, level, followed, forced, widened


def main():
    parser = argparse.ArgumentParser(description="Plant a macro clock gate fault in a routed DEF.")
    parser.add_argument("--def", dest="design", required=True, type=Path, help="final DEF")
    parser.add_argument("--macro", required=True, help="instance of the macro or its wrapper, e.g. g_bank[3]")
    parser.add_argument("--fault", choices=("closed", "chip-enable"), default="closed",
                        help="closed: ENA tied low; chip-enable: only the chip-enable leg of ENA held low")
    parser.add_argument("--out", type=Path, help="damaged copy; without it the DEF is changed in place")
    parser.add_argument("--liberty", type=Path, nargs="*", help="cell libraries, by default the kit's")
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"missing DEF {args.design}")
    library = read_liberty(args.liberty or [KIT / name for name in LIBERTY])
    layout = Layout(args.design)
    design = Design(layout, library)

    macro = design.macro(args.macro)
    gate, buffers = design.clock_gate(macro)
    enable = design.net_of(gate, "ENA")
    print(f"macro {plain(macro)} ({layout.cells[macro]}), clocked by {plain(gate)} ({layout.cells[gate]}) "
          f"through {len(buffers)} buffers, ENA on {plain(enable)}")
    near = layout.places.get(gate, (0, 0))

    moves = []
    if args.fault == "closed":
        tie, tie_net, distance = design.tie(False, near)
        moves.append((gate, "ENA", enable, tie_net))
        print(f"closed: ENA of {plain(gate)} moved from {plain(enable)} to {plain(tie_net)} "
              f"of {plain(tie)} ({layout.cells[tie]}, {distance / 1000:.1f} um away)")
    else:
        source, level, followed, legs, widened = chip_enable_leg(design, gate, macro)
        print(f"chip-enable: the BIST leg {plain(source)} opens the gate at {int(level)} and then cuts ce_in off "
              f"from {', '.join(plain(s) for s in followed)}")
        if widened:
            print(f"chip-enable: note that the ties also change the other loads of "
                  f"{', '.join(plain(i) for i in widened)}")
        for (instance, pin), value in legs.items():
            tie, tie_net, distance = design.tie(value, layout.places.get(instance, near))
            net = design.net_of(instance, pin)
            moves.append((instance, pin, net, tie_net))
            print(f"chip-enable: pin {pin} of {plain(instance)} ({layout.cells[instance]}) moved from "
                  f"{plain(net)} to {plain(tie_net)} of {plain(tie)} ({layout.cells[tie]}, {int(value)}, "
                  f"{distance / 1000:.1f} um away)")

    target = args.out or args.design
    target.parent.mkdir(parents=True, exist_ok=True)
    layout.write(target, moves)
    print(f"macro_gate_fault: wrote {target}")


if __name__ == "__main__":
    main()
