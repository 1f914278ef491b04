#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk_core", "adc_clk", "spi_sclk"]
CORE = "u_core"
CORE_UNIT = "rx_core"
GROUPS = ["clock", "sequential", "combinational", "macro", "pad", "physical"]
SCAN = "scan"
SPARE_PREFIX = "spare_"
LOCKUP_PREFIX = "scan_lockup_"
CLOCK_NAMES = re.compile(r"clkbuf_|clkload")
NO_CLOCK = "(none)"


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^(){};]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;)'
    r'|(?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;?)'
    r'|(?P<other>\S)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.test_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.pad = False
        self.filler = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def tie(self):
        outputs = self.outputs()
        return bool(outputs) and not self.inputs() and \
            all(self.functions.get(pin, "").strip('"') in ("0", "1") for pin in outputs)

    def physical(self):
        return not self.pad and (self.filler or not self.outputs())

    def buffer(self):
        return len(self.inputs()) == 1 and len(self.outputs()) == 1 and not self.sequential


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path, errors="replace") as library:
            text = library.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("group")
                name = match.group("args").strip().strip('"')
                parent = stack[-1][0] if stack else None
                if group == "cell" and parent == "library":
                    cell = Cell(name)
                    if name not in cells:
                        cells[name] = cell
                    found += 1
                elif cell is not None and parent == "cell":
                    if group in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.sequential = True
                    elif group == "memory":
                        cell.macro = True
                    elif group in ("pin", "bus"):
                        cell.pins.setdefault(name, None)
                stack.append((group, name))
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path}: unbalanced '}}'")
                if stack.pop()[0] == "cell":
                    cell = None
            elif match.group("attr") and cell is not None and len(stack) >= 2:
                key = match.group("key")
                value = match.group("value").strip().strip('"')
                group, name = stack[-1]
                parent = stack[-2][0]
                if group == "cell":
                    if key == "pad_cell" and value == "true":
                        cell.pad = True
                    elif key in ("is_filler_cell", "is_decap_cell") and value == "true":
                        cell.filler = True
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                elif group in ("pin", "bus") and parent == "cell":
                    if key == "direction":
                        cell.pins[name] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(name)
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.test_pins.add(name)
                    elif key == "function":
                        cell.functions[name] = value
                elif group == "pin" and parent == "bus" and key == "direction":
                    bus = stack[-2][1]
                    if cell.pins.get(bus) is None:
                        cell.pins[bus] = value
                elif group == "pin" and parent == "test_cell" and key == "signal_type" \
                        and value in ("test_scan_in", "test_scan_enable"):
                    cell.test_pins.add(name)
        if stack:
            raise CheckError(f"{path}: ends inside group {stack[-1][0]}")
        if not found:
            raise CheckError(f"{path}: no cell in the liberty file")
    return cells


# netlist

VERILOG_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|\[\s*(?P<bit>\d+)\s*\]"
    r"|(?P<range>\[\s*(\d+)\s*:\s*(\d+)\s*\])"
    r"|(?P<punct>[(){},;.=#])"
    r"|(?P<bad>\S)")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = []
        self.cells = []
        self.connections = []
        self.aliases = {}


def tokens_of(path):
    with open(path, errors="replace") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected '{match.group(0)}'")
        if kind in ("escaped", "name"):
            tokens.append(("id", match.group(kind)))
        elif kind == "bit":
            tokens.append(("bit", int(match.group("bit"))))
        elif kind == "range":
            tokens.append(("range", tuple(int(bound) for bound in re.findall(r"\d+", match.group(0)))))
        elif kind == "constant":
            tokens.append(("const", match.group(0)))
        else:
            tokens.append(("punct", match.group(0)))
    return tokens


