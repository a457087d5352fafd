#!/usr/bin/env python3
"""Writes the gates that the patch removes into the frozen table's except list.

usage: frozen.py REMOVED.txt signoff/kahala_demap_llr.toml

The list sits between the two marker comments of the except entry; the rest of the file is kept.
"""
import re
import sys

BEGIN = "    # gates that the patch removes, written by eco/llr_rounding/frozen.py from patch.tcl's list\n"
END = "    # end of the removed gates\n"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    removed = [line.strip() for line in open(sys.argv[1]) if line.strip()]
    if not removed:
        sys.exit(f"frozen.py: {sys.argv[1]} lists no gate")
    text = open(sys.argv[2]).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen.py: {sys.argv[2]} does not hold the two marker comments once each")
    names = [f'"{name}"' for name in sorted(set(removed))]
    lines = []
    for start in range(0, len(names), 8):
        lines.append("    " + ", ".join(names[start:start + 8]) + ",\n")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    open(sys.argv[2], "w").write(head + BEGIN + "".join(lines) + END + tail)
    print(f"frozen.py: {len(names)} removed gates listed")


if __name__ == "__main__":
    main()
