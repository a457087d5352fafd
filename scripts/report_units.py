#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = [
    FLOW_HOME + "/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*",
    FLOW_HOME + "/platforms/asap7/lib/NLDM/fakeram_256x128.lib",
]

# cells that the flow inserts, by the names its steps and hooks give them
INSERTED = [
    ("clock gate copies", ["*_copy*"]),
    ("clock tree buffers", ["clkbuf*", "clkload*", "clk_*_input"]),
    ("clock balance buffers", ["clock_balance*"]),
    ("scan output gates", ["scan_out_gate*"]),
    ("port buffers", ["input*", "output*"]),
    ("hold buffers", ["hold*"]),
    ("repair buffers and clones", ["place*", "wire*", "load_slew*", "rebuffer*", "split*", "clone*",
                                   "max_cap*", "max_length*", "gate_clone*"]),
    ("taps, fill and decap", ["tap*", "TAP_*", "PHY_*", "fill*", "FILLER*", "decap*", "DECAP*"]),
]
SHARED = "shared"
TIES = "tie cells"
PHYSICAL = "taps, fill and decap"
UNIT_NAME = re.compile(r"(u_[A-Za-z0-9_]+)\.")


class Failure(Exception):
    pass


# cell library
LIBERTY_ITEM = re.compile(
    r'\b(?:(cell)|pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(ff|latch|ff_bank|latch_bank|memory)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:')


class Cell:
    def __init__(self):
        self.pins = {}
        self.kind = "logic"


def read_liberty(patterns):
    cells = {}
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise Failure("no Liberty file matches " + " ".join(patterns))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group_name, name, direction, storage, gating = match.groups()
            if group_name:
                cell = cells.setdefault(name, Cell())
                pin = None
            elif name:
                pin = re.sub(r"\[.*", "", name)
            elif direction and cell and pin:
                cell.pins[pin] = direction
            elif storage and cell:
                if storage == "memory":
                    cell.kind = "macro"
                elif cell.kind == "logic":
                    cell.kind = "register"
            elif gating and cell:
                cell.kind = "clock gate"
    for cell in cells.values():
        signals = [direction for direction in cell.pins.values() if direction != "internal"]
        if cell.kind == "logic" and signals and "input" not in signals:
            cell.kind = "tie"
        if not signals:
            cell.kind = "physical"
    return cells


# netlist tokens
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        with open(path, errors="replace") as stream:
            self.text = stream.read()
        self.path = path
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                self.error(match.start(), "unexpected character %r" % match.group())
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
            self.tokens.append((kind, value))
            self.positions.append(match.start())
        self.index = 0
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.module = None
        self.parse()

    def error(self, position, message):
        if position >= len(self.text):
            message = "the file ends inside module %s" % self.module
        line = self.text.count("\n", 0, position) + 1
        raise Failure("%s line %d: cannot parse: %s" % (self.path, line, message))

    def here(self):
        return self.positions[self.index] if self.index < len(self.positions) else len(self.text)

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error(len(self.text), "unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.error(self.here(), "expected %r, found %r" % (expected, token[1]))
        self.index += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.error(self.positions[self.index - 1], "expected a name, found %r" % value)
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.error(self.positions[self.index - 1], "expected an index, found %r" % value)
        return int(value)

    def parse(self):
        while self.peek()[1] is not None:
            if self.module is not None:
                self.error(self.here(), "a second module, so the netlist is not flat")
            self.take("module")
            self.module = self.take_name()
            if self.peek()[1] == "(":
                while self.take()[1] != ")":
                    pass
            self.take(";")
            while True:
                kind, word = self.peek()
                if word is None:
                    self.error(len(self.text), "no endmodule")
                if word == "endmodule":
                    self.take()
                    break
                if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.declaration()
                elif word == "assign":
                    self.assignment()
                elif kind == "name":
                    self.instance()
                else:
                    self.error(self.here(), "unexpected %r" % word)
        if self.module is None:
            raise Failure("%s holds no module" % self.path)

    def declaration(self):
        self.take()
        if self.peek()[1] == "signed":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take_name()
            if span:
                self.ranges[name] = span
            if self.take()[1] == ";":
                break

    def assignment(self):
        self.take("assign")
        while True:
            start = self.here()
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                self.error(start, "assignment of %d bits to %d" % (len(right), len(left)))
            self.aliases.extend(zip(left, right))
            if self.take()[1] == ";":
                break

    def instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take_name()
        position = self.here()
        self.take("(")
        pins = []
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.error(self.here(), "instance %s is connected by position" % name)
                self.take(".")
                pin = self.take_name()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                pins.append((pin, bits))
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, position))

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                following = self.tokens[self.index + 1][1] if self.index + 1 < len(self.tokens) else None
                if self.peek()[0] == "number" and following == "{":
                    count = self.take_number()
                    inner = self.expression()
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d*)\s*'", word)
            width = int(match.group(1)) if match and match.group(1) else 32 if match else 1
            return [None] * width
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take()
            msb = self.take_number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.take_number()
            self.take("]")
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


