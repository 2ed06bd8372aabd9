#!/usr/bin/env python3
"""Cells, registers, clock gates and macros by design unit of a flat synthesized netlist.

Registers, clock gates and macros keep their hierarchical instance names, so
they are counted by instance path. Gates lose theirs in synthesis and are
attributed by connectivity instead. A breadth-first search runs backwards,
through gates only, from every input pin except clock pins of each register,
clock gate and macro, and from the output ports (unit "top"). A gate goes to
the unit of the nearest of these sinks (fewest gates between), and a tie goes
to the unit whose instance path sorts first. Gates that reach no sink (tie
cells, gates that feed only clock pins) are counted as unattributed. The gate
counts per unit are therefore an attribution, not a boundary.

Cell kinds are read from the Liberty files: a memory group makes a macro, the
clock_gating_integrated_cell attribute a clock gate, an ff, latch, ff_bank or
latch_bank group a register, and a cell with none of these is a gate. A cell
type that no given Liberty file defines is an error, as is any netlist
statement that cannot be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LIB_TOKEN = re.compile(r"([{}])|\b(cell|pin|bus|ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(([^)]*)\)\s*\{"
                       r"|\b(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?(\w+)")
REGISTER_GROUPS = {"ff", "latch", "ff_bank", "latch_bank"}
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
HEADER = re.compile(rf"module\s+({IDENT})\s*(?:\(([^()]*)\))?$", re.S)
DECLARATION = re.compile(rf"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*({IDENT}(?:\s*,\s*{IDENT})*)$", re.S)
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s+({IDENT})\s*\((.*)\)$", re.S)
CONNECTION = rf"\s*\.({IDENT})\s*\(([^()]*)\)\s*"
CONNECTIONS = re.compile(rf"(?:{CONNECTION},)*{CONNECTION}|\s*", re.S)
REFERENCE = re.compile(rf"({IDENT})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"(\d+)\s*'[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+$")
ENGINE = re.compile(r"g_engine\[(\d+)\]$")


def fail(message):
    raise SystemExit(f"unit_counts: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_liberty(paths):
    """Return {cell: (kind, {pin: (direction, is_clock)})}."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
        stack, cell, pin_names, found = [], None, [], 0
        for match in LIB_TOKEN.finditer(text):
            brace, group, argument, attribute, value = match.groups()
            if brace == "{":
                stack.append(None)
            elif brace == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if stack.pop() == "cell" and len(stack) == 1:
                    name, groups, pins = cell
                    kind = ("macro" if "memory" in groups else "clock gate" if "clock_gating_integrated_cell" in groups
                            else "register" if groups & REGISTER_GROUPS else "gate")
                    if kind == "gate" and "statetable" in groups:
                        fail(f"{path}: cell {name} has a statetable but no ff, latch or clock gating attribute")
                    entry = (kind, {pin: tuple(fields) for pin, fields in pins.items()})
                    if cells.setdefault(name, entry) != entry:
                        fail(f"{path}: cell {name} differs from its earlier definition")
                    cell, found = None, found + 1
            elif group:
                stack.append(group)
                names = [name.strip().strip('"') for name in argument.split(",")]
                if group == "cell" and len(stack) == 2:
                    cell = (names[0], set(), {})
                elif cell and group in ("pin", "bus") and len(stack) == 3:
                    pin_names = names
                    for name in names:
                        cell[2][name] = [None, False]
                elif cell:
                    cell[1].add(group)
            elif cell and attribute == "clock_gating_integrated_cell":
                cell[1].add(attribute)
            elif cell and len(stack) == 3 and stack[-1] in ("pin", "bus"):
                for name in pin_names:
                    if attribute == "direction":
                        cell[2][name][0] = value
                    else:
                        cell[2][name][1] = value == "true"
        if stack:
            fail(f"{path}: unbalanced braces")
        if not found:
            fail(f"{path}: no cell defined")
    return cells


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group().count("\n"), read(path), flags=re.S)
    odd = re.search(r"\\\S*[;(){},]", text)
    if odd:
        fail(f"{path}:{text.count(chr(10), 0, odd.start()) + 1}: escaped identifier with a delimiter in it")
    if not re.search(r"^\s*module\b", text, re.M):
        fail(f"{path}: no module")
    pieces = text.split(";")
    if pieces[-1].strip() != "endmodule":
        fail(f"{path}: no endmodule after the last statement (truncated or more than one module)")
    module, ports, declared, directions, instances = None, [], {}, {}, []
    line = 1
    for piece in pieces[:-1]:
        statement = piece.strip()
        here = f"{path}:{line + piece[:len(piece) - len(piece.lstrip())].count(chr(10))}"
        line += piece.count("\n")
        if module is None:
            match = HEADER.match(statement)
            if not match:
                fail(f"{here}: expected a module header, found {statement[:60]!r}")
            module = unescape(match.group(1))
            ports = [unescape(port.strip()) for port in (match.group(2) or "").split(",") if port.strip()]
            continue
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            if not match:
                fail(f"{here}: cannot read declaration {statement[:60]!r}")
            span = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            for name in re.split(r"\s*,\s*", match.group(4)):
                name = unescape(name)
                if declared.setdefault(name, span) != span:
                    fail(f"{here}: {name} declared again with another width")
                if word != "wire":
                    if name not in ports or directions.setdefault(name, word) != word:
                        fail(f"{here}: {name} is not in the port list, or has two directions")
        elif (match := INSTANCE.match(statement)) and word not in ("module", "endmodule", "assign"):
            if not CONNECTIONS.fullmatch(match.group(3)):
                fail(f"{here}: cannot read the connections of instance {unescape(match.group(2))}")
            connections = [(unescape(pin), net) for pin, net in re.findall(CONNECTION, match.group(3))]
            instances.append((here, match.group(1), unescape(match.group(2)), connections))
        else:
            fail(f"{here}: cannot read statement {statement[:60]!r}")
    if not instances:
        fail(f"{path}: module {module} has no instances")
    missing = [port for port in ports if port not in directions]
    if missing:
        fail(f"{path}: ports without a direction: {', '.join(missing[:5])}")
    return module, declared, directions, instances


