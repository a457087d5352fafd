import re
import sys

# Control state is every register (a reg named *_q, the RTL's convention) of the carrier units,
# both sides of their crossings included, whose name says it steers the flow of items. The first,
# end and sym tags ride with the data and are qualified by valid, so they are not among them.
CARRIER_UNITS = ("u_re_fifo_a", "u_re_fifo_b", "u_equalizer_a", "u_equalizer_b", "u_demapper_a",
                 "u_demapper_b", "u_descrambler_a", "u_descrambler_b", "u_staging_a", "u_staging_b")
CONTROL_WORDS = ("valid", "ready", "state", "count", "ptr", "pointer", "parity", "open", "busy",
                 "empty", "full", "flush", "slot", "pend", "req", "ack", "pass", "seek")


def control_register(path, name):
    units = path.split(".")
    if len(units) < 3 or units[2] not in CARRIER_UNITS:
        return False
    if not name.endswith("_q"):
        return False
    return any(word in name for word in CONTROL_WORDS)


def main():
    vcd_path = sys.argv[1]
    scopes = []
    watched = {}
    names = {}
    unknown = {}
    time = None
    unit = []
    in_timescale = False
    in_header = True

    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue

            if in_header:
                if in_timescale or words[0] == "$timescale":
                    unit += [word for word in words if not word.startswith("$")]
                    in_timescale = words[-1] != "$end"
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    kind, code, name = words[1], words[3], words[4]
                    path = ".".join(scopes)
                    if kind == "reg" and control_register(path, name):
                        watched.setdefault(code, []).append(f"{path}.{name}")
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue

            token = words[0]
            if token.startswith("#"):
                time = int(token[1:])
            elif token.startswith("$"):
                continue
            elif token[0] in "bBrR":
                code = words[1]
                if code in watched and re.search("[xXzZ]", token):
                    unknown.setdefault(code, time)
            elif token[0] in "01xXzZ":
                code = token[1:]
                if code in watched and token[0] in "xXzZ":
                    unknown.setdefault(code, time)
            else:
                print(f"unparsed line in {vcd_path}: {line.strip()}")
                sys.exit(2)

    if in_header:
        print(f"{vcd_path} has no value section")
        sys.exit(2)

    for code, paths in watched.items():
        for path in paths:
            names[path] = code
    print(f"FIGURE control_registers_checked {len(names)}")
    if not names:
        print("no control register of the carrier units found in the dump")
        sys.exit(2)

    failures = sorted(path for path, code in names.items() if code in unknown)
    print(f"FIGURE control_registers_unknown {len(failures)}")
    for path in failures:
        print(f"unknown {path} at time {unknown[names[path]]}, in units of {' '.join(unit)}")
    sys.exit(3 if failures else 0)


main()
