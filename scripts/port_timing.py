#!/usr/bin/env python3
"""Port timing of each stream from the block's Liberty models, as reStructuredText tables."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# ports of each stream, whose budgets, periods, uncertainties and loads come from the resolved SDC
STREAMS = [
    ("input stream", "core_clk", r"s_axis_t(valid|data\[\d+\]|last|user)", r"s_axis_tready"),
    ("output stream", "out_clk", r"m_axis_tready", r"m_axis_t(valid|data\[\d+\]|last|user)"),
]


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(name, args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise SystemExit(f"{path}: cannot read the Liberty near '{name} {tokens[position]}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(args):
    return [[float(value) for value in row.split(",")] for row in args]


def lookup(table, templates, point):
    """Value of a table at the given transitions and load, linear between and beyond its indices."""
    values = numbers(table.complex["values"])
    if table.args[0] == "scalar":
        return values[0][0]
    template = templates[table.args[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
        axes.append((point[variable], numbers(index)[0]))
    if len(axes) == 1:
        values = [values[0]] if len(values) == 1 else [[row[0] for row in values]]
        axes = [(0.0, [0.0])] + axes

    def weights(value, index):
        if len(index) == 1:
            return [(0, 1.0)]
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        share = (value - index[at]) / (index[at + 1] - index[at])
        return [(at, 1.0 - share), (at + 1, share)]

    return sum(first_weight * second_weight * values[row][column]
               for row, first_weight in weights(*axes[0]) for column, second_weight in weights(*axes[1]))


def read_constraints(path):
    text = Path(path).read_text()
    clocks = {name: float(period) for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {(kind, clock): float(value) for kind, value, clock in
                   re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text)}
    budgets = {port: float(value) for value, port in re.findall(r"set_(?:input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]", text)}
    loads = {port: float(value) for value, port in re.findall(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text)}
    if not clocks or not budgets:
        raise SystemExit(f"{path}: no clocks or no port budgets")
    return clocks, uncertainty, budgets, loads


def arcs(pin, kinds, clock=None):
    return [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") in kinds
            and (clock is None or timing.attributes.get("related_pin") == clock)]


def corner_figures(library, constraints, slew):
    clocks, uncertainty, budgets, loads = constraints
    name = library.args[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"library {name}: {len(cells)} cells")
    pins = {pin.args[0]: pin for pin in cells[0].find("pin")}
    pins.update({pin.args[0]: pin for bus in cells[0].find("bus") for pin in bus.find("pin")})

    def values(timings, tables, load=0.0):
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load}
        return [lookup(table, templates, point) for timing in timings for kind in tables for table in timing.find(kind)]

    figures = {}
    for stream, clock, inputs, outputs in STREAMS:
        input_pins = [pin for pin in pins if re.fullmatch(inputs, pin)]
        output_pins = [pin for pin in pins if re.fullmatch(outputs, pin)]
        if clock not in pins or not input_pins or not output_pins:
            raise SystemExit(f"library {name}: the {stream} lacks its clock or ports")
        found = {
            "min tree": values(arcs(pins[clock], ["min_clock_tree_path"]), ["cell_rise"]),
            "max tree": values(arcs(pins[clock], ["max_clock_tree_path"]), ["cell_rise"]),
            "setup": [], "hold": [], "late": [], "early": [],
        }
        for pin in input_pins:
            found["setup"] += values(arcs(pins[pin], ["setup_rising"], clock), ["rise_constraint", "fall_constraint"])
            found["hold"] += values(arcs(pins[pin], ["hold_rising"], clock), ["rise_constraint", "fall_constraint"])
        for pin in output_pins:
            # the model gives the wire inside the block as the pin's capacitance, and its tables run over the whole net
            load = float(pins[pin].attributes.get("capacitance", 0.0)) + loads.get(pin, 0.0)
            for timing in arcs(pins[pin], ["rising_edge"], clock):
                # the writer puts the early delays in the group with an sdf_cond
                found["early" if "sdf_cond" in timing.attributes else "late"] += values([timing], ["cell_rise", "cell_fall"], load)
        missing = [kind for kind, numbers in found.items() if not numbers]
        if missing:
            raise SystemExit(f"library {name}: the {stream} has no {', '.join(missing)} arcs")
        entry = {kind: max(numbers) for kind, numbers in found.items()}
        entry["min tree"], entry["early"] = min(found["min tree"]), min(found["early"])
        latency = (entry["min tree"] + entry["max tree"]) / 2
        period, setup_uncertainty, hold_uncertainty = clocks[clock], uncertainty[("setup", clock)], uncertainty[("hold", clock)]
        entry.update({
            "latency": latency,
            "input budget": max(budgets[pin] for pin in input_pins),
            "output budget": max(budgets[pin] for pin in output_pins),
            "input share": period - setup_uncertainty - latency - entry["setup"],
            "input hold margin": latency - entry["hold"] - hold_uncertainty,
            "output share": period - setup_uncertainty - entry["late"] + latency,
            "output hold margin": entry["early"] - latency - hold_uncertainty,
        })
        figures[stream] = entry
    return figures


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/bse/views", help="folder of the built views")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition at the pins, in ps")
    args = parser.parse_args()

    views = Path(args.views)
    constraints = read_constraints(views / "bse_func.sdc")
    results = {corner: corner_figures(parse_liberty(views / f"bse_{corner}.lib"), constraints, args.slew) for corner in args.corners}
    clock_rows, input_rows, output_rows, short = [], [], [], []
    for stream, clock, _, _ in STREAMS:
        for corner in args.corners:
            entry = results[corner][stream]
            figure = {key: f"{value:.1f}" for key, value in entry.items()}
            clock_rows.append([f"``{clock}``", corner, figure["min tree"], figure["max tree"], figure["latency"]])
            input_rows.append([stream, corner, figure["setup"], figure["hold"], figure["input share"],
                               figure["input budget"], figure["input hold margin"]])
            output_rows.append([stream, corner, figure["late"], figure["early"], figure["output share"],
                                figure["output budget"], figure["output hold margin"]])
            for kind in ("input", "output"):
                if entry[f"{kind} share"] < entry[f"{kind} budget"] or entry[f"{kind} hold margin"] < 0:
                    short.append(f"{kind}s of the {stream} at {corner} miss their budget or hold")

    print(rst_table(["Clock", "Corner", "Min (ps)", "Max (ps)", "Balance to (ps)"], clock_rows))
    print()
    print(rst_table(["Inputs of", "Corner", "Setup (ps)", "Hold (ps)", "Left outside (ps)", "Budget (ps)", "Hold margin (ps)"], input_rows))
    print()
    print(rst_table(["Outputs of", "Corner", "Max (ps)", "Min (ps)", "Left outside (ps)", "Budget (ps)", "Hold margin (ps)"], output_rows))
    for failure in short:
        print(f"FAIL: {failure}", file=sys.stderr)
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
