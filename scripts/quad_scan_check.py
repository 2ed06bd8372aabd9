#!/usr/bin/env python3
"""Scan chains of bse_quad through its hardened engines: the chain trace and a shift simulation."""

import argparse
import re
import shlex
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# the other scan checks' readers are shared; no bytecode is left beside the scripts
sys.dont_write_bytecode = True
from check_floorplan import DefError, parse_pins, read_sections
from check_layout import Report
from scan_shift_check import (BUFFER, INVERTER, OUTPUT_PINS, TEMPLATE, CheckError, hex_word, make_patterns, read_report,
                              run_simulation, verilog_name)

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
# spare flops stay off the chains (specification, Spare cells)
SPARE = re.compile(r"^spare_\d+_\d+_")
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
SEGMENT = re.compile(r"(\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# netlist

class Design:
    """One flat module: cells with a net on every pin bit, drivers and loads of each net."""

    def __init__(self, path, modules=()):
        self.path = str(path)
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", " ", text)
        statements = text.split(";")
        header = re.fullmatch(r"\s*module\s+([\w$]+)\s*\((.*)\)\s*", statements[0], re.S)
        if not header:
            raise CheckError(f"{path}: no module header")
        if statements[-1].strip() != "endmodule":
            raise CheckError(f"{path}: the file does not end with one endmodule")
        self.name = header.group(1)
        self.modules = {module.name: module for module in modules}
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.assigns = {}
        for statement in statements[1:-1]:
            if not statement.strip():
                continue
            try:
                self.read_statement(statement)
            except CheckError as error:
                raise CheckError(f"{path}: {error} in '{' '.join(statement.split())[:120]}'") from None
        if not self.cells:
            raise CheckError(f"{path}: no cell instances")

        self.inputs = set()
        self.outputs = set()
        for name, direction in self.ports.items():
            bits = self.bits(name)
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        self.assigned_from = defaultdict(list)
        for target, source in self.assigns.items():
            self.assigned_from[source].append(target)

    def read_statement(self, statement):
        declaration = re.fullmatch(r"\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in (part.strip() for part in names.split(",")):
                if not IDENTIFIER.fullmatch(name):
                    raise CheckError(f"cannot read the name '{name}'")
                key = self.net_key(name)
                if msb is not None:
                    self.widths[key] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[key] = kind
            return
        assign = re.fullmatch(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*", statement, re.S)
        if assign:
            targets = self.expression(assign.group(1))
            sources = self.expression(assign.group(2))
            if len(targets) != len(sources):
                raise CheckError("assignment of unequal widths")
            self.assigns.update(zip(targets, sources))
            return
        instance = re.fullmatch(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not instance:
            raise CheckError("statement not understood")
        master, name, body = instance.groups()
        name = unescape(name[1:] if name.startswith("\\") else name)
        if name in self.cells:
            raise CheckError(f"instance {name} declared twice")
        pins = {}
        for pin, expression in self.connections(body):
            bits = self.expression(expression)
            module = self.modules.get(master)
            if module:
                if pin not in module.ports:
                    raise CheckError(f"{master} has no port {pin}")
                names = module.bits(pin)
                if bits and len(bits) != len(names):
                    raise CheckError(f"{len(bits)} bits on the {len(names)}-bit port {pin}")
            else:
                names = [pin] if len(bits) <= 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
            for bit, net in zip(names, bits or [None] * len(names)):
                pins[bit] = net
        self.cells[name] = (master, pins)

    @staticmethod
    def connections(body):
        """Pin and expression of each named connection, with escaped names read whole."""
        found = []
        position = 0
        while True:
            match = re.compile(r"\s*\.(\w+)\s*\(").match(body, position)
            if not match:
                break
            depth = 1
            index = match.end()
            while depth:
                if index >= len(body):
                    raise CheckError(f"connection of pin {match.group(1)} not closed")
                character = body[index]
                if character == "\\":
                    while index < len(body) and not body[index].isspace():
                        index += 1
                    continue
                depth += {"(": 1, ")": -1}.get(character, 0)
                index += 1
            found.append((match.group(1), body[match.end():index - 1].strip()))
            separator = re.compile(r"\s*,").match(body, index)
            position = separator.end() if separator else index
            if not separator:
                break
        if body[position:].strip():
            raise CheckError(f"cannot read the connections from '{body[position:].strip()[:40]}'")
        return found

    @staticmethod
    def net_key(name):
        return "\\" + name[1:] if name.startswith("\\") else name

    def bits(self, key):
        if key not in self.widths:
            return [key]
        msb, lsb = self.widths[key]
        step = -1 if msb >= lsb else 1
        return [f"{key}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, text):
        """Net of each bit, most significant first; a constant bit is named like 1'b0."""
        bits = []
        tokens = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|[{},]|\S", text)
        for token in tokens:
            if token in "{},":
                continue
            constant = CONSTANT.fullmatch(token)
            if constant:
                width = int(constant.group(1))
                digits = constant.group(3).replace("_", "")
                if constant.group(2) == "h":
                    digits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit.lower() * 4 for digit in digits)
                digits = digits.rjust(width, "0")[-width:]
                bits.extend(f"1'b{digit.lower()}" for digit in digits)
                continue
            select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", token)
            if select:
                bits.append(f"{select.group(1)}[{select.group(2)}]")
            elif IDENTIFIER.fullmatch(token):
                bits.extend(self.bits(self.net_key(token)))
            else:
                raise CheckError(f"cannot read '{token}'")
        return bits

    def is_output(self, master, pin):
        module = self.modules.get(master)
        if module:
            return pin in module.outputs
        return pin.split("[")[0] in OUTPUT_PINS

    def trace(self, net):
        """Follow a net back through buffers, inverters and assignments to what drives it."""
        parity = 0
        inverters = 0
        for _ in range(256):
            if net is None:
                return ("unconnected", "pin"), parity, inverters
            if net.startswith("1'b"):
                return ("constant", net), parity, inverters
            if net in self.inputs:
                return ("port", net), parity, inverters
            drivers = self.drivers.get(net, [])
            if not drivers and net in self.assigns:
                net = self.assigns[net]
                continue
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers", net), parity, inverters
            instance, pin = drivers[0]
            master, pins = self.cells[instance]
            if pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                if INVERTER.match(master):
                    parity ^= 1
                    inverters += 1
                net = pins["A"]
                continue
            return ("cell", instance, pin), parity, inverters
        return ("loop", net), parity, inverters


def scan_kind(master, pins):
    """Chain role of a cell: its scan input and output pins, or None."""
    if SCAN_FLOP.match(master) and "SI" in pins and ("QN" in pins or "Q" in pins):
        return "flop", "SI", "QN" if "QN" in pins else "Q"
    if LATCH.match(master) and "D" in pins and "Q" in pins:
        return "latch", "D", "Q"
    return None


def describe(source):
    return f"{source[1]}.{source[2]}" if source[0] == "cell" else f"{source[0]} {source[1]}"


# chain listings

def read_listing(path, allow_segments):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\d+) (\S+) (\S+) (\S+)(?: top (\d+) engine (\d+))?\s*", line)
        segment = SEGMENT.fullmatch(line.strip())
        if header:
            chains.append({"index": int(header.group(1)), "length": int(header.group(2)), "clocks": header.group(3),
                           "scan_in": header.group(4), "scan_out": header.group(5),
                           "top": int(header.group(6)) if header.group(6) else None,
                           "engine": int(header.group(7)) if header.group(7) else None, "members": []})
        elif line.startswith("  ") and chains and segment and allow_segments:
            instance, scan_in, scan_out, length = segment.groups()
            if scan_in != scan_out:
                raise CheckError(f"{path}:{number}: engine segment enters chain {scan_in} and leaves {scan_out}")
            chains[-1]["members"].append(("engine", unescape(instance), int(scan_in), int(length)))
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["members"].append(("cell", unescape(line.strip())))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def load(args):
    engine = Design(args.engine_netlist)
    top = Design(args.netlist, modules=[engine])
    engines = sorted(name for name, (master, pins) in top.cells.items() if master == engine.name)
    if not engines:
        raise CheckError(f"{args.netlist}: no instance of {engine.name}")
    engine_listing = read_listing(args.engine_chains, allow_segments=False)
    listing = read_listing(args.chains, allow_segments=True)
    return top, engine, engines, listing, engine_listing


# chain trace, forward from the scan inputs

def next_stops(design, net, engine_name):
    """Chain inputs reached from a net through repeaters and assignments."""
    stops = []
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        frontier.extend(design.assigned_from.get(current, []))
        if current in design.outputs and current.startswith("scan_out["):
            stops.append(("port", current))
        for instance, pin in design.loads.get(current, []):
            master, pins = design.cells[instance]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
                frontier.append(pins["Y"])
            elif master == engine_name and pin.startswith("scan_in["):
                stops.append(("engine", instance, int(pin[8:-1])))
            else:
                kind = scan_kind(master, pins)
                if kind and pin == kind[1]:
                    stops.append(("cell", instance))
    return stops


def forward_trace(design, port, engine_name=None, engine_paths=None):
    """Stops from a scan input port to a scan output port; engine chains are stepped over by their own trace."""
    members = []
    if port not in design.inputs:
        return members, None, f"no input port {port}"
    net = port
    for _ in range(len(design.cells) + 2):
        stops = next_stops(design, net, engine_name)
        if len(stops) != 1:
            after = members[-1][1] if members else port
            return members, None, (f"after {after} the chain reaches {len(stops)} scan inputs"
                                   + "".join(f", {stop[1]}" for stop in stops[:3]))
        stop = stops[0]
        if stop[0] == "port":
            return members, stop[1], None
        if stop[0] == "engine":
            instance, chain = stop[1], stop[2]
            path = engine_paths.get(chain)
            if not path or path["scan_out"] != f"scan_out[{chain}]":
                return members, None, f"{instance} scan_in[{chain}] leads to no traced engine chain"
            members.append(stop)
            net = design.cells[instance][1].get(f"scan_out[{chain}]")
            continue
        if stop in members:
            return members, None, f"loop at {stop[1]}"
        members.append(stop)
        master, pins = design.cells[stop[1]]
        net = pins.get(scan_kind(master, pins)[2])
    return members, None, "trace did not end"


def check_chains(args):
    report = Report("quad scan chain")
    try:
        top, engine, engines, listing, engine_listing = load(args)
        header, sections = read_sections(args.def_file, ("PINS",))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header)
        if not units or not die or "PINS" not in sections:
            raise DefError(f"no UNITS, DIEAREA or PINS in {args.def_file}")
        units = float(units.group(1))
        die_west = float(die.group(1)) / units
        pins = parse_pins(sections["PINS"], units)
    except (OSError, CheckError, DefError) as error:
        report.fail(f"input read: {error}")
        return report.finish()

    def side(port):
        pin = pins.get(port)
        if not pin or pin["x"] is None:
            return "not placed", False
        west = abs(pin["x"] - die_west) < 0.5
        return f"{'west' if west else 'not west'} edge at x {pin['x']:.3f} y {pin['y']:.3f} um on {pin['layer']}", west

    # the engine's own chains, once for every copy
    engine_paths = {}
    engine_listed = {chain["index"]: chain for chain in engine_listing}
    report.line(len(engine_listing) == args.engine_chain_count, f"{engine.name} chains listed", len(engine_listing), args.engine_chain_count)
    for index in range(args.engine_chain_count):
        port = f"scan_in[{index}]"
        members, scan_out, problem = forward_trace(engine, port)
        names = [member[1] for member in members]
        flops = sum(1 for name in names if scan_kind(*engine.cells[name])[0] == "flop")
        engine_paths[index] = {"members": names, "scan_out": scan_out, "flops": flops}
        chain = engine_listed.get(index)
        listed = [member[1] for member in chain["members"]] if chain else []
        first = next((position for position, (a, b) in enumerate(zip(listed, names)) if a != b), min(len(listed), len(names)))
        agree = chain is not None and listed == names and scan_out == f"scan_out[{index}]" == chain["scan_out"] \
            and chain["scan_in"] == port and chain["length"] == flops
        detail = f"{chain['length'] if chain else 'no'} flops in the header, {len(listed)} listed, {flops} traced to {scan_out}"
        if problem:
            detail += f", {problem}"
        elif listed != names:
            detail += f", listing and netlist differ at position {first}"
        report.line(agree and not problem, f"{engine.name} chain {index} {port} to scan_out[{index}]", detail,
                    "listing equal to the netlist trace")
    engine_scan_flops = {name for name, (master, pins) in engine.cells.items() if SCAN_FLOP.match(master)}
    engine_traced = Counter(name for path in engine_paths.values() for name in path["members"])
    loose = sorted(engine_scan_flops - set(engine_traced))
    twice = sorted(name for name, count in engine_traced.items() if count > 1)
    report.line(not loose and not twice, f"{engine.name} scan flops on no traced chain or on several",
                f"{len(loose)} and {len(twice)}" + (f", first {(loose + twice)[0]}" if loose or twice else ""), 0)
    plain_flops = sorted(name for name, (master, pins) in engine.cells.items() if FLOP.match(master) and not SCAN_FLOP.match(master))
    spares = [name for name in plain_flops if SPARE.match(name)]
    plain_flops = [name for name in plain_flops if not SPARE.match(name)]
    report.line(not plain_flops, f"{engine.name} flops without scan, spares aside ({len(spares)} spare flops)",
                len(plain_flops) if not plain_flops else f"{len(plain_flops)}, first {plain_flops[0]}", 0)
    engine_latches = sorted(name for name, (master, pins) in engine.cells.items() if LATCH.match(master))
    report.line(None, f"{engine.name} latches", len(engine_latches), "none stated")

    # the top's chains, through the engines
    report.line(len(listing) == args.count, "chains listed", len(listing), args.count)
    listed_chains = {chain["index"]: chain for chain in listing}
    lengths = []
    traced_cells = Counter()
    segments = Counter()
    crossings = 0
    for index in range(args.count):
        port = f"scan_in[{index}]"
        members, scan_out, problem = forward_trace(top, port, engine.name, engine_paths)
        chain = listed_chains.get(index)
        listed = chain["members"] if chain else []
        traced = [("engine", member[1], member[2], engine_paths[member[2]]["flops"]) if member[0] == "engine" else member
                  for member in members]
        top_flops = sum(1 for member in members if member[0] == "cell" and scan_kind(*top.cells[member[1]])[0] == "flop")
        engine_flops = sum(member[3] for member in traced if member[0] == "engine")
        traced_cells.update(member[1] for member in members if member[0] == "cell")
        segments.update((member[1], member[2]) for member in members if member[0] == "engine")
        flops = top_flops + engine_flops
        first = next((position for position, (a, b) in enumerate(zip(listed, traced)) if a != b), min(len(listed), len(traced)))
        agree = (chain is not None and listed == traced and scan_out == chain["scan_out"] == f"scan_out[{index}]"
                 and chain["scan_in"] == port and chain["length"] == flops
                 and chain["top"] in (None, top_flops) and chain["engine"] in (None, engine_flops))
        parts = [f"{member[1]} chain {member[2]}" for member in members if member[0] == "engine"]
        detail = (f"{chain['length'] if chain else 'no'} flops in the header, {flops} traced to {scan_out}: "
                  f"{top_flops} top, {engine_flops} in {', '.join(parts) or 'no engine'}")
        if problem:
            detail += f", {problem}"
        elif listed != traced:
            detail += f", listing and netlist differ at position {first}"
        report.line(agree and not problem, f"chain {index} {port} to scan_out[{index}]", detail, "listing equal to the netlist trace")
        report.line(len(parts) == 1, f"chain {index} engine chains", len(parts), 1)

        # a lockup latch on each side of every engine chain
        for position, member in enumerate(members):
            if member[0] != "engine":
                continue
            crossings += 1
            before = members[position - 1] if position else None
            after = members[position + 1] if position + 1 < len(members) else None
            latches = []
            for neighbour in (before, after):
                if neighbour and neighbour[0] == "cell" and LATCH.match(top.cells[neighbour[1]][0]):
                    clock, parity, _ = top.trace(top.cells[neighbour[1]][1].get("CLK"))
                    latches.append(f"{neighbour[1]} on {describe(clock)}{', inverted' if parity else ''}")
                else:
                    latches.append(None)
            report.line(all(latches), f"chain {index} lockup latches at {member[1]} chain {member[2]}",
                        f"in: {latches[0] or 'none'}, out: {latches[1] or 'none'}", "a latch on both sides")

        report.line(side(port)[1], f"chain {index} {port}", side(port)[0], "west edge")
        out_port = f"scan_out[{index}]"
        report.line(side(out_port)[1], f"chain {index} {out_port}", side(out_port)[0], "west edge")
        lengths.append(flops if agree else chain["length"] if chain else 0)
    report.line(side("scan_en")[1], "scan_en", side("scan_en")[0], "west edge")

    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(min(lengths), 1)
        report.line(spread <= args.balance_pct, "chain balance",
                    f"{min(lengths)} to {max(lengths)} flops, longest {spread:.2f}% over the shortest", f"{args.balance_pct:g}%")

    wanted = {(instance, chain) for instance in engines for chain in range(args.engine_chain_count)}
    unused = sorted(wanted - set(segments))
    repeated = sorted(segment for segment, count in segments.items() if count > 1)
    report.line(not unused and not repeated, f"engine chains on the top's chains ({len(engines)} engines)",
                f"{len(wanted) - len(unused)} of {len(wanted)} used" + (f", first unused {unused[0][0]} chain {unused[0][1]}" if unused else "")
                + (f", {len(repeated)} used twice" if repeated else ""), "every one exactly once")
    report.line(None, "lockup latches", f"{sum(1 for name in traced_cells if LATCH.match(top.cells[name][0]))} on the chains, "
                f"{crossings} engine crossings", "none stated")

    enables = []
    for instance in engines:
        source, parity, _ = top.trace(top.cells[instance][1].get("scan_en"))
        enables.append(source == ("port", "scan_en") and not parity)
        if not enables[-1]:
            report.fail(f"{instance}.scan_en driven from {describe(source)}{', inverted' if parity else ''}")
    report.line(all(enables), f"{engine.name} scan_en pins driven from the scan_en port", f"{sum(enables)} of {len(enables)}", len(enables))

    scan_flops = {name for name, (master, pins) in top.cells.items() if SCAN_FLOP.match(master)}
    loose = sorted(scan_flops - set(traced_cells))
    twice = sorted(name for name, count in traced_cells.items() if count > 1)
    report.line(not loose and not twice, "top scan flops on no traced chain or on several",
                f"{len(loose)} and {len(twice)}" + (f", first {(loose + twice)[0]}" if loose or twice else ""), 0)
    listed_names = {member[1] for chain in listing for member in chain["members"] if member[0] == "cell"}
    plain_flops = sorted(name for name, (master, pins) in top.cells.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master) and args.sync_pattern not in name)
    spares = [name for name in plain_flops if SPARE.match(name)]
    plain_flops = [name for name in plain_flops if not SPARE.match(name)]
    report.line(not plain_flops, f"top flops without scan outside the synchronizers, spares aside ({len(spares)} spare flops)",
                len(plain_flops) if not plain_flops else f"{len(plain_flops)}, first {plain_flops[0]}", 0)
    synchronizers = sorted(name for name, (master, pins) in top.cells.items() if FLOP.match(master) and args.sync_pattern in name)
    scanned = [name for name in synchronizers
               if SCAN_FLOP.match(top.cells[name][0]) or name in traced_cells or name in listed_names]
    report.line(bool(synchronizers) and not scanned, "synchronizer flops",
                f"{len(synchronizers)}, {len(scanned)} scanned" + (f", first {scanned[0]}" if scanned else ""), "at least one, none scanned")
    return report.finish()


# shift simulation

def chain_elements(design, chain, engine_elements=None, prefix=()):
    """Listed elements with the parity into each, as the shift bench numbers them; engine segments expanded."""
    problems = []
    elements = []
    flops = 0
    parity = 0
    inverters = 0
    previous = ("port", chain["scan_in"])

    def add_path(net, into):
        nonlocal parity, inverters
        source, path_parity, path_inverters = design.trace(net)
        inverters += path_inverters
        parity ^= path_parity
        if source != previous and previous[0] != "missing":
            problems.append(f"{into} is driven from {describe(source)}, listed behind {describe(previous)}")

    for member in chain["members"]:
        if member[0] == "engine":
            _, instance, index, length = member
            segment = (engine_elements or {}).get(index)
            if instance not in design.cells or segment is None:
                problems.append(f"{instance} chain {index} is not an engine chain of the netlist")
                previous = ("missing", instance)
                continue
            add_path(design.cells[instance][1].get(f"scan_in[{index}]"), f"{instance}.scan_in[{index}]")
            if segment["flops"] != length:
                problems.append(f"{instance} chain {index} listed with {length} flops, the engine's listing has {segment['flops']}")
            for element in segment["elements"]:
                elements.append({**element, "name": prefix + (instance,) + element["name"], "parity": parity ^ element["parity"],
                                 "bit": flops + element["bit"]})
            problems.extend(f"{instance}: {problem}" for problem in segment["problems"])
            inverters += segment["inverters"]
            parity ^= segment["out_parity"]
            flops += segment["flops"]
            previous = ("cell", instance, f"scan_out[{index}]")
            continue

        name = member[1]
        kind = scan_kind(*design.cells[name]) if name in design.cells else None
        if not kind:
            problems.append(f"{name} is not in the netlist" if name not in design.cells
                            else f"{name} ({design.cells[name][0]}) is neither a scan flop nor a lockup latch")
            elements.append({"name": prefix + (name,), "kind": "missing", "output": None, "parity": parity, "bit": flops - 1})
            previous = ("missing", name)
            continue
        role, input_pin, output = kind
        add_path(design.cells[name][1].get(input_pin), f"{name}.{input_pin}")
        if role == "flop":
            parity ^= 1 if output == "QN" else 0
            bit = flops
            flops += 1
        else:
            if flops == 0:
                problems.append(f"lockup latch {name} ahead of the first flop is not modelled")
            bit = flops - 1
        elements.append({"name": prefix + (name,), "kind": role, "output": output, "parity": parity, "bit": bit})
        previous = ("cell", name, output)

    source, out_parity, path_inverters = design.trace(chain["scan_out"] if chain["scan_out"] in design.outputs else None)
    inverters += path_inverters
    if source != previous and previous[0] != "missing":
        problems.append(f"{chain['scan_out']} is driven from {describe(source)}, listed behind {describe(previous)}")
    if flops != chain["length"]:
        problems.append(f"{flops} flops listed against a stated length of {chain['length']}")
    return {"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "elements": elements,
            "flops": flops, "inverters": inverters, "out_parity": parity ^ out_parity, "problems": problems}


def write_bench(work, top, engine, chains, window, loads, cycles, aliases):
    count = len(chains)
    elements = max(len(chain["elements"]) for chain in chains)
    order = sorted(chains, key=lambda chain: chain["index"])
    if [chain["index"] for chain in order] != list(range(count)):
        raise CheckError("chains are not numbered 0 to %d" % (count - 1))
    for name, key in (("stimulus", "inputs"), ("expected", "expected"), ("observed", "observed")):
        lines = [hex_word([chain[key][cycle] for chain in order]) for cycle in range(cycles)]
        (work / f"{name}.hex").write_text("\n".join(lines) + "\n")
    states = []
    for load_index in range(loads):
        for chain in order:
            bits = chain["states"][load_index] + [0] * (elements - len(chain["elements"]))
            states.append(hex_word(bits))
    (work / "state_expected.hex").write_text("\n".join(states) + "\n")

    taps = []
    for chain in order:
        for position, element in enumerate(chain["elements"]):
            if element["output"]:
                path = ".".join(verilog_name(part) for part in element["name"])
                taps.append(f"  assign state[{chain['index']}][{position}] = dut.{path}.{element['output']};")

    # the bench drives the flat block by name; its ports are the top's, so only the module differs
    bench, replaced = re.subn(r"(?m)^(\s*)bse dut \(", lambda match: f"{match.group(1)}{top.name} dut (", TEMPLATE.read_text())
    if replaced != 1:
        raise CheckError(f"{TEMPLATE}: no single instance 'bse dut' to rename")
    for key, value in (("CHAINS", str(count)), ("ELEMENTS", str(elements)), ("WINDOW", str(window)),
                       ("LOADS", str(loads)), ("DIRECTORY", str(work.resolve())),
                       ("ELEMENT_COUNT", ", ".join(str(len(chain["elements"])) for chain in order)),
                       ("STATE_TAPS", "\n".join(taps))):
        bench = bench.replace(f"@{key}@", value)
    if re.search(r"@[A-Z_]+@", bench):
        raise CheckError("template placeholder left unfilled")
    (work / "scan_shift_tb.sv").write_text(bench)

    # cell flavours without a model of their own simulate as the named twin
    files = [work / "scan_shift_tb.sv"]
    for design, name in ((top, "netlist.v"), (engine, "engine.v")):
        text = Path(design.path).read_text()
        for pattern, replacement in aliases:
            text = re.sub(r"(?m)^([ \t]*)([A-Za-z_]\w*)(?=[ \t]+[\\A-Za-z_])",
                          lambda match: match.group(1) + pattern.sub(replacement, match.group(2)), text)
        (work / name).write_text(text)
        files.append(work / name)
    return [str(path.resolve()) for path in files]


def check_shift(args):
    started = time.monotonic()
    try:
        if not args.simulator.strip():
            raise CheckError("no simulator command (--simulator)")
        aliases = []
        for alias in args.alias:
            pattern, separator, replacement = alias.rpartition("=")
            if not separator or not pattern:
                raise CheckError(f"alias '{alias}' is not REGEX=NAME")
            aliases.append((re.compile(pattern), replacement))

        top, engine, engines, listing, engine_listing = load(args)
        engine_chains = [chain_elements(engine, chain) for chain in engine_listing]
        engine_elements = {chain["index"]: chain for chain in engine_chains}
        if sorted(engine_elements) != list(range(args.engine_chain_count)):
            raise CheckError(f"{args.engine_chains}: chains {sorted(engine_elements)}, not 0 to {args.engine_chain_count - 1}")
        chains = [chain_elements(top, chain, engine_elements) for chain in listing]

        global_problems = []
        for design, group, title in ((top, chains, "top"), (engine, engine_chains, engine.name)):
            listed = Counter(element["name"][0] for chain in group for element in chain["elements"] if len(element["name"]) == 1)
            twice = sorted(name for name, count in listed.items() if count > 1)
            if twice:
                global_problems.append(f"{len(twice)} {title} cells listed more than once, first {twice[0]}")
            missing = sorted(name for name, (master, pins) in design.cells.items()
                             if "SI" in pins and "SE" in pins and name not in listed)
            if missing:
                global_problems.append(f"{len(missing)} {title} scan flops in no chain, first {missing[0]}")
        segments = Counter((member[1], member[2]) for chain in listing for member in chain["members"] if member[0] == "engine")
        wanted = {(instance, index) for instance in engines for index in range(args.engine_chain_count)}
        if set(segments) != wanted or any(count != 1 for count in segments.values()):
            global_problems.append(f"engine chains listed: {len(set(segments) & wanted)} of {len(wanted)} once, "
                                   f"{sum(1 for count in segments.values() if count > 1)} more than once, "
                                   f"{len(set(segments) - wanted)} unknown")

        window, loads, cycles = make_patterns(chains, args.seed)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        files = write_bench(work, top, engine, chains, window, loads, cycles, aliases)
        print(f"scan shift: {args.netlist} with {len(engines)} copies of {args.engine_netlist}, {len(chains)} chains, "
              f"{sum(chain['flops'] for chain in chains)} flops, {loads} loads of {window} cycles, {cycles} cycles in all")

        log_path = work / "simulation.log"
        status, elapsed = run_simulation(shlex.split(args.simulator), files, log_path, args.timeout)
        results = read_report(log_path, chains, cycles, loads)
    except (CheckError, OSError, re.error) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    failed = bool(global_problems) or status != 0
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverters':>9} {'stream':>6} {'order':>6}  first mismatch")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        result = results[chain["index"]]
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        notes = list(chain["problems"])
        if result["order_errors"]:
            element = chain["elements"][result["order_position"]]
            notes.insert(0, f"order: load {result['order_load']} position {result['order_position']} "
                            f"{'.'.join(element['name'])} expected {result['order_expected']} got {result['order_got']} "
                            f"({result['order_errors']} wrong)")
        if result["stream_errors"]:
            notes.insert(0, f"stream: cycle {result['stream_first']} expected {result['stream_expected']} "
                            f"got {result['stream_got']} ({result['stream_errors']} wrong)")
        stream = "fail" if result["stream_errors"] else "pass"
        order = "fail" if result["order_errors"] else "pass"
        failed |= bool(notes)
        print(f"{chain['index']:>5} {chain['flops']:>6} {latches:>7} {chain['inverters']:>9} {stream:>6} {order:>6}  "
              f"{notes[0] if notes else '-'}")
        for note in notes[1:]:
            print(f"{'':>45}{note}")
    for problem in global_problems:
        print(f"scan shift: {problem}")
    if status != 0:
        print(f"scan shift: simulator exit {status} (log {log_path})")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}, simulation {elapsed:.1f} s, "
          f"total {time.monotonic() - started:.1f} s")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run, title in (("chains", check_chains, "chain listings against the netlists, balance, lockups and ports"),
                             ("shift", check_shift, "shift through every chain in simulation, flop by flop")):
        command = commands.add_parser(name, help=title)
        command.add_argument("--netlist", default="build/bse_quad/final.v")
        command.add_argument("--chains", default="build/bse_quad/scan_chains.txt")
        command.add_argument("--engine-netlist", default="build/bse_engine/final.v")
        command.add_argument("--engine-chains", default="build/bse_engine/scan_chains.txt")
        command.add_argument("--engine-chain-count", type=int, default=4)
        command.set_defaults(run=run)
        if name == "chains":
            command.add_argument("--def", dest="def_file", default="build/bse_quad/final.def")
            command.add_argument("--count", type=int, default=16)
            command.add_argument("--balance-pct", type=float, default=5.0)
            command.add_argument("--sync-pattern", default="sync_ff")
        else:
            command.add_argument("--work", required=True, help="folder for the bench, patterns and log")
            command.add_argument("--simulator", required=True, help="simulator command; the bench and netlists are appended")
            command.add_argument("--alias", action="append", default=[], metavar="REGEX=NAME",
                                 help="rename cell masters for simulation, e.g. '_ASAP7_75t_(L|SL)$=_ASAP7_75t_R'")
            command.add_argument("--timeout", type=float, default=1200.0, help="seconds")
            command.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