def read_netlist(path):
    tokens = tokens_of(path)
    netlist = Netlist()
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a statement of module {netlist.top}")
        token = tokens[position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise CheckError(f"{path}: expected {value or kind} but read '{token[1]}' "
                             f"(token {position}, module {netlist.top})")
        position += 1
        return token[1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def net():
        name = take("id")
        if peek()[0] == "bit":
            name += f"[{take('bit')}]"
        elif peek()[0] == "range":
            raise CheckError(f"{path}: part-select of {name} is not read")
        return name

    def expression():
        if peek() == ("punct", "{"):
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ("punct", ","):
                    take()
                    continue
                take("punct", "}")
                return bits
        if peek()[0] == "const":
            take()
            return [None]
        return [net()]

    modules = 0
    closed = False
    while position < len(tokens):
        word = take("id")
        if word == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path}: a second module {peek()[1]}, where one flat module was expected")
            netlist.top = take("id")
            take("punct", "(")
            while peek() != ("punct", ")"):
                take()
            take()
            take("punct", ";")
        elif word in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[0] == "range":
                msb, lsb = take("range")
                step = 1 if lsb >= msb else -1
                bits = range(msb, lsb + step, step)
            while True:
                name = take("id")
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if word != "wire":
                    for each in names:
                        netlist.ports[each] = word
                if peek() == ("punct", ","):
                    take()
                    continue
                take("punct", ";")
                break
        elif word == "assign":
            left = expression()
            take("punct", "=")
            right = expression()
            take("punct", ";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif word == "endmodule":
            closed = True
        else:
            if peek() == ("punct", "#"):
                raise CheckError(f"{path}: parameters on cell {word} are not read")
            instance = take("id")
            take("punct", "(")
            pins = []
            while peek() != ("punct", ")"):
                take("punct", ".")
                pin = take("id")
                take("punct", "(")
                bits = [] if peek() == ("punct", ")") else expression()
                take("punct", ")")
                pins.append((pin, bits))
                if peek() == ("punct", ","):
                    take()
            take()
            take("punct", ";")
            netlist.instances.append(instance)
            netlist.cells.append(word)
            netlist.connections.append(pins)
    if netlist.top is None:
        raise CheckError(f"{path}: no module")
    if not closed:
        raise CheckError(f"{path}: module {netlist.top} has no endmodule")
    if not netlist.instances:
        raise CheckError(f"{path}: module {netlist.top} has no instance")
    return netlist


# power table

def read_table(path):
    rows = []
    seen = set()
    with open(path, errors="replace") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}:1: header is {' '.join(header)!r}, expected {' '.join(COLUMNS)!r}")
        for number, line in enumerate(table, 2):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}: {line[:120]!r}")
            name = fields[0].replace("\\", "")
            if not name or not fields[1]:
                raise CheckError(f"{path}:{number}: empty instance or cell name")
            values = []
            for column, field in zip(COLUMNS[2:], fields[2:]):
                try:
                    value = float(field)
                except ValueError:
                    raise CheckError(f"{path}:{number}: {column} of {name} is not a number: {field!r}") from None
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{number}: {column} of {name} is {field}")
                values.append(value)
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise CheckError(f"{path}:{number}: total_w of {name} is not the sum of its parts")
            if name in seen:
                raise CheckError(f"{path}:{number}: {name} is listed twice")
            seen.add(name)
            rows.append((name, fields[1], *values))
    if not rows:
        raise CheckError(f"{path}: no instance rows")
    return rows


# design graph

