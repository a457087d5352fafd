#!/usr/bin/env python3
"""Registers of a module whose next state a patch changes, by a Yosys equivalence proof.

Yosys pairs the frozen and the patched module's signals by name and proves each pair, taking
every other pair as equal. A register whose pair is not proven changes, and so does every register
that an unproven wire reaches without passing another register, traced bit by bit in the patched
module mapped to single-bit gates.

usage: changed.py MODULE FROZEN.v PATCHED.v INSTANCE... > REGISTERS

Each line of REGISTERS holds the names of one register bit.
"""
import collections
import json
import re
import subprocess
import sys
import tempfile

PROOF = """
read_verilog -sv {frozen}
hierarchy -top {module}
proc
opt_clean
rename {module} gold
design -stash gold
read_verilog -sv {patched}
hierarchy -top {module}
proc
opt_clean
design -save patched
techmap
opt_clean
write_json {json}
design -load patched
rename {module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
tee -o {status} equiv_status
"""


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    module, frozen, patched = sys.argv[1:4]
    instances = sys.argv[4:]
    with tempfile.TemporaryDirectory() as folder:
        script = PROOF.format(module=module, frozen=frozen, patched=patched,
                              json=f"{folder}/gate.json", status=f"{folder}/status.txt")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"changed.py: yosys failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        status = open(f"{folder}/status.txt").read()
        design = json.load(open(f"{folder}/gate.json"))["modules"][module]

    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not counts and "Found 0 $equiv cells" not in status:
        sys.exit("changed.py: no count of proven cells in the equivalence status")
    unproven = []
    for line in status.splitlines():
        if "Unproven" in line:
            match = re.search(r": \\(\S+)_gold(?: \[(\d+)\])? \\", line)
            if not match:
                sys.exit(f"changed.py: unparsed line in the equivalence status: {line}")
            unproven.append((match.group(1), match.group(2) or "0"))
    if counts and len(unproven) != int(counts.group(2)):
        sys.exit(f"changed.py: read {len(unproven)} of {counts.group(2)} unproven signals")

    # bit numbers of the patched module's named signals, and the cells that read each bit
    names = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index + net.get("offset", 0)))
    bit_of = {(name, index + net.get("offset", 0)): bit for name, net in design["netnames"].items()
              for index, bit in enumerate(net["bits"]) if isinstance(bit, int)}
    readers = collections.defaultdict(list)
    for cell in design["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(cell)

    # An unproven register is changed itself. An unproven wire changes every register that it
    # reaches through logic.
    outputs_of_registers = {bit for cell in design["cells"].values() if "dff" in cell["type"].lower()
                            for bit in cell["connections"].get("Q", []) if isinstance(bit, int)}
    registers = set()
    stack = []
    for name, index in unproven:
        if (name, int(index)) not in bit_of:
            sys.exit(f"changed.py: unproven signal {name}[{index}] is not in the patched module")
        bit = bit_of[(name, int(index))]
        if bit in outputs_of_registers:
            registers.add(tuple(names[bit]))
        else:
            stack.append(bit)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell in readers[bit]:
            outputs = [b for port, bits in cell["connections"].items()
                       if cell["port_directions"].get(port) == "output" for b in bits if isinstance(b, int)]
            if "dff" in cell["type"].lower():
                registers.update(tuple(names[b]) for b in outputs if b in names)
            else:
                stack.extend(outputs)

    # A register's bit can carry several names (an output that is assigned from it, say), so each
    # line lists them all, and the netlist's register cell decides.
    def label(name, index):
        width = len(design["netnames"][name]["bits"])
        return name + (f"[{index}]" if width > 1 else "")

    for instance in instances:
        for aliases in sorted(registers):
            print(" ".join(f"{instance}.{label(name, index)}" for name, index in aliases))

if __name__ == "__main__":
    main()