def expand(expression, declared, here):
    """Return the net bits of a connection, None for a constant bit."""
    expression = expression.strip()
    if declared.get(expression, ()) is None:
        return [expression]
    if not expression:
        return []
    if expression[0] == "{":
        if expression[-1] != "}" or "{" in expression[1:-1] or "}" in expression[1:-1]:
            fail(f"{here}: cannot read concatenation {expression[:60]!r}")
        return [bit for item in expression[1:-1].split(",") for bit in expand(item, declared, here)]
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant.group(1))
    reference = REFERENCE.match(expression)
    if not reference:
        fail(f"{here}: cannot read net {expression[:60]!r}")
    name = unescape(reference.group(1))
    if name not in declared:
        fail(f"{here}: undeclared net {name}")
    span = declared[name]
    if span is None:
        if reference.group(2) is not None:
            fail(f"{here}: bit select of scalar net {name}")
        return [name]
    first, last = span
    if reference.group(2) is not None:
        first = int(reference.group(2))
        last = int(reference.group(3) or first)
    if not all(min(span) <= bit <= max(span) for bit in (first, last)):
        fail(f"{here}: {expression} is outside {name}[{span[0]}:{span[1]}]")
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def unit_of(name):
    """Return (unit, wrapper) of a named instance; the wrapper is the level below the unit."""
    parts = name.split(".")
    prefix = parts[:2] if len(parts) > 2 and ENGINE.match(parts[0]) and parts[1] == "u_engine" else []
    rest = parts[len(prefix):]
    if len(rest) == 1:
        return ".".join(prefix) or "top", ""
    return ".".join(prefix + rest[:1]), rest[1] if len(rest) > 2 else ""


def count_units(netlist, cells):
    module, declared, directions, instances = netlist
    driver = {net: -1 for name, direction in directions.items() if direction != "output"
              for net in expand(name, declared, "")}
    kinds, inputs, unknown = [], [], Counter()
    for index, (here, cell, name, connections) in enumerate(instances):
        if cell not in cells:
            unknown[cell] += 1
            kinds.append(None)
            inputs.append([])
            continue
        kind, pins = cells[cell]
        kinds.append(kind)
        reads = []
        if len({pin for pin, _ in connections}) != len(connections):
            fail(f"{here}: a pin of {name} is connected twice")
        for pin, expression in connections:
            if pin not in pins or pins[pin][0] not in ("input", "output", "inout"):
                fail(f"{here}: {cell} has no input or output pin {pin}")
            direction, clock = pins[pin]
            nets = expand(expression, declared, here)
            if direction != "input":
                for net in filter(None, nets):
                    if driver.setdefault(net, index) != index:
                        fail(f"{here}: net {net} has more than one driver")
            if direction != "output" and not clock:
                reads.extend(filter(None, nets))
        inputs.append(reads)
    if unknown:
        listing = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
        fail(f"cell types that no Liberty file defines: {listing}")
    if len({name for _, _, name, _ in instances}) != len(instances):
        fail("duplicate instance names")

    # gate attribution, level by level
    sink_units = {index: unit_of(instances[index][2]) for index, kind in enumerate(kinds) if kind != "gate"}
    keys = sorted(set(sink_units.values()) | {("top", "")})
    rank = {key: position for position, key in enumerate(keys)}
    label = [rank[sink_units[index]] if index in sink_units else None for index in range(len(instances))]
    candidates = {}

    def reach(nets, value):
        for net in nets:
            source = driver.get(net, -1)
            if source >= 0 and label[source] is None and value < candidates.get(source, len(keys)):
                candidates[source] = value

    for index in sink_units:
        reach(inputs[index], label[index])
    reach([bit for name, direction in directions.items() if direction != "input"
           for bit in expand(name, declared, "")], rank[("top", "")])
    while candidates:
        frontier, candidates = candidates, {}
        for index, value in frontier.items():
            label[index] = value
        for index, value in frontier.items():
            reach(inputs[index], value)

    counts = defaultdict(lambda: [0, 0, 0, 0], {("unattributed", ""): [0, 0, 0, 0]})
    for index, kind in enumerate(kinds):
        row = counts[keys[label[index]] if label[index] is not None else ("unattributed", "")]
        row[0] += 1
        if kind != "gate":
            row[("register", "clock gate", "macro").index(kind) + 1] += 1
    return counts