class Design:
    def __init__(self, netlist, cells, rows):
        self.cells = cells
        self.names = [row[0] for row in rows]
        self.types = [row[1] for row in rows]
        self.power = [row[2:] for row in rows]
        self.index = {name: number for number, name in enumerate(self.names)}
        count = len(rows)
        self.in_netlist = [False] * count
        self.pins = [[] for _ in range(count)]
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.port_in = set()
        self.port_out = set()

        def resolve(net):
            hops = 0
            while net in netlist.aliases and hops < 100:
                net = netlist.aliases[net]
                hops += 1
            return net

        for instance, cell_name, pins in zip(netlist.instances, netlist.cells, netlist.connections):
            name = instance.replace("\\", "")
            number = self.index.get(name)
            if number is None:
                raise CheckError(f"{name} ({cell_name}) of the netlist is not in the power table")
            if self.types[number] != cell_name:
                raise CheckError(f"{name} is a {cell_name} in the netlist and a {self.types[number]} in the power table")
            self.in_netlist[number] = True
            cell = cells.get(cell_name)
            for pin, bits in pins:
                if cell is not None and pin not in cell.pins:
                    raise CheckError(f"{name}: {cell_name} has no pin {pin} in the liberty files")
                direction = cell.pins[pin] if cell is not None else None
                for net in bits:
                    if net is None:
                        continue
                    net = resolve(net)
                    self.pins[number].append((pin, net))
                    if direction == "output":
                        self.drivers[net].append((number, pin))
                    else:
                        self.loads[net].append((number, pin))
        for port, direction in netlist.ports.items():
            port = resolve(port)
            if direction == "input":
                self.port_in.add(port)
                self.drivers[port].append((None, port))
            else:
                self.port_out.add(port)
                self.loads[port].append((None, port))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                listed = ", ".join(f"{self.names[number]}.{pin}" if number is not None else pin
                                   for number, pin in drivers)
                raise CheckError(f"net {net} has {len(drivers)} drivers: {listed}")

    def cell(self, number):
        return self.cells.get(self.types[number])

    def outputs(self, number):
        cell = self.cell(number)
        return [net for pin, net in self.pins[number] if cell is not None and cell.pins[pin] == "output"]

    def inputs(self, number):
        cell = self.cell(number)
        return [(pin, net) for pin, net in self.pins[number] if cell is not None and cell.pins[pin] != "output"]


# clock networks

def trace_clocks(design, roots):
    domain_of_node = {}
    sinks_of = collections.defaultdict(list)
    children = collections.defaultdict(list)
    sink_domain = {}
    as_data = collections.Counter()
    for root in roots:
        if root not in design.port_in:
            raise CheckError(f"clock port {root} is not an input of the netlist")
        stack = [(root, None)]
        seen_nets = set()
        while stack:
            net, above = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for number, pin in design.loads.get(net, []):
                if number is None:
                    continue
                cell = design.cell(number)
                if cell is None:
                    continue
                if cell.pad:
                    for output in design.outputs(number):
                        stack.append((output, above))
                elif cell.physical():
                    continue
                elif cell.clock_gate and pin in cell.clock_pins or (cell.buffer() and not cell.macro):
                    if number in domain_of_node and domain_of_node[number] != root:
                        raise CheckError(f"clock cell {design.names[number]} is reached from both "
                                         f"{domain_of_node[number]} and {root}")
                    if number in domain_of_node:
                        continue
                    domain_of_node[number] = root
                    children[above].append(number)
                    for output in design.outputs(number):
                        stack.append((output, number))
                elif pin in cell.clock_pins:
                    if number in sink_domain and sink_domain[number] != root:
                        raise CheckError(f"{design.names[number]} is clocked from both {sink_domain[number]} and {root}")
                    sink_domain[number] = root
                    sinks_of[above].append(number)
                else:
                    as_data[(root, design.names[number], pin)] += 1
    return domain_of_node, children, sinks_of, sink_domain, as_data


# unit assignment

