#!/usr/bin/env python3
"""Copy a netlist for the equivalence proof: drop given output ports and cells with no logic."""

import argparse
import re
import sys


def connection_width(expression):
    # bits of a connection: a concatenation's items, a net's range, else one bit
    expression = expression.strip()
    if expression.startswith("{"):
        return sum(connection_width(item) for item in split_items(expression[1:-1]))
    found = re.search(r"\[(\d+):(\d+)\]$", expression)
    if found and not expression.startswith("\\"):
        return abs(int(found.group(1)) - int(found.group(2))) + 1
    found = re.fullmatch(r"(\d+)'[bdhBDH]\w+", expression)
    if found:
        return int(found.group(1))
    return 1


def split_items(text):
    # commas at the outer level only; escaped names end at a blank
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item for item in items if item.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="master name pattern (regex) of cells to leave out")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER.PIN",
                        help="input pin of every instance of a master to connect to 0 in place of its net")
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

    # tied pins: the pin's connection on every instance of the master, whatever its nets
    tied = 0
    for item in args.tie_low:
        master, _, pin = item.partition(".")
        statement = re.compile(r"^(\s*%s\s+\S+\s*\()(.*?)(\);)" % re.escape(master), re.M | re.S)
        connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
        instances = statement.findall(text)
        if not pin or not instances or not all(connection.search(body) for _, body, _ in instances):
            print(f"--tie-low {item}: no such master, or an instance without the pin", file=sys.stderr)
            return 1

        def tie(match):
            body = connection.sub(lambda m: f".{pin}({{{connection_width(m.group(1))}{{1'b0}}}})", match.group(2), count=1)
            return match.group(1) + body + match.group(3)

        text, count = statement.subn(tie, text)
        tied += count
    open(args.output, "w").write(text)
    if args.tie_low:
        print(f"{args.output}: {len(args.remove_port)} ports removed, {dropped} cells dropped, {tied} pins tied low")
    else:
        print(f"{args.output}: {len(args.remove_port)} ports removed, {dropped} cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
