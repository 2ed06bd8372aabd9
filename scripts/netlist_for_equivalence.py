#!/usr/bin/env python3
"""Copy a netlist for the equivalence proof: drop given output ports and cells with no logic."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="master name pattern (regex) of cells to leave out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # ports: out of the module header, declaration turned into a wire
    for port in args.remove_port:
        header, count = re.subn(r"(module\s+\w+\s*\()(.*?)(\);)",
                                lambda m: m.group(1) + re.sub(r",?\s*\b%s\b" % re.escape(port), "", m.group(2), count=1) + m.group(3),
                                text, count=1, flags=re.S)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        if count != 1 or not declaration.search(header):
            print(f"port {port} not found as an output", file=sys.stderr)
            return 1
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", header, count=1)

    # cells with no logic (taps, fill): one instance statement each, up to its closing ');'
    dropped = 0
    for pattern in args.drop_cell:
        statement = re.compile(r"^\s*(%s)\s+\S+\s*\(.*?\);\s*$\n?" % pattern, re.M | re.S)
        text, count = statement.subn("", text)
        dropped += count
    open(args.output, "w").write(text)
    print(f"{args.output}: {len(args.remove_port)} ports removed, {dropped} cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