def hierarchy_unit(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    if parts[0] != CORE:
        return False
    return parts[1] if len(parts) > 2 else CORE_UNIT


def family(name):
    if re.fullmatch(r"_\d+_", name):
        return "_N_"
    match = re.match(r"[A-Za-z]+(?:_[a-z]+)*?(?=_?\d|$)", name)
    return (match.group(0) if match else name[:12]) + "*"


def vote(counter):
    ranked = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    leaders = [key for key, value in ranked if value == ranked[0][1]]
    return ranked[0][0], leaders


def assign_cells(design, kinds, owners, domains, units):
    comb = [number for number, kind in enumerate(kinds) if kind == "combinational" and design.in_netlist[number]
            and owners[number] not in ("ties", "spares")]
    comb_set = set(comb)
    anonymous = {number for number in comb if owners[number] is None}
    unit = dict(enumerate(owners))
    domain = dict(enumerate(domains))
    reach = {}
    ticks = {}
    rule = {}
    tied = {}

    def load_votes(number, cone):
        votes = collections.Counter()
        clocks = collections.Counter()
        for net in design.outputs(number):
            for load, pin in design.loads.get(net, []):
                if load is None or load == number:
                    continue
                cell = design.cell(load)
                owner = unit.get(load)
                if load in anonymous:
                    if cone:
                        votes.update(reach.get(load, {}))
                        clocks.update(ticks.get(load, {}))
                    elif owner is not None:
                        votes[owner] += 1
                elif owner in units or owner == SCAN:
                    votes[SCAN if owner == SCAN or pin in cell.test_pins else owner] += 1
                if load in comb_set and cone:
                    if load not in anonymous:
                        clocks.update(ticks.get(load, {}))
                elif domain.get(load) not in (None, NO_CLOCK):
                    clocks[domain[load]] += 1
        return votes, clocks

    def source(driver):
        # back through repeaters that no unit has taken, such as a pad's
        # inverters whose other branch feeds a scan input
        for _ in range(64):
            if unit.get(driver) in units or driver not in comb_set or not design.cell(driver).buffer():
                return driver
            feeders = [feeder for _, net in design.inputs(driver) for feeder, _ in design.drivers.get(net, [])
                       if feeder is not None]
            if len(feeders) != 1:
                return driver
            driver = feeders[0]
        return driver

    def driver_votes(number):
        votes = collections.Counter()
        clocks = collections.Counter()
        for _, net in design.inputs(number):
            for driver, _ in design.drivers.get(net, []):
                if driver is None or driver == number:
                    continue
                origin = source(driver)
                if unit.get(origin) in units:
                    votes[unit[origin]] += 1
                if domain.get(driver) not in (None, NO_CLOCK):
                    clocks[domain[driver]] += 1
        return votes, clocks

    def decide(number, votes, clocks, step):
        if domain.get(number) is None and clocks:
            domain[number] = vote(clocks)[0]
        if number not in anonymous or unit.get(number) is not None:
            return True
        functional = collections.Counter({key: value for key, value in votes.items() if key != SCAN and value})
        if functional:
            chosen, leaders = vote(functional)
            unit[number] = chosen
            if len(leaders) > 1:
                tied[number] = (step, leaders)
            else:
                rule[number] = f"{step}, one unit" if len(functional) == 1 else f"{step}, majority"
            return True
        if votes.get(SCAN):
            unit[number] = SCAN
            rule[number] = f"{step}, test pins only"
            return True
        return False

    # fan-out cones, from the registers back
    pending = {}
    waiting = collections.defaultdict(set)
    for number in comb:
        later = set()
        for net in design.outputs(number):
            for load, _ in design.loads.get(net, []):
                if load in comb_set and load != number:
                    later.add(load)
        pending[number] = len(later)
        for load in later:
            waiting[load].add(number)
    ready = collections.deque(sorted(number for number in comb if pending[number] == 0))
    done = set()
    undecided = []
    while ready:
        number = ready.popleft()
        done.add(number)
        votes, clocks = load_votes(number, True)
        reach[number] = votes
        ticks[number] = clocks
        if not decide(number, votes, clocks, "fan-out"):
            undecided.append(number)
        for driver in sorted(waiting[number]):
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    looped = [number for number in comb if number not in done]

    # drivers, then all neighbours, until nothing changes
    for step, members in (("fan-in", undecided), ("neighbours", looped + undecided)):
        changed = True
        while changed:
            changed = False
            for number in members:
                if unit.get(number) is not None and domain.get(number) is not None:
                    continue
                votes, clocks = driver_votes(number)
                if step == "neighbours":
                    more_votes, more_clocks = load_votes(number, False)
                    votes.update(more_votes)
                    clocks.update(more_clocks)
                before = (unit.get(number), domain.get(number))
                decide(number, votes, clocks, step)
                if (unit.get(number), domain.get(number)) != before:
                    changed = True

    # ties last, when the drivers are known
    for number, (step, leaders) in tied.items():
        votes, _ = driver_votes(number)
        ahead = collections.Counter({key: votes[key] for key in leaders if votes[key]})
        if ahead and len(vote(ahead)[1]) == 1:
            unit[number] = vote(ahead)[0]
            rule[number] = f"{step}, tie split by drivers"
        else:
            unit[number] = min(leaders)
            rule[number] = f"{step}, tie split by name"
    for number in comb:
        if domain.get(number) is None:
            domain[number] = NO_CLOCK
    return unit, domain, rule


# report

def milli(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows, align=None):
    align = align or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{side}{width}}" for header, side, width in zip(headers, align, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def heading(title, underline="="):
    return ["", title, underline * len(title), ""]