# connectivity
class Design:
    def __init__(self, netlist, library):
        self.names = []
        self.cells = []
        self.kinds = []
        self.net_ids = {}
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        def net_id(bit):
            root = find(bit)
            if root not in self.net_ids:
                self.net_ids[root] = len(self.net_ids)
            return self.net_ids[root]

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs_of = []
        self.outputs_of = []
        missing = Counter()
        for cell_name, name, pins, position in netlist.instances:
            cell = library.get(cell_name)
            if cell is None:
                missing[cell_name] += 1
                continue
            index = len(self.names)
            self.names.append(name)
            self.cells.append(cell_name)
            self.kinds.append(cell.kind)
            inputs = []
            outputs = []
            for pin, bits in pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    netlist.error(position, "%s has no pin %s" % (cell_name, pin))
                for bit in bits:
                    if bit is None:
                        continue
                    net = net_id(bit)
                    if direction in ("output", "inout"):
                        self.drivers[net].append(index)
                        outputs.append(net)
                    if direction in ("input", "inout"):
                        self.loads[net].append((index, pin))
                        inputs.append(net)
            self.inputs_of.append(inputs)
            self.outputs_of.append(outputs)
        if missing:
            raise Failure("no Liberty view of %s" % ", ".join(
                "%s (%d instances)" % item for item in sorted(missing.items())))
        self.instance_count = len(netlist.instances)


