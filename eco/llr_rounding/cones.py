#!/usr/bin/env python3
"""Functional patch of a synthesized netlist against the frozen one.

Registers keep their names through synthesis, gates do not, and the two netlists' gates differ
far from any change. Each register's input cones are therefore compared by value, back to register
outputs, macro outputs and input ports, on 4,096 random patterns that depend only on those inputs'
names. A cone that differs on no pattern is taken as unchanged; the equivalence check of the
sign-off proves the patched database against the new netlist. The cones of the registers that differ are written as a
Tcl list for eco/llr_rounding/patch.tcl, which builds them in the frozen database.

usage: cones.py OLD.v NEW.v FINAL.v REGISTERS OUT.tcl OUT.v REPORT.txt LIBERTY...
"""
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
STRENGTH = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_(SL|L|R)$")


def output_pins(liberty_files):
    """output pins of every cell, each with its function where Liberty gives one"""
    outputs = collections.defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            output = False
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", line)
                if match:
                    cell, pin, output = match.group(1), None, False
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\"\s)]+)", line)
                if match:
                    pin, output = match.group(1), False
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].setdefault(pin, None)
                    output = True
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and output and match:
                    outputs[cell][pin] = match.group(1)
    if not outputs:
        sys.exit("cones.py: no output pins read from the Liberty files")
    return outputs


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def compile_function(text):
    """a Liberty function as a Python function of a dict of pin values"""
    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", text):
        sys.exit(f"cones.py: cannot read the Liberty function {text!r}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda pins: ({expression}) & MASK", {"MASK": MASK})


def leaf_value(leaf, family="random"):
    """patterns of a cone input, the same for its name in every netlist

    In the random family, the upper half of the patterns gives each bus a sign-extended number of
    random width, so that arithmetic cones see small values as often as large ones and do not
    always saturate. The shifted families give each bus a signed number of random width shifted
    left by up to 19 places, so that a product's low bits are often all zero; the runs families
    do the same with numbers of the form 2^n - 1, 2^n and 2^n + 1, whose sums and products carry
    far. Each family has its own seed.
    """
    if leaf[0] == "constant":
        return MASK if leaf[1].endswith("1") else 0
    name = leaf[1]
    bit = re.search(r"\[(\d+)\][^\[]*$", name)
    bus = re.sub(r"\[\d+\][^\[]*$", "", name)
    if family != "random":
        if bit is None:
            return random.Random(hashlib.sha256(repr((family,) + tuple(leaf)).encode()).digest()).getrandbits(WIDTH)
        position = int(bit.group(1))
        value = 0
        for pattern, number in enumerate(family_bus(family, bus)):
            if (number >> position) & 1:
                value |= 1 << pattern
        return value
    own = random.Random(hashlib.sha256(repr(leaf).encode()).digest()).getrandbits(WIDTH)
    if bit is None:
        return own
    shared = random.Random(hashlib.sha256(("bus " + bus).encode()).digest())
    half = WIDTH // 2
    signs = shared.getrandbits(half) << half
    extended = 0
    for pattern in range(half, WIDTH):
        if int(bit.group(1)) > shared.randrange(40):
            extended |= 1 << pattern
    return (signs & extended) | (own & ~extended & MASK)


FAMILY_BUSES = {}


def family_bus(family, bus):
    """a bus's numbers on the patterns of a shifted or runs family"""
    key = (family, bus)
    if key not in FAMILY_BUSES:
        numbers = random.Random(hashlib.sha256(f"{family} {bus}".encode()).digest())
        values = []
        for _ in range(WIDTH):
            if family.startswith("runs"):
                # runs of ones and of zeros, whose sums and products carry far
                width = numbers.randrange(0, 40)
                number = [(1 << width) - 1, 1 << width, (1 << width) + 1][numbers.randrange(3)]
            else:
                number = numbers.getrandbits(numbers.randrange(1, 40))
            if numbers.getrandbits(1):
                number = -number
            values.append(number << numbers.randrange(20))
        FAMILY_BUSES[key] = values
    return FAMILY_BUSES[key]