def unit_totals(counts):
    units = defaultdict(lambda: [0, 0, 0, 0])
    for (unit, _), row in counts.items():
        units[unit] = [total + value for total, value in zip(units[unit], row)]
    return units


def rows_of(counts, engine):
    """Return the engine's units and wrappers, every engine's total, the top units and the block total."""
    units = unit_totals(counts)
    engines = defaultdict(list)
    for unit in units:
        match = re.match(r"g_engine\[(\d+)\]\.u_engine", unit)
        engines[int(match.group(1)) if match else None].append(unit)
    if engine not in engines and set(engines) != {None}:
        fail(f"no engine {engine} in the netlist")

    def order(names):
        return sorted(names, key=lambda name: (name == "unattributed", -units[name][1], -units[name][0], name))

    rows = []
    scope = f"g_engine[{engine}].u_engine"
    for unit in order(engines.get(engine, [])):
        short = unit[len(scope) + 1:] or "engine (own)"
        rows.append((short, units[unit]))
        rows += [(f"{short}.{wrapper}", row) for (owner, wrapper), row in sorted(counts.items())
                 if owner == unit and wrapper and row[3]]
    for index in sorted(key for key in engines if key is not None):
        total = [sum(units[unit][column] for unit in engines[index]) for column in range(4)]
        rows.append((f"engine {index} total", total))
    rows += [(unit, units[unit]) for unit in order(engines[None])]
    rows.append(("block total", [sum(row[column] for row in units.values()) for column in range(4)]))
    return rows


FOOTNOTE = ("Registers, clock gates and macros are counted by instance path. Gates are attributed to the unit "
            "of the nearest register, clock gate, macro or output port that they feed, found by a breadth-first "
            "search backwards through gates from every input pin except clock pins, with a tie going to the unit whose "
            "instance path sorts first. The gate counts per unit are therefore an attribution, not a boundary. Gates "
            "that reach none of these (tie cells, gates that feed only clock pins) are listed as unattributed. "
            "A row named unit.wrapper is a memory wrapper inside that unit and is already counted in its row.")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog=__doc__.split("\n\n", 1)[1],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat structural Verilog netlist")
    parser.add_argument("--lib", nargs="+", action="extend", required=True, help="Liberty files of every cell used")
    parser.add_argument("--engine", type=int, default=0, help="engine whose units are listed (default 0)")
    parser.add_argument("--tsv", help="also write every unit of every engine here, tab separated")
    parser.add_argument("-o", "--output", help="write the table here instead of standard output")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    module, *_, instances = netlist = read_netlist(args.netlist)
    counts = count_units(netlist, cells)
    rows = rows_of(counts, args.engine)
    if rows[-1][1][0] != len(instances):
        fail(f"{rows[-1][1][0]} instances counted, {len(instances)} read")

    header = ("unit", "cells", "registers", "clock gates", "macros")
    lines = [header] + [(name,) + tuple(f"{value:,}" for value in row) for name, row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(5)]
    lines = ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(line, widths))).rstrip() for line in lines]
    rule = "  ".join("=" * width for width in widths)
    summary = f"Counted from {args.netlist} (module {module}, {len(instances):,} instances). "
    text = "\n".join([rule, lines[0], rule] + lines[1:] + [rule, "", summary + FOOTNOTE]) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)

    if args.tsv:
        tsv = [[unit, ""] + row for unit, row in unit_totals(counts).items()]
        tsv += [[f"{unit}.{wrapper}", unit] + row for (unit, wrapper), row in counts.items() if wrapper and row[3]]
        lines = ["\t".join(map(str, line)) for line in sorted(tsv)]
        Path(args.tsv).write_text("\n".join(["unit\tpart_of\tcells\tregisters\tclock_gates\tmacros"] + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