def unit_of_name(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def inserted_kind(name):
    for kind, patterns in INSERTED:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return kind
    return None


def cone_masks(design, endpoint_unit, unit_bits, forward):
    # units in reach of every cell, up to the first register or macro
    # A combinational loop is cut where the search first meets it, so each cell is visited once.
    count = len(design.names)
    mask = [0] * count
    state = [0] * count
    neighbours = design.outputs_of if forward else design.inputs_of
    ends = design.loads if forward else design.drivers

    def fanout(index):
        for net in neighbours[index]:
            for item in ends.get(net, ()):
                yield item[0] if forward else item

    for start in range(count):
        if state[start] or start in endpoint_unit:
            continue
        stack = [(start, fanout(start))]
        state[start] = 1
        while stack:
            index, successors = stack[-1]
            for successor in successors:
                if successor in endpoint_unit:
                    mask[index] |= unit_bits.get(endpoint_unit[successor], 0)
                elif state[successor] == 0:
                    state[successor] = 1
                    stack.append((successor, fanout(successor)))
                    break
                elif state[successor] == 2:
                    mask[index] |= mask[successor]
            else:
                stack.pop()
                state[index] = 2
                if stack:
                    mask[stack[-1][0]] |= mask[index]
    return mask


def cone_count(design, start, endpoint_unit, forward):
    # unit of each register or macro pin in reach, without passing through one
    seen = {start}
    pins = set()
    queue = [start]
    while queue:
        index = queue.pop()
        nets = design.outputs_of[index] if forward else design.inputs_of[index]
        for net in nets:
            if forward:
                items = design.loads.get(net, ())
            else:
                items = [(driver, net) for driver in design.drivers.get(net, ())]
            for other, pin in items:
                if other in endpoint_unit:
                    if endpoint_unit[other]:
                        pins.add((other, pin))
                elif other not in seen:
                    seen.add(other)
                    queue.append(other)
    return Counter(endpoint_unit[other] for other, pin in pins)


def attribute(design):
    rows = {}
    unplaced = set()
    endpoint_unit = {}
    for index, name in enumerate(design.names):
        kind = design.kinds[index]
        unit = unit_of_name(name)
        if kind in ("register", "macro"):
            endpoint_unit[index] = unit
            if unit:
                rows[index] = unit
            else:
                unplaced.add(index)
        elif kind == "tie":
            rows[index] = TIES
        elif kind == "physical":
            rows[index] = PHYSICAL
        else:
            rows[index] = inserted_kind(name) or unit

    units = sorted(set(unit for unit in endpoint_unit.values() if unit))
    unit_bits = {unit: 1 << position for position, unit in enumerate(units)}
    forward = cone_masks(design, endpoint_unit, unit_bits, True)
    backward = None
    for index in range(len(design.names)):
        if rows.get(index) is not None or index in unplaced:
            continue
        direction = True
        mask = forward[index]
        if not mask:
            if backward is None:
                backward = cone_masks(design, endpoint_unit, unit_bits, False)
            direction = False
            mask = backward[index]
        if not mask:
            rows[index] = SHARED
        elif mask & (mask - 1) == 0:
            rows[index] = units[mask.bit_length() - 1]
        else:
            votes = cone_count(design, index, endpoint_unit, direction).most_common()
            tie = len(votes) > 1 and votes[0][1] == votes[1][1]
            rows[index] = SHARED if tie else votes[0][0]
    units = sorted(set(row for row in rows.values() if UNIT_NAME.match(row + ".")))
    return rows, unplaced, units


def group(number):
    return "{:,}".format(number)


def main():
    parser = argparse.ArgumentParser(description="logic cells and registers of a flat netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=LIBERTY,
                        help="Liberty files or patterns that define every cell of the netlist")
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        design = Design(netlist, library)
        rows, unplaced, units = attribute(design)
    except (Failure, OSError) as error:
        print("FAIL report_units: %s" % error)
        return 1

    # table
    cells = Counter()
    registers = Counter()
    macros = Counter()
    for index, row in rows.items():
        kind = design.kinds[index]
        if kind == "macro":
            macros[row] += 1
        else:
            cells[row] += 1
        if kind == "register":
            registers[row] += 1
    logic_rows = units + [SHARED] + [kind for kind, patterns in INSERTED if kind != PHYSICAL]
    other_rows = [TIES, PHYSICAL]
    width = max(len(row) for row in logic_rows + other_rows + ["Logic cells, total"])
    rule = "%s  %s  %s" % ("=" * width, "=" * 11, "=" * 9)
    print(netlist.module, os.path.abspath(arguments.netlist))
    print(rule)
    print("%-*s  %11s  %9s" % (width, "Unit", "Cells", "Registers"))
    print(rule)
    logic_total = 0
    register_total = 0
    for row in logic_rows:
        if row in units or cells[row]:
            print("%-*s  %11s  %9s" % (width, row, group(cells[row]), group(registers[row])))
            logic_total += cells[row]
            register_total += registers[row]
    print("%-*s  %11s  %9s" % (width, "Logic cells, total", group(logic_total), group(register_total)))

    # tie cells, and any physical-only cells that the netlist holds
    other_total = 0
    for row in other_rows:
        if cells[row]:
            print("%-*s  %11s  %9s" % (width, row, group(cells[row]), group(0)))
            other_total += cells[row]
    print("%-*s  %11s  %9s" % (width, "Cells, total", group(logic_total + other_total), group(register_total)))
    print(rule)
    macro_total = sum(macros.values())
    by_unit = ", ".join("%s %d" % item for item in sorted(macros.items()))
    print("macros: %s" % group(macro_total) + (" (%s)" % by_unit if by_unit else ""))

    # totals against the netlist
    netlist_registers = design.kinds.count("register")
    table_instances = logic_total + other_total + macro_total
    failures = []
    if table_instances != design.instance_count:
        failures.append("the table holds %s instances, the netlist %s" % (
            group(table_instances), group(design.instance_count)))
    if register_total != netlist_registers:
        failures.append("the table holds %s registers, the netlist %s" % (
            group(register_total), group(netlist_registers)))
    if unplaced:
        examples = ", ".join(design.names[index] for index in sorted(unplaced)[:5])
        failures.append("registers or macros without a unit name: %d, such as %s" % (len(unplaced), examples))
    if failures:
        for failure in failures:
            print("FAIL report_units: %s" % failure)
        return 1
    print("netlist: %s instances, %s registers, equal to the table" % (
        group(design.instance_count), group(netlist_registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