# A match found on the random patterns must hold on these families too. Run e04's first patch,
# matched on the random family alone, took 8 nets of the frozen netlist that differ from the new
# ones on rare values, and its netlist failed the bench's saturation and symmetry cases. With two
# shifted families, one net that differs on one or two patterns of a family still got through, and
# with eight, one net that differs from a term's bit only where a carry runs far; so there are eight
# of each kind, the matches are then held to four more of each (9 to 12), and the sign-off's rtl
# and gatesim checks judge the patched database itself. None of this is a proof.
CONFIRM_FAMILIES = tuple(f"{kind} {n}" for n in range(1, 9) for kind in ("shifted", "runs"))
CHECK_FAMILIES = tuple(f"{kind} {n}" for n in range(9, 13) for kind in ("shifted", "runs"))


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    cells = {}
    inputs = set()
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        sys.exit(f"cones.py: no module in {path}")
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        name = net_name(match.group(3))
        if match.group(1) is None:
            inputs.add(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
    cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in cell_re.finditer(text):
        kind, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in pin_re.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        cells[name] = (kind, pins)
    if not cells:
        sys.exit(f"cones.py: no cells read from {path}")
    return cells, inputs


class Netlist:
    def __init__(self, path, outputs, held=None):
        self.cells, self.inputs = read_netlist(path)
        self.held = held or {}
        self.outputs = outputs
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in outputs:
                sys.exit(f"cones.py: cell {kind} of {name} is not in the Liberty files")
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    if net in self.driver:
                        sys.exit(f"cones.py: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        self.values = {}
        self.family_values = {}
        self.functions = {}

    def is_output(self, kind, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs[kind]

    def leaf(self, net):
        """the cone's input that a net is, or None for a net driven by a gate"""
        if re.fullmatch(r"\d+'[bh][01]", net):
            return ("constant", net)
        if net in self.driver:
            name, pin = self.driver[net]
            if SEQUENTIAL.match(self.cells[name][0]):
                return ("register", name, pin)
            return None
        if net in self.held:
            return ("constant", f"1'b{self.held[net]}")
        if net in self.inputs:
            return ("port", net)
        return ("undriven", net)

    def value(self, net, family="random"):
        """the net's value on every pattern of a family, with register outputs and inputs as patterns"""
        if family == "random":
            values = self.values
        else:
            values = self.family_values.setdefault(family, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf_value(leaf, family)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            fanin = {p: n for p, n in pins.items() if not self.is_output(kind, p)}
            missing = [n for n in fanin.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (kind, pin)
            if key not in self.functions:
                text = self.outputs[kind].get(pin)
                if text is None:
                    sys.exit(f"cones.py: {kind} has no function on {pin}")
                self.functions[key] = compile_function(text)
            values[current] = self.functions[key]({p: values[n] for p, n in fanin.items()})
            stack.pop()
        return values[net]

    def gate_keys(self):
        """each clock gate that synthesis numbered, by the registers that it clocks"""
        loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if not self.is_output(kind, pin):
                    loads[net].append(name)
        keys = {}
        for name, (kind, pins) in self.cells.items():
            if kind.startswith("ICG") and re.fullmatch(r"_\d+_", name):
                keys[name] = tuple(sorted(load for load in loads[pins["GCLK"]]))
        return keys

    def rename(self, names):
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.driver = {net: (names.get(name, name), pin) for net, (name, pin) in self.driver.items()}

    def registers(self):
        return sorted(name for name, (kind, _) in self.cells.items() if SEQUENTIAL.match(kind))

    def levels(self):
        """logic levels of every net from the registers, ports and constants"""
        level = {}
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in level:
                    stack.pop()
                    continue
                if self.leaf(net) is not None:
                    level[net] = 0
                    stack.pop()
                    continue
                name, _ = self.driver[net]
                kind, pins = self.cells[name]
                fanin = [n for p, n in pins.items() if not self.is_output(kind, p)]
                missing = [n for n in fanin if n not in level]
                if missing:
                    stack.extend(missing)
                    continue
                level[net] = 1 + max((level[n] for n in fanin), default=0)
                stack.pop()
        return level

    def cone(self, nets, matched=None):
        """gates behind the nets, back to the leaves or to nets that another netlist already has"""
        matched = matched or {}
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None or net in matched:
                continue
            name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            kind, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if not self.is_output(kind, p))
        return gates


def matches(new, target, nets, preferred, complements=False):
    """nets of the new netlist's cones that a net of the target netlist computes on every pattern

    Values that are nearly constant on the patterns are not matched, since a rare difference could
    hide there. Where several target nets carry a value, a name that the frozen synthesis had
    (preferred) is taken, so that a repair buffer's output is not. With complements, a net whose
    inverse the target computes is matched too, under the target net's name behind a tilde.
    """
    by_value = {}
    for net, (name, pin) in target.driver.items():
        if SEQUENTIAL.match(target.cells[name][0]):
            continue
        value = target.value(net)
        ones = bin(value).count("1")
        if ones < 64 or ones > WIDTH - 64:
            continue
        if value not in by_value or (net in preferred and by_value[value] not in preferred):
            by_value[value] = net
    found = {}
    rejected = []
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or new.leaf(net) is not None:
            continue
        seen.add(net)
        value = new.value(net)
        candidates = [by_value[value]] if value in by_value else []
        if complements and MASK ^ value in by_value:
            candidates.append("~" + by_value[MASK ^ value])
        match = next((c for c in candidates if agrees(new, net, target, c, CONFIRM_FAMILIES)), None)
        if match is not None:
            found[net] = match
            continue
        if candidates:
            rejected.append(net)
        name, _ = new.driver[net]
        kind, pins = new.cells[name]
        stack.extend(n for p, n in pins.items() if not new.is_output(kind, p))
    return found, rejected


def agrees(new, net, target, target_net, families):
    """whether a new net equals a target net, or its inverse for a name behind a tilde, on every
    pattern of the families"""
    for family in families:
        value = target.value(target_net.lstrip("~"), family)
        if new.value(net, family) != (MASK ^ value if target_net.startswith("~") else value):
            return False
    return True


REMAP_BASE = 1000000
INVERTER = "INVx2_ASAP7_75t_R"
# Logic levels stand in for arrival times, which ABC's mapping does not take. A database net twelve
# or more levels behind a register counts as late; the level was read off the cones' inputs in
# run e03 and not swept.
LATE_LEVEL = 12


def gates_inputs(netlist, gates):
    driven = {net for gate in gates for pin, net in netlist.cells[gate][1].items()
              if netlist.is_output(netlist.cells[gate][0], pin)}
    return sorted({net for gate in gates for pin, net in netlist.cells[gate][1].items()
                   if not netlist.is_output(netlist.cells[gate][0], pin) and net not in driven})


def verilog_expression(text, names):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m.group(1)], text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def remap(netlist, gates, roots, late, liberty_files, work):
    """the gates behind late inputs mapped again by ABC for delay

    The cones come from a synthesis that mapped them for its own arrival times, and in the
    frozen database they start from nets that arrive much later, where a ripple chain that cost
    nothing in the new netlist adds its whole length. The gates behind those nets are mapped
    again with every input of theirs arriving at once, which ABC balances, and the gates before
    them stay as synthesized.
    """
    os.makedirs(work, exist_ok=True)
    loads = collections.defaultdict(list)
    for gate in gates:
        kind, pins = netlist.cells[gate]
        for pin, net in pins.items():
            if not netlist.is_output(kind, pin):
                loads[net].append(gate)
    behind = set()
    stack = [gate for net in late for gate in loads.get(net, [])]
    while stack:
        gate = stack.pop()
        if gate in behind:
            continue
        behind.add(gate)
        kind, pins = netlist.cells[gate]
        stack.extend(load for pin, net in pins.items() if netlist.is_output(kind, pin) for load in loads.get(net, []))
    gates = [gate for gate in gates if gate in behind]
    if not gates:
        sys.exit("cones.py: no gate of the cones reads a late net")
    driven = {net for gate in gates for pin, net in netlist.cells[gate][1].items()
              if netlist.is_output(netlist.cells[gate][0], pin)}
    inputs = gates_inputs(netlist, gates)
    outputs = [net for net in dict.fromkeys(roots) if net in driven]
    if not outputs:
        sys.exit("cones.py: no register input is driven by the cone to be mapped again")
    wire = {net: f"p{index}" for index, net in enumerate(inputs)}
    wire.update({net: f"w{index}" for index, net in enumerate(sorted(driven))})

    lines = [f"module cone({', '.join([*(wire[n] for n in inputs), *(f'o{i}' for i in range(len(outputs)))])});"]
    lines += [f"  input {wire[n]};" for n in inputs]
    lines += [f"  output o{i};" for i in range(len(outputs))]
    lines += [f"  wire {wire[n]};" for n in sorted(driven)]
    for gate in gates:
        kind, pins = netlist.cells[gate]
        names = {pin: wire[net] for pin, net in pins.items() if not netlist.is_output(kind, pin)}
        for pin, net in sorted(pins.items()):
            if netlist.is_output(kind, pin):
                function = netlist.outputs[kind].get(pin)
                if function is None:
                    sys.exit(f"cones.py: {kind} has no function on {pin}")
                lines.append(f"  assign {wire[net]} = {verilog_expression(function, names)};")
    lines += [f"  assign o{i} = {wire[net]};" for i, net in enumerate(outputs)]
    lines.append("endmodule")
    with open(f"{work}/cone.v", "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(f"{work}/abc.constr", "w") as file:
        file.write(f"set_driving_cell {os.environ['ABC_DRIVER_CELL']}\nset_load {os.environ['ABC_LOAD_IN_FF']}\n")
    liberty = " ".join(f"-liberty {path}" for path in liberty_files)
    dont_use = " ".join(f"-dont_use {cell}" for cell in os.environ["DONT_USE_CELLS"].split())
    tie_high = os.environ["TIEHI_CELL_AND_PORT"].split()
    tie_low = os.environ["TIELO_CELL_AND_PORT"].split()
    script = os.path.join(os.environ["FLOW_HOME"], "scripts", "abc_speed.script")
    commands = "; ".join([
        *(f"read_liberty -lib {path}" for path in liberty_files),
        f"read_verilog {work}/cone.v", "hierarchy -top cone", "opt", "techmap", "opt -fast",
        f"abc -script {script} {liberty} {dont_use} -constr {work}/abc.constr",
        "opt_clean -purge", f"insbuf -buf {os.environ['ABC_DRIVER_CELL']} A Y",
        f"hilomap -singleton -hicell {' '.join(tie_high)} -locell {' '.join(tie_low)}",
        "opt_clean -purge", "check -assert -mapped",
        f"write_verilog -noattr -noexpr -nohex -nodec {work}/cone_mapped.v"])
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", "-p", commands],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        sys.exit(f"cones.py: the cone's mapping failed, see {work}/yosys.log\n{run.stdout[-2000:]}")

    text = open(f"{work}/cone_mapped.v").read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"cones.py: {work}/cone_mapped.v still joins nets by assign")
    port = {f"p{index}": net for index, net in enumerate(inputs)}
    port.update({f"o{index}": net for index, net in enumerate(outputs)})
    cells, _ = read_netlist(f"{work}/cone_mapped.v")
    internal = {}
    mapped = {}
    for index, (name, (kind, pins)) in enumerate(sorted(cells.items())):
        if kind not in netlist.outputs:
            sys.exit(f"cones.py: the mapped cone uses {kind}, which the Liberty files do not hold")
        connections = {}
        for pin, net in pins.items():
            if net not in port:
                internal.setdefault(net, f"_{REMAP_BASE + len(internal)}_")
            connections[pin] = port.get(net, internal.get(net))
        mapped[f"_{REMAP_BASE + index}_"] = (kind, connections)
    return mapped, inputs, gates


def substitute(netlist, gates, cells):
    """a copy of the netlist whose gates are replaced by other cells driving the same outputs"""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    replaced = set(gates)
    copy.cells = {name: cell for name, cell in netlist.cells.items() if name not in replaced}
    copy.driver = {net: driver for net, driver in netlist.driver.items() if driver[0] not in replaced}
    for name, (kind, pins) in cells.items():
        if name in copy.cells:
            sys.exit(f"cones.py: the mapped cell {name} takes a name that the netlist has")
        copy.cells[name] = (kind, pins)
        for pin, net in pins.items():
            if copy.is_output(kind, pin):
                if net in copy.driver:
                    sys.exit(f"cones.py: net {net} has two drivers after the cone's mapping")
                copy.driver[net] = (name, pin)
    copy.values = {}
    copy.family_values = {}
    return copy


def register_base(name):
    """a register's RTL name without the suffix of the flop type that synthesis inferred"""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 9:
        sys.exit(__doc__)
    old_path, new_path, final_path, list_path, tcl_path, synth_path, report_path = sys.argv[1:8]
    outputs = output_pins(sys.argv[8:])
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    # the database's netlist in functional mode
    final = Netlist(final_path, outputs, held={"scan_en": 0, "test_mode": 0})

    # Synthesis names a register after its RTL name and the flop type that it inferred. The new
    # rounding leaves no synchronous set on the LLRs' low bits, so those registers change type,
    # and every register whose RTL name is unique takes the frozen netlist's name.
    old_by_base = collections.defaultdict(list)
    for name in old.registers():
        old_by_base[register_base(name)].append(name)
    old_registers = set(old.registers())
    renamed = {}
    for name in new.registers():
        frozen = old_by_base.get(register_base(name), [])
        if name not in old_registers and len(frozen) == 1:
            renamed[name] = frozen[0]
    if len(set(renamed.values())) != len(renamed):
        sys.exit("cones.py: two registers of the new netlist share one RTL name")
    new.rename(renamed)
    print(f"registers named as in the frozen netlist: {len(renamed)}")

    # Clock gates that synthesis numbered are matched by the registers they clock.
    old_keys = {key: name for name, key in old.gate_keys().items()}
    new_names = {}
    for name, key in new.gate_keys().items():
        if key not in old_keys:
            sys.exit(f"cones.py: the clock gate {name} of the new netlist clocks {key[:3]}..., "
                     f"which no clock gate of the frozen netlist does")
        new_names[name] = old_keys[key]
    new.rename(new_names)

    # registers that must match by name
    old_registers, new_registers = set(old.registers()), set(new.registers())
    if old_registers != new_registers:
        only_old = sorted(old_registers - new_registers)[:10]
        only_new = sorted(new_registers - old_registers)[:10]
        sys.exit(f"cones.py: register names differ: only in the frozen netlist {only_old}, "
                 f"only in the new one {only_new}")

    # the patch's registers, each line naming one bit under all its names
    cells_by_signal = {}
    for name in new_registers:
        cells_by_signal.setdefault(re.sub(r"\$[^$\[\]]*$", "", name), []).append(name)
    patch = []
    for line in open(list_path):
        found = [cell for alias in line.split() for cell in cells_by_signal.get(alias, [])]
        if len(found) != 1:
            sys.exit(f"cones.py: {line.strip()} names {len(found)} registers of the new netlist")
        patch.append(found[0])
    if not patch:
        sys.exit(f"cones.py: no register listed in {list_path}")

    # Next states compared register by register. A register behind a clock gate takes D when the
    # gate's enable is high and keeps its value otherwise, and synthesis may move logic between the
    # enable and D, so the enable and D are folded into one next state.
    def next_state(netlist, name):
        kind, pins = netlist.cells[name]
        if "D" not in pins:
            return (tuple(netlist.value(pins[p]) for p in sorted(pins) if not netlist.is_output(kind, p)), MASK)
        data = netlist.value(pins["D"])
        enable = MASK
        clock = netlist.leaf(pins["CLK"])
        while clock is not None and clock[0] == "register" and netlist.cells[clock[1]][0].startswith("ICG"):
            gate_pins = netlist.cells[clock[1]][1]
            enable &= netlist.value(gate_pins["ENA"]) | netlist.value(gate_pins["SE"])
            clock = netlist.leaf(gate_pins["CLK"])
        held = MASK ^ netlist.value(pins["QN"]) if "QN" in pins else netlist.value(pins["Q"])
        return ((enable & data) | (MASK ^ enable) & held, enable)

    differing = []
    for name in sorted(new_registers):
        old_kind = old.cells[name][0]
        new_kind = new.cells[name][0]
        if STRENGTH.sub("", old_kind) != STRENGTH.sub("", new_kind):
            sys.exit(f"cones.py: register {name} is {old_kind} in the frozen netlist and {new_kind} in the new one")
        if new_kind.startswith("ICG"):
            continue
        old_state, new_state = next_state(old, name), next_state(new, name)
        if old_state[0] != new_state[0]:
            differing.append(name)
        if name in patch and old_state[1] != new_state[1]:
            sys.exit(f"cones.py: the clock gate enable of {name} differs; the patch only replaces D cones")
    for name in patch:
        if "D" not in new.cells[name][1]:
            sys.exit(f"cones.py: {name} has no D pin")

    # The new cones stop where the database, or the frozen netlist for the patched synthesis, already
    # computes a value, so that only the changed logic is built again.
    roots = [new.cells[name][1]["D"] for name in patch]
    preferred = set(old.driver)
    # The database often holds only the inverse of a term's bit, and the cone would otherwise build
    # the term's adder again from the registers, so an inverse is read through an inverter.
    database_matched, database_rejected = matches(new, final, roots, preferred, complements=True)
    synthesis_matched, synthesis_rejected = matches(new, old, roots, preferred)
    print(f"matches on the random patterns that the confirming families reject: "
          f"{len(database_rejected) + len(synthesis_rejected)}")
    for target, found in ((final, database_matched), (old, synthesis_matched)):
        for net, target_net in found.items():
            if not agrees(new, net, target, target_net, CHECK_FAMILIES):
                sys.exit(f"cones.py: {net} differs from {target_net} on the check families' patterns")
    gates = new.cone(roots, database_matched)
    synthesis_gates = new.cone(roots, synthesis_matched)
    full_cone = new.cone(roots)

    # the database's cones mapped again for the arrival at their inputs, and held to the
    # synthesized cones on the patterns
    cone_libraries = [path for path in sys.argv[8:] if "_SEQ_" not in path and "fakeram" not in path]
    remap_work = os.path.join(os.path.dirname(os.path.abspath(tcl_path)), "remap")
    levels = final.levels()
    cone_read = gates_inputs(new, gates)
    read = [net for net in cone_read if net in database_matched]
    histogram = collections.Counter(levels.get(database_matched[net].lstrip("~"), 0) // 4 * 4 for net in read)
    print("database nets read by the cones, by logic level: "
          + ", ".join(f"{level}+: {count}" for level, count in sorted(histogram.items())))
    late = {net for net in read if levels.get(database_matched[net].lstrip("~"), 0) >= LATE_LEVEL}
    built, cone_inputs, replaced = remap(new, gates, roots, late, cone_libraries, remap_work)
    database = substitute(new, replaced, built)
    database.values = {net: new.value(net) for net in cone_inputs}
    database.family_values = {family: {net: new.value(net, family) for net in cone_inputs}
                              for family in CONFIRM_FAMILIES}
    for root in roots:
        if any(database.value(root, family) != new.value(root, family) for family in ("random",) + CONFIRM_FAMILIES):
            sys.exit(f"cones.py: the mapped cone differs from the synthesized one at {root}")
    synthesized_gates = gates
    kept = set(gates) - set(replaced)
    gates = [gate for gate in gates if gate in kept] + sorted(built)
    print(f"late nets: {len(late)} of {len(cone_read)} cone inputs at {LATE_LEVEL} levels "
          f"or more; {len(replaced)} gates behind them mapped again into {len(built)}")
    kinds = collections.Counter(database.cells[g][0] for g in gates)
    with open(report_path, "w") as report:
        report.write(f"registers compared: {len(new_registers)}\n")
        report.write(f"registers patched: {len(patch)}\n")
        for unit, count in sorted(collections.Counter(unit_of(n) for n in patch).items()):
            report.write(f"  {unit}: {count}\n")
        report.write(f"patched registers whose next state differs on the patterns: "
                     f"{len(set(patch) & set(differing))}\n")
        outside = [n for n in differing if n not in patch]
        report.write(f"registers outside the patch whose next state differs on the patterns: {len(outside)}\n")
        for unit, count in sorted(collections.Counter(unit_of(n) for n in outside).items()):
            report.write(f"  {unit}: {count}\n")
        report.write(f"gates in the patched registers' full cones: {len(full_cone)}\n")
        report.write(f"gates to build in the database: {len(gates)}, mapped again from {len(synthesized_gates)}, "
                     f"behind {len(database_matched)} nets that it has\n")
        report.write(f"gates to build in the frozen netlist: {len(synthesis_gates)}, behind "
                     f"{len(synthesis_matched)} nets that it has\n")
        for kind, count in kinds.most_common():
            report.write(f"  {kind}: {count}\n")
        for name in patch:
            report.write(f"patched {name}\n")
        for name in outside:
            report.write(f"differs {name}\n")

    # The gates are named in the unit of the first register they feed, so that every cell of the
    # patch carries its unit's prefix.
    owner = {}
    for name in patch:
        for gate in new.cone([new.cells[name][1]["D"]]) + database.cone([new.cells[name][1]["D"]]):
            owner.setdefault(gate, unit_of(name))
    net_owner = {}
    for gate in full_cone:
        for pin, net in new.cells[gate][1].items():
            net_owner.setdefault(net, owner[gate])
    for gate in gates:
        for pin, net in database.cells[gate][1].items():
            net_owner.setdefault(net, owner[gate])

    def new_cell_name(gate):
        return f"{owner[gate]}.llr{gate.strip('_')}"

    def new_net_name(net):
        return f"{net_owner[net]}.llr_net{net.strip('_')}"

    def leaf_of(net, netlist=new):
        leaf = netlist.leaf(net)
        if leaf is not None and leaf[0] not in ("register", "port"):
            sys.exit(f"cones.py: a cone reads {leaf[0]} {leaf[1]}, which the patch cannot connect")
        return leaf

    # one inverter for each database net whose inverse the patch reads
    inverted = {}
    for gate in gates:
        for pin, net in database.cells[gate][1].items():
            if net in database_matched and database_matched[net].startswith("~"):
                inverted.setdefault(database_matched[net][1:], (f"{owner[gate]}.llr_inverter{len(inverted)}",
                                                                f"{owner[gate]}.llr_inverted{len(inverted)}"))
    for name in patch:
        net = new.cells[name][1]["D"]
        if net in database_matched and database_matched[net].startswith("~"):
            sys.exit(f"cones.py: the new D of {name} is the inverse of a database net")
    print(f"database nets read through an inverter: {len(inverted)}")

    def tcl_ref(net):
        if net in database_matched and database_matched[net].startswith("~"):
            return f"new {tcl_word(inverted[database_matched[net][1:]][1])}"
        if net in database_matched:
            return f"net {tcl_word(database_matched[net])}"
        leaf = leaf_of(net, database)
        if leaf is None:
            return f"new {tcl_word(new_net_name(net))}"
        if leaf[0] == "register":
            return f"pin {tcl_word(leaf[1])} {leaf[2]}"
        return f"port {tcl_word(leaf[1])}"

    with open(tcl_path, "w") as tcl:
        tcl.write(f"# written by eco/llr_rounding/cones.py from {new_path}\n")
        tcl.write("set patch_gates {\n")
        for source, (cell, output) in inverted.items():
            tcl.write(f"    {{{tcl_word(cell)} {INVERTER} {{{{A net {tcl_word(source)}}} {{Y new {tcl_word(output)}}}}}}}\n")
        for gate in gates:
            kind, pins = database.cells[gate]
            connections = " ".join(f"{{{pin} {tcl_ref(net)}}}" for pin, net in sorted(pins.items()))
            tcl.write(f"    {{{tcl_word(new_cell_name(gate))} {kind} {{{connections}}}}}\n")
        tcl.write("}\n")
        tcl.write("set patch_registers {\n")
        for name in patch:
            tcl.write(f"    {{{tcl_word(name)} {{{{D {tcl_ref(new.cells[name][1]['D'])}}}}}}}\n")
        tcl.write("}\n")

    write_patched_netlist(old, old_path, new, synthesis_gates, synthesis_matched, patch, synth_path,
                          new_cell_name, new_net_name, leaf_of)
    print(open(report_path).read().split("\npatched ", 1)[0].rstrip())


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_patched_netlist(old, old_path, new, gates, matched, patch, synth_path, new_cell_name, new_net_name, leaf_of):
    """the frozen netlist with the patch applied and its dead gates swept, as the patched database holds it"""
    text = open(old_path).read()

    def old_net(net):
        if net in matched:
            return verilog_name(matched[net])
        leaf = leaf_of(net)
        if leaf is None:
            return verilog_name(new_net_name(net))
        if leaf[0] == "register":
            return verilog_name(old.cells[leaf[1]][1][leaf[2]])
        return leaf[1]

    # loads left once the patched registers' D pins move, then the gates that drive nothing
    loads = collections.Counter()
    for name, (kind, pins) in old.cells.items():
        for pin, net in pins.items():
            if not old.is_output(kind, pin) and not (name in patch and pin == "D"):
                loads[net] += 1
    # The patch's gates read frozen nets that they matched and register outputs: those keep their
    # drivers. Run e04's first sign-off found 285 nets undriven in this netlist, read by the patch
    # but swept with the old cone, because these loads were not counted.
    for gate in gates:
        kind, pins = new.cells[gate]
        for pin, net in pins.items():
            if new.is_output(kind, pin):
                continue
            leaf = leaf_of(net)
            if net in matched:
                loads[matched[net]] += 1
            elif leaf is not None and leaf[0] == "register":
                loads[old.cells[leaf[1]][1][leaf[2]]] += 1
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", text, re.M))
    for line in re.findall(r"^\s*assign\s+(.*?);", text, re.M | re.S):
        for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", line.split("=", 1)[1]):
            loads[net_name(token)] += 1
    dead = set()
    work = [old.cells[name][1]["D"] for name in patch]
    while work:
        net = work.pop()
        if loads[net] > 0 or net in outputs or net not in old.driver or old.leaf(net) is not None:
            continue
        name, _ = old.driver[net]
        kind, pins = old.cells[name]
        if name in dead or any(loads[n] > 0 for p, n in pins.items() if old.is_output(kind, p)):
            continue
        dead.add(name)
        for pin, other in pins.items():
            if not old.is_output(kind, pin):
                loads[other] -= 1
                work.append(other)

    undriven = sorted({old_net(net) for gate in gates for pin, net in new.cells[gate][1].items()
                       if not new.is_output(new.cells[gate][0], pin) and net in matched
                       and old.driver.get(matched[net], (None,))[0] in dead})
    if undriven:
        sys.exit(f"cones.py: the patched netlist sweeps the drivers of {len(undriven)} nets that the patch reads, "
                 f"{undriven[0]} among them")

    cell_re = re.compile(r"(^\s*\(\*[^\n]*\*\)\n)?^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
    pieces = []
    position = 0
    for match in cell_re.finditer(text):
        name = net_name(match.group(3))
        if match.group(2) in ("module", "input", "output", "wire", "assign") or name not in old.cells:
            continue
        if name in dead:
            pieces.append(text[position:match.start()])
            position = match.end()
        elif name in patch:
            d_net = old.cells[name][1]["D"]
            replacement = f".D({old_net(new.cells[name][1]['D'])})"
            body = re.sub(r"\.D\([^()]*\)", lambda _: replacement, match.group(0), count=1)
            if body == match.group(0) and d_net:
                sys.exit(f"cones.py: no D pin rewritten on {name}")
            pieces.append(text[position:match.start()])
            pieces.append(body)
            position = match.end()
    end = text.rindex("endmodule")
    pieces.append(text[position:end])

    added = []
    nets = sorted({n for g in gates for n in new.cells[g][1].values() if leaf_of(n) is None and n not in matched})
    added.extend(f"  wire {verilog_name(new_net_name(n))};\n" for n in nets)
    for gate in gates:
        kind, pins = new.cells[gate]
        connections = ",\n".join(f"    .{pin}({old_net(net)})" for pin, net in sorted(pins.items()))
        added.append(f"  {kind} {verilog_name(new_cell_name(gate))} (\n{connections}\n  );\n")
    pieces.append("".join(added))
    pieces.append(text[end:])
    with open(synth_path, "w") as file:
        file.write(f"// written by eco/llr_rounding/cones.py: {old_path} with the patched registers' cones of the new netlist\n")
        file.write("".join(pieces))
    print(f"patched netlist: {len(gates)} gates added, {len(dead)} removed")


if __name__ == "__main__":
    main()