class Sums:
    def __init__(self):
        self.count = 0
        self.parts = [[], [], [], []]
        self.kinds = collections.defaultdict(list)

    def add(self, power, kind):
        self.count += 1
        for column in range(4):
            self.parts[column].append(power[column])
        self.kinds[kind].append(power[3])

    def power(self, column=3):
        return math.fsum(self.parts[column])

    def kind(self, *kinds):
        return math.fsum(value for kind in kinds for value in self.kinds.get(kind, []))

    def row(self):
        return [self.count, *(milli(self.power(column)) for column in range(4))]

    def split(self):
        return [milli(self.kind("sequential")), milli(self.kind("combinational")), milli(self.kind("clock")),
                milli(self.kind("macro")), milli(self.kind("pad", "physical"))]


def sums_by(key, design, kinds):
    buckets = collections.defaultdict(Sums)
    for number in range(len(design.names)):
        buckets[key(number)].add(design.power[number], kinds[number])
    return buckets


def place(design, clock_node, sink_domain, names):
    count = len(design.names)
    kinds = [None] * count
    owners = [None] * count
    domains = [None] * count
    failures = []
    for number, name in enumerate(design.names):
        cell = design.cell(number)
        named = hierarchy_unit(name)
        owner = None
        if named is False:
            failures.append(f"{name}: hierarchical name outside {CORE}")
            continue
        if cell is None:
            # pad ring cells have no timing views, and of them only the bond pads are connected
            if any(design.power[number]):
                failures.append(f"{name}: {design.types[number]} draws power but is in no liberty file")
                continue
            kind = "pad" if design.pins[number] else "physical"
            owner = "pads" if design.pins[number] else "physical"
        elif cell.pad:
            kind, owner = "pad", "pads"
        elif cell.physical():
            kind, owner = "physical", "physical"
        elif not design.in_netlist[number]:
            failures.append(f"{name}: {design.types[number]} is not in the netlist")
            continue
        elif cell.macro:
            kind = "macro"
        elif number in clock_node:
            kind = "clock"
            owner = None if named else f"clock tree {clock_node[number]}"
        elif cell.sequential:
            kind = "sequential"
        else:
            kind = "combinational"

        if name.startswith(SPARE_PREFIX):
            owner = "spares"
        elif kind == "combinational" and cell.tie():
            owner = "ties"
        elif name.startswith(LOCKUP_PREFIX):
            owner = SCAN
        elif owner is None and named:
            owner = named
        if owner is None and kind != "combinational":
            failures.append(f"{name}: {kind} cell {design.types[number]} without a unit in its name")
            continue
        if owner is None and CLOCK_NAMES.match(name):
            failures.append(f"{name}: named as a clock buffer but on no clock network from {' '.join(names)}")
            continue
        kinds[number] = kind
        owners[number] = owner

        if number in clock_node:
            domains[number] = clock_node[number]
        elif number in sink_domain:
            domains[number] = sink_domain[number]
        elif kind in ("sequential", "macro") and owner != "spares":
            failures.append(f"{name}: the clock pin of {design.types[number]} reaches none of {' '.join(names)}")
        elif kind != "combinational" or owner in ("ties", "spares"):
            domains[number] = NO_CLOCK
    return kinds, owners, domains, failures


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off configuration by unit, memory, clock domain and clock branch")
    parser.add_argument("signoff_dir")
    parser.add_argument("--liberty", nargs="+", required=True, action="extend")
    parser.add_argument("--table", help="default: SIGNOFF_DIR/power/instances.tsv")
    parser.add_argument("--netlist", help="default: SIGNOFF_DIR/layout/final.v")
    parser.add_argument("--clock", nargs="+", default=CLOCK_PORTS)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    table_path = arguments.table or os.path.join(arguments.signoff_dir, "power", "instances.tsv")
    netlist_path = arguments.netlist or os.path.join(arguments.signoff_dir, "layout", "final.v")

    try:
        for path in [table_path, netlist_path, *arguments.liberty]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        cells = read_liberty(arguments.liberty)
        rows = read_table(table_path)
        netlist = read_netlist(netlist_path)
        design = Design(netlist, cells, rows)
        clock_node, clock_children, clock_sinks, sink_domain, as_data = trace_clocks(design, arguments.clock)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"power_units: error: {error}")
        return 2

    count = len(rows)
    kinds, owners, domains, failures = place(design, clock_node, sink_domain, arguments.clock)
    units = {hierarchy_unit(name) for name in design.names if hierarchy_unit(name)}
    unit_of, domain_of, rule = assign_cells(design, kinds, owners, domains, units)
    for number in range(count):
        if kinds[number] is None:
            continue
        owners[number] = unit_of.get(number)
        domains[number] = domain_of.get(number) or NO_CLOCK
        if owners[number] is None:
            failures.append(f"{design.names[number]}: {design.types[number]} reaches no unit through its "
                            f"loads or its drivers")
    if failures:
        for failure in failures[:50]:
            print(f"fail: {failure}")
        if len(failures) > 50:
            print(f"fail: and {len(failures) - 50} more")
        print(f"power_units: FAIL {plural(len(failures), 'instance')} in no unit or category")
        return 1

    # sums, each of which must give the table's total
    total = [math.fsum(power[column] for power in design.power) for column in range(4)]
    by_group = sums_by(lambda number: kinds[number], design, kinds)
    by_owner = sums_by(lambda number: owners[number], design, kinds)
    by_domain = sums_by(lambda number: domains[number], design, kinds)
    for title, buckets in (("groups", by_group), ("units and categories", by_owner), ("clock domains", by_domain)):
        added = math.fsum(entry.power() for entry in buckets.values())
        if not math.isclose(added, total[3], rel_tol=1e-9, abs_tol=1e-15):
            print(f"power_units: FAIL the {title} add up to {milli(added)} mW, the table to {milli(total[3])} mW")
            return 1
    everything = Sums()
    for number in range(count):
        everything.add(design.power[number], kinds[number])

    # sinks and power below every clock buffer and gate, leaves first
    below = {}
    below_power = {}
    order = []
    stack = list(clock_children.get(None, []))
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(clock_children.get(node, []))
    for node in reversed(order):
        sinks = collections.Counter(owners[sink] for sink in clock_sinks.get(node, []))
        power = design.power[node][3]
        for child in clock_children.get(node, []):
            sinks.update(below[child])
            power += below_power[child]
        below[node] = sinks
        below_power[node] = power
    fed = collections.defaultdict(list)
    for node in clock_node:
        sinks = sum(below[node].values())
        if not sinks:
            fed["(no sink)"].append(design.power[node][3])
        for owner, number in below[node].items():
            fed[owner].append(design.power[node][3] * number / sinks)
    fed_sinks = collections.Counter(owners[sink] for sink in sink_domain)
    tree_total = math.fsum(design.power[node][3] for node in clock_node)

    # report
    lines = [f"Power by unit of {os.path.abspath(arguments.signoff_dir)}", ""]
    lines.append(f"The power table holds {count} instances and {milli(total[3])} mW. Power is in mW unless "
                 f"a heading says otherwise.")

    lines += heading("Groups")
    rows_out = [[group, *by_group[group].row(), f"{100 * by_group[group].power() / total[3]:.1f}"]
                for group in GROUPS if group in by_group]
    rows_out.append(["sum", *everything.row(), "100.0"])
    lines.append(table(["group", "instances", "internal", "switching", "leakage", "total", "%"], rows_out))
    lines.append("")
    lines.append("Clock is every buffer, inverter and clock gate between a clock pad and the clock pins. "
                 "Sequential is flops and latches, macro the memories, physical the fillers and antenna cells.")

    lines += heading("Units and categories")
    rows_out = []
    for owner, entry in sorted(by_owner.items(), key=lambda item: (item[0] not in units, -item[1].power(), item[0])):
        rows_out.append([owner, *entry.row(), *entry.split()])
    rows_out.append(["sum", *everything.row(), *everything.split()])
    lines.append(table(["unit", "instances", "internal", "switching", "leakage", "total",
                        "sequential", "combinational", "clock", "macro", "pad/physical"], rows_out))
    lines.append("")
    lines.append(f"Units are the instances under {CORE}, with {CORE_UNIT} for its own registers. The clock "
                 f"column of a unit holds its clock gates, and the buffers are in the clock tree rows. Scan "
                 f"holds the lockup latches and the cells that drive scan pins alone.")

    lines += heading("Memories")
    macros = sorted((number for number in range(count) if kinds[number] == "macro"),
                    key=lambda number: (-design.power[number][3], design.names[number]))
    rows_out = [[design.names[number], design.types[number], owners[number], domains[number],
                 *map(milli, design.power[number])] for number in macros]
    macro_sums = by_group.get("macro", Sums())
    rows_out.append(["sum", "", "", "", *macro_sums.row()[1:]])
    lines.append(table(["instance", "macro", "unit", "clock", "internal", "switching", "leakage", "total"],
                       rows_out, ["<"] * 4 + [">"] * 4))

    lines += heading("Clock domains")
    rows_out = []
    for domain, entry in sorted(by_domain.items(), key=lambda item: (item[0] == NO_CLOCK, -item[1].power())):
        registers = len(entry.kinds.get("sequential", []))
        rows_out.append([domain, registers, *entry.row(), *entry.split()])
    rows_out.append(["sum", len(by_group["sequential"].kinds["sequential"]) if "sequential" in by_group else 0,
                     *everything.row(), *everything.split()])
    lines.append(table(["clock", "registers", "instances", "internal", "switching", "leakage", "total",
                        "sequential", "combinational", "clock", "macro", "pad/physical"], rows_out))
    lines.append("")
    lines.append(f"A register takes the clock port that its clock pin is traced back to. Combinational "
                 f"cells take the clock of the cells that they feed, as their unit is found. {NO_CLOCK} holds "
                 f"the pads, physical cells, ties and unclocked spares.")

    lines += heading("Clock tree")
    rows_out = []
    for root in arguments.clock:
        nodes = [node for node, domain in clock_node.items() if domain == root]
        gates = sum(1 for node in nodes if design.cell(node).clock_gate)
        sinks = sum(1 for domain in sink_domain.values() if domain == root)
        rows_out.append([root, len(nodes) - gates, gates, sinks,
                         *(milli(math.fsum(design.power[node][column] for node in nodes)) for column in range(4))])
    gates = sum(1 for node in clock_node if design.cell(node).clock_gate)
    rows_out.append(["sum", len(clock_node) - gates, gates, len(sink_domain),
                     *(milli(math.fsum(design.power[node][column] for node in clock_node)) for column in range(4))])
    lines.append(table(["clock", "buffers", "gates", "sinks", "internal", "switching", "leakage", "total"], rows_out))
    lines.append("")
    lines.append("Sinks are the clock pins of registers, latches and memories. Buffers include inverters.")

    lines += heading("Clock tree by the units fed", "-")
    lines.append("Each buffer and gate is split over the units in proportion to the sinks below it.")
    lines.append("")
    rows_out = []
    for owner, parts in sorted(fed.items(), key=lambda item: (-math.fsum(item[1]), item[0])):
        power = math.fsum(parts)
        rows_out.append([owner, fed_sinks[owner], milli(power), f"{100 * power / tree_total:.1f}"])
    rows_out.append(["sum", len(sink_domain), milli(math.fsum(math.fsum(parts) for parts in fed.values())), "100.0"])
    lines.append(table(["unit", "sinks", "tree", "%"], rows_out))

    lines += heading("Clock branches", "-")
    lines.append("Own is the buffer or gate with the net that it drives, and below adds every buffer and gate "
                 "under it. Both are in uW, and the branches are sorted by their own power.")
    lines.append("")
    rows_out = []
    for node in sorted(clock_node, key=lambda node: (-design.power[node][3], design.names[node])):
        spread = ", ".join(f"{owner} {number}" for owner, number in
                           sorted(below[node].items(), key=lambda item: (-item[1], item[0])))
        rows_out.append([design.names[node], design.types[node], clock_node[node], sum(below[node].values()),
                         f"{design.power[node][3] * 1e6:.1f}", f"{below_power[node] * 1e6:.1f}", spread or "-"])
    lines.append(table(["cell", "type", "clock", "sinks", "own", "below", "sinks by unit"], rows_out,
                       ["<", "<", "<", ">", ">", ">", "<"]))

    lines += heading("Cells without hierarchy")
    lines.append("A cell whose name carries no hierarchy takes the unit that holds most of the registers, "
                 "memories and named cells in its fan-out cone. The cones are counted from the registers back "
                 "through the other such cells, and a scan pin counts for scan, which a cell gets only when "
                 "no functional pin is in its cone. A tie goes to the unit of most of its drivers, and then "
                 "to the first name. A cell whose cone holds no unit (one that drives an output pad or nothing) "
                 "takes its drivers' unit, and a cell in a loop takes that of all its neighbours, both "
                 "repeated until nothing changes.")
    lines.append("")
    families = collections.Counter((step, family(design.names[number])) for number, step in rule.items())
    by_rule = collections.Counter()
    for (step, _), number in families.items():
        by_rule[step] += number
    rows_out = []
    for step, number in sorted(by_rule.items(), key=lambda item: (-item[1], item[0])):
        spread = ", ".join(f"{name} {amount}" for (each, name), amount in
                           sorted(families.items(), key=lambda item: (-item[1], item[0])) if each == step)
        rows_out.append([step, number, spread])
    rows_out.append(["sum", len(rule), ""])
    lines.append(table(["rule", "cells", "by name"], rows_out, ["<", ">", "<"]))
    agree = collections.Counter()
    for number, step in rule.items():
        if not step.startswith("fan-out") or owners[number] == SCAN:
            continue
        votes = collections.Counter()
        for _, net in design.inputs(number):
            for driver, _ in design.drivers.get(net, []):
                if driver is not None and owners[driver] in units:
                    votes[owners[driver]] += 1
        if votes:
            agree[owners[number] in vote(votes)[1]] += 1
    lines.append("")
    lines.append(f"Of the {sum(agree.values())} cells placed by their fan-out whose drivers are in units, "
                 f"{agree[True]} are in the unit of most of their drivers.")
    if as_data:
        lines.append("")
        lines.append("Clock nets reach these pins, which are neither clock pins nor buffer inputs:")
        lines.append("")
        lines.append(table(["clock", "cell", "pin"], [list(key) for key in sorted(as_data)], ["<", "<", "<"]))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")

    for group in GROUPS:
        if group in by_group:
            print(f"power_units: {group} {milli(by_group[group].power())} mW")
    print(f"power_units: total {milli(total[3])} mW of {plural(count, 'instance')} in {plural(len(units), 'unit')}, "
          f"{plural(len(rule), 'cell')} placed by connectivity")
    print(f"power_units: report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
