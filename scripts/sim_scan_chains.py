import re
import sys

CHAIN_COUNT = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
AND_GATE = re.compile(r"^AND2x")
OTHER_REGISTER = re.compile(r"^(DFF|DHL|DLL|SDFL)")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()


class Netlist:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0
        self.ranges = {}
        self.outputs = set()
        self.instances = []
        self.assigns = []
        self.module = None
        self.parse()

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else None

    def take(self, expected=None):
        if self.at >= len(self.stream):
            raise NetlistError("the netlist ends early")
        word = self.stream[self.at][1]
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r} in statement {self.context()}")
        self.at += 1
        return word

    def context(self):
        start = self.at
        while start > 0 and self.stream[start - 1][1] != ";":
            start -= 1
        return " ".join(word for _, word in self.stream[start:self.at + 3])

    def parse(self):
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"unparsed statement outside a module: {self.context()}")
            if self.module is not None:
                raise NetlistError("the netlist holds more than one module: it is not flat")
            self.module = self.take()
            self.skip_to(";")
            self.body()

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def body(self):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word is not None and self.stream[self.at][0] in ("name", "escaped"):
                self.instance()
            else:
                raise NetlistError(f"unparsed statement: {self.context()}")

    def declaration(self):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "output":
                self.outputs.update(self.bits(name) if bounds else [name])
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"unparsed declaration: {self.context()}")

    def bits(self, name, bounds=None):
        high, low = bounds or self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            items = []
            while True:
                items += self.expression()
                word = self.take()
                if word == "}":
                    return items
                if word != ",":
                    raise NetlistError(f"unparsed concatenation: {self.context()}")
        if re.match(r"\d", word):
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", word)
            width = int(match.group(1) or 32) if match else 32
            return ["constant"] * width
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return self.bits(word, (high, low))
            self.take("]")
            return [f"{word}[{high}]"]
        if word in self.ranges:
            return self.bits(word)
        return [word]

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assignment of {len(source)} bits to {len(target)}: {self.context()}")
        self.assigns += list(zip(source, target))

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take()
                    continue
                break
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


def net(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 and bits[0] != "constant" else None


def trace(netlist):
    # forward edges through buffers, inverters, assignments and scan flops
    through = {}
    and_gates = []
    scan_loads = {}
    flops = {}
    other_registers = []
    for master, name, pins in netlist.instances:
        if BUFFER.match(master) or INVERTER.match(master):
            source, target = net(pins, "A"), net(pins, "Y")
            if source and target:
                through.setdefault(source, []).append((target, 1 if INVERTER.match(master) else 0))
        elif AND_GATE.match(master):
            and_gates.append((net(pins, "A"), net(pins, "B"), net(pins, "Y")))
        elif SCAN_FLOP.match(master):
            flops[name] = net(pins, "QN")
            scan_input = net(pins, "SI")
            if scan_input:
                scan_loads.setdefault(scan_input, []).append(name)
        elif OTHER_REGISTER.match(master):
            other_registers.append(name)
    for source, target in netlist.assigns:
        through.setdefault(source, []).append((target, 0))

    # nets that carry test_mode itself, through buffers or pairs of inverters
    test_mode_nets = set()
    pending = [("test_mode", 0)]
    seen = {("test_mode", 0)}
    while pending:
        current, parity = pending.pop()
        if parity == 0:
            test_mode_nets.add(current)
        for target, inversion in through.get(current, []):
            state = (target, parity ^ inversion)
            if state not in seen:
                seen.add(state)
                pending.append(state)

    # an output gate passes its other input while test_mode is high
    for first, second, target in and_gates:
        if target and first in test_mode_nets and second:
            through.setdefault(second, []).append((target, 0))
        elif target and second in test_mode_nets and first:
            through.setdefault(first, []).append((target, 0))

    def successors(start):
        found = []
        seen = {start}
        pending = [(start, 0)]
        while pending:
            current, parity = pending.pop()
            for flop in scan_loads.get(current, []):
                found.append(("flop", flop, parity))
            if current in netlist.outputs and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for target, inversion in through.get(current, []):
                if target not in seen:
                    seen.add(target)
                    pending.append((target, parity ^ inversion))
        return found

    chains = []
    problems = []
    chained = set()
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        members = []
        parity = 0
        current = port
        end = None
        while True:
            found = successors(current)
            if not found:
                where = f"after {members[-1]}" if members else f"at {port}"
                problems.append(f"chain {index} breaks {where}: no scan flop or scan output follows")
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                problems.append(f"chain {index} forks after {members[-1] if members else port}: {names}")
                break
            kind, name, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                end = name
                break
            if name in chained:
                problems.append(f"chain {index} reaches {name} a second time")
                break
            chained.add(name)
            members.append(name)
            parity ^= 1
            current = flops[name]
            if current is None:
                problems.append(f"chain {index} stops at {name}, whose QN is not connected")
                break
        if end is not None:
            if not members:
                problems.append(f"chain {index} holds no scan flop: {port} reaches {end} directly")
            else:
                chains.append((index, len(members), parity, end, members[0], members[-1]))

    unchained = [name for name in flops if name not in chained] + other_registers
    return chains, problems, unchained


def main():
    netlist_path, table_path = sys.argv[1], sys.argv[2]
    try:
        with open(netlist_path) as source:
            netlist = Netlist(source.read())
    except (NetlistError, ValueError, AttributeError) as error:
        print(f"netlist {netlist_path}: {error}")
        sys.exit(2)

    chains, problems, unchained = trace(netlist)
    with open(table_path, "w") as table:
        for index, length, parity, end, first, last in chains:
            port = int(re.search(r"\[(\d+)\]", end).group(1))
            table.write(f"{index} {length} {parity} {port}\n")
            print(f"chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}, "
                  f"scan_in[{index}] to {end}, from {first} to {last}")
            print(f"FIGURE scan_chain_{index}_length {length}")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops_chained {sum(chain[1] for chain in chains)}")
    print(f"FIGURE registers_outside_chains {len(unchained)}")
    for name in unchained[:10]:
        print(f"outside every chain: {name}")
    for problem in problems:
        print(problem)
    if problems or unchained:
        sys.exit(3)


main()
