#!/usr/bin/env python3
"""Check a routed layout of bse against the physical targets of its specification."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# the floorplan check's DEF reader is shared; no bytecode is left beside the scripts
sys.dont_write_bytecode = True
from check_floorplan import (DefError, FILL, MACROS, TAP, parse_pins, read_def, read_sections, read_settings, read_sizes,
                             standard_lefs)

TECH_LEF = "build/lib/lef/asap7_tech_1x_201209.lef"
CLOCK_PORTS = ("core_clk", "out_clk")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = 0

    def line(self, ok, item, figure, limit):
        status = "ok    " if ok is True else "FAIL  " if ok is False else "      "
        print(f"{status}{item}: {figure} (limit: {limit})")
        if ok is False:
            self.failures += 1

    def fail(self, message):
        print(f"FAIL  {message}")
        self.failures += 1

    def finish(self):
        print(f"{self.title} check " + ("failed" if self.failures else "passed"))
        return 1 if self.failures else 0


def plain(name):
    return name.replace("\\", "").strip()


def union_area(boxes):
    """Area covered by a few rectangles, by compressing their coordinates."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, bounds):
    return (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))


# utilization

def check_utilization(args):
    report = Report("utilization")
    settings = read_settings(args.setup)
    sizes = read_sizes(args.lef if args.lef is not None else standard_lefs(args.flow_home))
    try:
        die, components, pins, blockages = read_def(args.def_file)
    except (OSError, DefError) as error:
        report.fail(f"DEF read: {error}")
        return report.finish()

    unsized = sorted({entry["master"] for entry in components if entry["master"] not in sizes})
    if unsized:
        report.fail(f"{len(unsized)} masters without a LEF size, first {unsized[0]}")
        return report.finish()

    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = defaultdict(float)
    count = defaultdict(int)
    kept_out = []
    for entry in components:
        width, height = sizes[entry["master"]]
        master = entry["master"]
        kind = "macros" if master in MACROS else "taps" if TAP.match(master) else "fill" if FILL.match(master) else "cells"
        area[kind] += width * height
        count[kind] += 1
        if kind == "macros":
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            kept_out.append(clip((entry["x"] - halo, entry["y"] - halo, entry["x"] + width + halo, entry["y"] + height + halo), core))
    halo_area = union_area(kept_out)
    blocked_area = union_area(kept_out + [clip(box, core) for box in blockages]) - halo_area
    free_area = core_area - halo_area

    print(f"      standard cells: {area['cells']:.1f} um2 in {count['cells']} instances, taps, fill and decap left out")
    print(f"      taps: {area['taps']:.1f} um2 in {count['taps']} instances")
    print(f"      fill and decap: {area['fill']:.1f} um2 in {count['fill']} instances, not counted")
    print(f"      macros: {area['macros']:.1f} um2 in {count['macros']} instances")
    print(f"      core: {core_area:.1f} um2 ({core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    print(f"      macros with their {halo:.2f} um halos: {halo_area:.1f} um2")
    print(f"      placement blockages beyond the halos: {blocked_area:.1f} um2")
    report.line(None, "utilization, standard cells, taps and macros over the core",
                f"{100 * (area['cells'] + area['taps'] + area['macros']) / core_area:.1f}%",
                f"none stated for the routed layout; the outline was sized to {100 * float(settings['target_utilization']):.0f}% "
                "at the first synthesis")
    report.line(None, "cell density, standard cells over the core less macros and halos",
                f"{100 * area['cells'] / free_area:.1f}%", "none stated")
    report.line(None, "cell density, standard cells over the core less macros, halos and blockages",
                f"{100 * area['cells'] / (free_area - blocked_area):.1f}%", "none stated")
    return report.finish()


# scan chains

def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) (\d+) (\S+) (\S+) (\S+)\s*$", line)
        if header:
            chains.append({"number": int(header.group(1)), "length": int(header.group(2)), "clocks": header.group(3),
                           "scan_in": plain(header.group(4)), "scan_out": plain(header.group(5)), "members": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["members"].append(plain(line))
        else:
            raise ValueError(f"{path}:{number}: not a chain line: {line.strip()[:80]}")
    return chains


def read_netlist(path):
    """Instances (master, pins to nets) and the aliases of assign statements of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    aliases = {}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if match:
            if match.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            instances[plain(match.group(2))] = (match.group(1), {pin: plain(net) for pin, net in connection.findall(match.group(3))})
            continue
        assign = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", chunk)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
    return instances, aliases


def trace_chains(instances, aliases, ports):
    """Follow each scan input through scan flops, lockup latches, buffers and inverters to a scan output."""
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    sinks = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D") or \
                    (REPEATER.match(master) and pin == "A"):
                sinks[root(net)].append((name, master))

    def next_stops(net):
        stops = []
        frontier = [root(net)]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ports and current.startswith("scan_out["):
                stops.append(("port", current))
            for name, master in sinks.get(current, []):
                if REPEATER.match(master):
                    output = instances[name][1].get("Y")
                    if output:
                        frontier.append(root(output))
                else:
                    stops.append(("cell", name))
        return stops

    traced = {}
    problems = []
    for port in sorted(port for port in ports if port.startswith("scan_in[")):
        chain = []
        net = port
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"{port}: after {chain[-1] if chain else port} the chain reaches {len(stops)} scan inputs "
                                + ", ".join(name for kind, name in stops[:3]))
                break
            kind, name = stops[0]
            if kind == "port":
                traced[port] = (chain, name)
                break
            if name in chain or len(chain) > len(instances):
                problems.append(f"{port}: loop at {name}")
                break
            chain.append(name)
            master, pins = instances[name]
            net = pins.get("Q" if LATCH.match(master) else "QN")
            if not net:
                problems.append(f"{port}: {name} has no output net")
                break
    return traced, problems


def check_scan(args):
    report = Report("scan chain")
    try:
        chains = read_chains(args.chains)
        instances, aliases = read_netlist(args.netlist)
        header, sections = read_sections(args.def_file, ("PINS",))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header)
        if not units or not die or "PINS" not in sections:
            raise DefError(f"no UNITS, DIEAREA or PINS in {args.def_file}")
        units = float(units.group(1))
        die_west = float(die.group(1)) / units
        pins = parse_pins(sections["PINS"], units)
    except (OSError, ValueError, DefError) as error:
        report.fail(f"input read: {error}")
        return report.finish()

    ports = {f"scan_out[{chain}]" for chain in range(args.count)} | {f"scan_in[{chain}]" for chain in range(args.count)}
    traced, problems = trace_chains(instances, aliases, ports)
    for problem in problems:
        report.fail(f"netlist trace {problem}")

    def flops(members):
        return [name for name in members if name in instances and not LATCH.match(instances[name][0])]

    def side(port):
        pin = pins.get(port)
        if not pin or pin["x"] is None:
            return "not placed", False
        west = abs(pin["x"] - die_west) < 0.5
        return f"{'west' if west else 'not west'} edge at x {pin['x']:.3f} y {pin['y']:.3f} um on {pin['layer']}", west

    report.line(len(chains) == args.count, "chains listed", len(chains), args.count)
    lengths = []
    listed_names = set()
    for chain in chains:
        number = chain["number"]
        members = chain["members"]
        listed_names.update(members)
        unknown = [name for name in members if name not in instances]
        listed_flops = flops(members)
        traced_members, traced_out = traced.get(chain["scan_in"], ([], None))
        agree = members == traced_members and traced_out == chain["scan_out"]
        first = next((index for index, (a, b) in enumerate(zip(members, traced_members)) if a != b), min(len(members), len(traced_members)))
        in_side, in_west = side(chain["scan_in"])
        out_side, out_west = side(chain["scan_out"])
        ok = (not unknown and len(listed_flops) == chain["length"] and agree
              and chain["scan_in"] == f"scan_in[{number}]" and chain["scan_out"] == f"scan_out[{number}]")
        detail = f"{chain['length']} flops in the header, {len(listed_flops)} listed, {len(flops(traced_members))} traced to {traced_out}"
        if unknown:
            detail += f", {len(unknown)} listed names not in the netlist, first {unknown[0]}"
        if not agree:
            detail += f", listing and netlist differ at position {first}"
        report.line(ok, f"chain {number} {chain['scan_in']} to {chain['scan_out']}", detail, "listing equal to the netlist trace")
        report.line(in_west, f"chain {number} {chain['scan_in']}", in_side, "west edge")
        report.line(out_west, f"chain {number} {chain['scan_out']}", out_side, "west edge")
        lengths.append(len(flops(traced_members)) if agree else len(listed_flops))
    enable_side, enable_west = side("scan_en")
    report.line(enable_west, "scan_en", enable_side, "west edge")

    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(min(lengths), 1)
        report.line(spread <= args.balance_pct, "chain balance",
                    f"{min(lengths)} to {max(lengths)} flops, longest {spread:.2f}% over the shortest", f"{args.balance_pct:g}%")

    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    in_chains = {name for members, _ in traced.values() for name in members}
    loose = sorted(scan_flops - in_chains)
    report.line(not loose, "scan flops on no traced chain", len(loose) if not loose else f"{len(loose)}, first {loose[0]}", 0)
    plain_flops = sorted(name for name, (master, pins) in instances.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master) and args.sync_pattern not in name)
    report.line(not plain_flops, "flops without scan outside the synchronizers",
                len(plain_flops) if not plain_flops else f"{len(plain_flops)}, first {plain_flops[0]}", 0)
    synchronizers = sorted(name for name, (master, pins) in instances.items() if FLOP.match(master) and args.sync_pattern in name)
    report.line(bool(synchronizers), "synchronizer flops", len(synchronizers), "at least one, none scanned")
    for name in synchronizers:
        master = instances[name][0]
        scanned = bool(SCAN_FLOP.match(master)) or name in in_chains or name in listed_names
        report.line(not scanned, f"synchronizer {name}", f"{master}, " + ("scanned" if scanned else "not scanned"), "not scanned")
    return report.finish()


# routing layers

def routing_layers(tech_lef):
    layers = []
    vias = {}
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            layers.append(match.group(1))
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.S | re.M):
        vias[match.group(1)] = {layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M) if layer in layers}
    return layers, vias


def def_vias(text, layers):
    vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text, re.S | re.M):
        found = set(re.findall(r"\+ RECT (\S+)", match.group(2)))
        stack = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
        if stack:
            found.update(stack.groups())
        vias[match.group(1)] = {layer for layer in found if layer in layers}
    return vias


def layer_range(text, layers):
    low, high = text.split("-")
    return layers[layers.index(low):layers.index(high) + 1]


class Net:
    __slots__ = ("name", "use", "pins", "length", "layers", "segments")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.length = defaultdict(int)
        self.layers = set()
        self.segments = []


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_net(text, vias, layers, special, low_layers):
    """Connections, use and wires of one NETS or SPECIALNETS statement.

    Wires on the low layers are also kept as single segments (layer, length) for the pin access check.
    """
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError("statement does not start with '-' or end with ';'")
    net = Net(tokens[1])
    index = 2
    end = len(tokens) - 1
    while index < end and tokens[index] == "(":
        close = tokens.index(")", index)
        net.pins.append(tuple(tokens[index + 1:close]))
        index = close + 1
    layer = None
    x = y = None
    while index < end:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in WIRING:
                layer, x, y = tokens[index + 2], None, None
                index += 4 if special else 3
                if layer not in layers:
                    raise ValueError(f"unknown layer {layer}")
            elif keyword == "USE":
                net.use = tokens[index + 2]
                index += 3
            elif special and keyword in ("SHAPE", "STYLE", "MASK", "WIDTH"):
                index += 3
            elif special and keyword == "RECT":
                net.layers.add(tokens[index + 2])
                index += 11
            elif special and keyword == "POLYGON":
                net.layers.add(tokens[index + 2])
                index += 3
                while index < end and tokens[index] == "(":
                    index += 4
            elif special and keyword == "VIA":
                net.layers.update(vias[tokens[index + 2]])
                index += 3
                if tokens[index] in ORIENTATIONS:
                    index += 1
                while index < end and tokens[index] == "(":
                    index += 4
            else:
                index += 2
                while index < end and tokens[index] != "+":
                    index += 1
            continue
        if layer is None:
            raise ValueError(f"token {token} outside any wire")
        if token == "NEW":
            layer, x, y = tokens[index + 1], None, None
            index += 3 if special else 2
            if layer not in layers:
                raise ValueError(f"unknown layer {layer}")
            continue
        if token == "(":
            close = index + 3 if tokens[index + 3] == ")" else index + 4
            new_x = x if tokens[index + 1] == "*" else int(tokens[index + 1])
            new_y = y if tokens[index + 2] == "*" else int(tokens[index + 2])
            if x is not None:
                length = abs(new_x - x) + abs(new_y - y)
                net.length[layer] += length
                if layer in low_layers and length:
                    net.segments.append((layer, length))
            net.layers.add(layer)
            x, y = new_x, new_y
            index = close + 1
            continue
        if token == "RECT":
            net.layers.add(layer)
            index += 7
            continue
        if token == "VIRTUAL":
            x = x if tokens[index + 2] == "*" else int(tokens[index + 2])
            y = y if tokens[index + 3] == "*" else int(tokens[index + 3])
            index += 5
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token in vias:
            touched = vias[token]
            net.layers.update(touched)
            others = sorted(touched - {layer}, key=layers.index)
            if layer not in touched or not others:
                raise ValueError(f"via {token} does not join {layer} to another layer")
            layer = others[0] if len(others) == 1 else others[-1]
            index += 1
            if index < end and tokens[index] in ORIENTATIONS:
                index += 1
            continue
        raise ValueError(f"unknown token {token}")
    return net


def net_statements(path, section):
    """The statements of one section of a DEF, as text, and the count that the section declares."""
    declared = None
    inside = False
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(rf"^{section}\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END " + section):
                if lines:
                    raise ValueError(f"{section} ends inside a statement")
                yield declared, None
                return
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield declared, "".join(lines)
                lines = []
    if inside:
        raise ValueError(f"{section} not closed")
    yield None, None


def clock_net_names(nets, masters, clock_ports):
    """Nets of the clock trees: from the clock ports through buffers, inverters and clock gates."""
    by_pin = {}
    for net in nets:
        for pin in net.pins:
            by_pin[pin] = net.name
    by_name = {net.name: net for net in nets}
    frontier = [by_pin[("PIN", port)] for port in clock_ports if ("PIN", port) in by_pin]
    found = set()
    while frontier:
        name = frontier.pop()
        if name in found:
            continue
        found.add(name)
        for pin in by_name[name].pins:
            if len(pin) != 2 or pin[0] == "PIN":
                continue
            master = masters.get(pin[0], "")
            output = "Y" if REPEATER.match(master) and pin[1] == "A" else "GCLK" if CLOCK_GATE.match(master) and pin[1] == "CLK" else None
            if output and (pin[0], output) in by_pin:
                frontier.append(by_pin[(pin[0], output)])
    return found


def check_routing(args):
    report = Report("routing layer")
    try:
        layers, vias = routing_layers(args.tech_lef)
        header, sections = read_sections(args.def_file, ("VIAS", "COMPONENTS"))
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
        if "COMPONENTS" not in sections:
            raise DefError("no COMPONENTS section")
        vias.update(def_vias(sections.get("VIAS", ""), layers))
        masters = {plain(match.group(1)): match.group(2)
                   for match in re.finditer(r"^\s*- (\S+) (\S+)", sections["COMPONENTS"], re.M)}
        signal_layers = layer_range(args.signal_layers, layers)
        clock_layers = layer_range(args.clock_layers, layers)
        low_layers = set(layers[:layers.index(clock_layers[0])]) | {layers[0]}
        nets = []
        special = []
        for section, kept in (("SPECIALNETS", special), ("NETS", nets)):
            declared = None
            for declared, text in net_statements(args.def_file, section):
                if text is None:
                    break
                try:
                    kept.append(parse_net(text, vias, layers, section == "SPECIALNETS", low_layers))
                except (ValueError, IndexError, KeyError) as error:
                    raise ValueError(f"{section} statement {text.split()[1] if len(text.split()) > 1 else '?'}: {error}")
            if declared is None:
                raise DefError(f"no {section} section")
            if declared != len(kept):
                raise DefError(f"{section} declares {declared} nets, {len(kept)} read")
    except (OSError, ValueError, DefError, AttributeError) as error:
        report.fail(f"DEF read: {error}")
        return report.finish()

    for net in nets:
        net.pins = [tuple(plain(part) for part in pin) for pin in net.pins]
    topology = clock_net_names(nets, masters, args.clock_ports.split(","))
    marked = {net.name for net in nets if net.use == "CLOCK"}
    clocks = topology | marked
    power = [net for net in special if net.use in ("POWER", "GROUND")]
    signals = [net for net in nets if net.name not in clocks] + [net for net in special if net.use not in ("POWER", "GROUND")]
    clock_nets = [net for net in nets if net.name in clocks]
    print(f"      nets: {len(signals)} signal, {len(clock_nets)} clock ({len(topology)} traced from "
          f"{args.clock_ports}, {len(marked)} marked USE CLOCK, {len(topology ^ marked)} in only one of the two), "
          f"{len(power)} power and ground")

    scale = 1.0 / units
    for title, group in (("signal", signals), ("clock", clock_nets), ("power", power)):
        totals = defaultdict(int)
        for net in group:
            for layer, length in net.length.items():
                totals[layer] += length
        used = [layer for layer in layers if totals[layer] or any(layer in net.layers for net in group)]
        print(f"      {title} wire length: " + (", ".join(f"{layer} {totals[layer] * scale:.0f} um" for layer in used) or "none"))

    unrouted = [net.name for net in nets if len(net.pins) > 1 and not net.layers]
    report.line(not unrouted, "nets of two or more pins without wires",
                len(unrouted) if not unrouted else f"{len(unrouted)}, first {unrouted[0]}", 0)

    allowed = set(signal_layers) | {layers[0]}
    outside = [(net.name, sorted(net.layers - allowed, key=layers.index)) for net in signals if net.layers - allowed]
    report.line(not outside, f"signal nets with wires or vias outside {layers[0]} to {signal_layers[-1]}",
                len(outside) if not outside else f"{len(outside)}, first {outside[0][0]} on {' '.join(outside[0][1])}", 0)
    above = sorted({layer for net in signals for layer in net.layers if layers.index(layer) > layers.index(signal_layers[-1])},
                   key=layers.index)
    for layer in above:
        count = sum(1 for net in signals if layer in net.layers)
        report.line(False, f"signal nets on {layer}", f"{count} nets, {sum(net.length[layer] for net in signals) * scale:.1f} um", "none")

    limit = round(args.pin_access_um * units)
    below = layers[:layers.index(signal_layers[0])]
    long_signal = [(net.name, layer, length) for net in signals for layer, length in net.segments if layer in below and length > limit]
    worst = max((length for net in signals for layer, length in net.segments if layer in below), default=0)
    report.line(not long_signal, f"signal wires on {' '.join(below)}, longest segment", f"{worst * scale:.3f} um"
                + (f", {len(long_signal)} over, first {long_signal[0][0]}" if long_signal else ""),
                f"{args.pin_access_um:g} um, pin access only")

    clock_allowed = set(clock_layers) | low_layers
    clock_outside = [(net.name, sorted(net.layers - clock_allowed, key=layers.index)) for net in clock_nets if net.layers - clock_allowed]
    report.line(not clock_outside, f"clock nets with wires or vias above {clock_layers[-1]}",
                len(clock_outside) if not clock_outside else f"{len(clock_outside)}, first {clock_outside[0][0]} on {' '.join(clock_outside[0][1])}", 0)
    # the router bounds trunk nets by the clock layers, but leaf nets take the signal layers; a clock
    # gate is a sink of the tree that feeds it, as the tree builder sees it
    trunk_limit = round(args.clock_pin_access_um * units)
    local_limit = round(args.clock_local_um * units)
    low = sorted(low_layers, key=layers.index)
    leaves = {net.name for net in clock_nets
              if any(pin[0] != "PIN" and not REPEATER.match(masters.get(pin[0], "")) for pin in net.pins)}
    total = sum(sum(net.length.values()) for net in clock_nets)
    for title, group in (("trunk", [net for net in clock_nets if net.name not in leaves]),
                         ("leaf", [net for net in clock_nets if net.name in leaves])):
        segments = [(net.name, layer, length) for net in group for layer, length in net.segments]
        # a net whose whole wire is shorter than the local bound joins neighbouring cells and has no
        # trunk to lift; its low-layer wire is counted, not judged
        local = {net.name for net in group if sum(net.length.values()) <= local_limit}
        over = [segment for segment in segments if segment[2] > trunk_limit and segment[0] not in local] if title == "trunk" else []
        worst = max(segments, key=lambda segment: segment[2], default=("", "", 0))
        lengths = ", ".join(f"{layer} {sum(net.length[layer] for net in group) * scale:.1f} um" for layer in low)
        share = 100.0 * sum(net.length[layer] for net in group for layer in low) / max(total, 1)
        report.line(not over, f"clock {title} nets ({len(group)}) on {' '.join(low)}",
                    f"{lengths}, {share:.1f}% of all clock wire, longest segment {worst[2] * scale:.3f} um"
                    + (f", {len(local)} local nets under {args.clock_local_um:g} um" if title == "trunk" else "")
                    + (f", {len(over)} segments over in {len({segment[0] for segment in over})} nets, first {over[0][0]}" if over else ""),
                    f"{args.clock_pin_access_um:g} um a segment, pin access only" if title == "trunk" else "signal layers, figure only")
    return report.finish()


# global-route overflow

def check_overflow(args):
    report = Report("global route overflow")
    try:
        text = Path(args.log).read_text()
    except OSError as error:
        report.fail(f"log read: {error}")
        return report.finish()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$", text, re.M)
    if not totals:
        report.fail(f"{args.log} holds no congestion table of a global route")
        return report.finish()
    horizontal, vertical, total = (int(value) for value in totals[-1])
    report.line(total == 0, "tracks over the routing reserve after the first global route",
                f"{total} (worst edge {horizontal} horizontal, {vertical} vertical)", 0)
    overflows = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    worst = max((int(tracks) for edges, tracks in overflows), default=0)
    report.line(not overflows, "global routes that end over the reserve, first route and repairs",
                f"{len(overflows)}" + (f", worst {worst} tracks" if overflows else ""), 0)
    return report.finish()


# clock arrival

def read_arrivals(path):
    clocks = {}
    corners = []
    rows = []
    mode = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "mode" and len(fields) == 2:
                mode = fields[1]
            elif fields[0] == "corners" and len(fields) > 1:
                corners = fields[1:]
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "arrival" and len(fields) == 8:
                corner, clock, early, late, port, master, name = fields[1:]
                rows.append({"corner": corner, "clock": clock, "early": float(early), "late": float(late),
                             "port": port == "port", "master": master, "name": name})
            else:
                raise ValueError(f"{path}:{number}: not a report line: {line.strip()[:80]}")
    return mode, corners, clocks, rows


def check_skew(args):
    report = Report("clock arrival")
    try:
        mode, corners, clocks, rows = read_arrivals(args.report)
    except (OSError, ValueError) as error:
        report.fail(f"report read: {error}")
        return report.finish()
    if not rows or not corners or not clocks:
        report.fail(f"{args.report} holds no arrivals, corners or clocks")
        return report.finish()
    print(f"      clocks {mode}, corners {' '.join(corners)}, {len(rows)} register clock pins")
    # with ideal clocks the arrivals that report_arrival gives at the sinks of an unbuffered clock
    # net still hold the port driver's delay, which the path reports leave out, so they are not judged
    report.line(mode == "propagated", "clock mode", mode, "propagated, from a built tree")

    # the sign-off's rule: a register's arrival is midway between early and late, and the
    # mean is taken over the flops of the clock, without macros and clock gates
    for corner in corners:
        for clock, period in clocks.items():
            group = [row for row in rows if row["corner"] == corner and row["clock"] == clock]
            flops = [row for row in group if row["master"] not in MACROS and not CLOCK_GATE.match(row["master"])]
            if not flops:
                report.fail(f"{corner} {clock}: no register arrivals")
                continue
            middle = {row["name"]: (row["early"] + row["late"]) / 2 for row in flops}
            mean = sum(middle.values()) / len(middle)
            limit = max(args.port_pct / 100 * period, args.port_ps)
            ports = [row for row in flops if row["port"]]
            if not ports:
                report.fail(f"{corner} {clock}: no port registers")
                continue
            worst = max(ports, key=lambda row: abs(middle[row["name"]] - mean))
            off = [row for row in ports if abs(middle[row["name"]] - mean) > limit]
            report.line(not off, f"{corner} {clock} port registers ({len(ports)}) from the mean arrival {mean:.1f} ps",
                        f"{min(middle[row['name']] for row in ports) - mean:+.1f} to {max(middle[row['name']] for row in ports) - mean:+.1f} ps, "
                        f"worst {worst['name']}" + (f", {len(off)} outside" if off else ""),
                        f"{limit:.1f} ps, the larger of {args.port_pct:g}% of {period:g} ps and {args.port_ps:g} ps")
            for row in sorted(off, key=lambda row: -abs(middle[row["name"]] - mean))[:args.list]:
                report.line(False, f"{corner} {clock} port register {row['name']}",
                            f"{middle[row['name']]:.1f} ps, {middle[row['name']] - mean:+.1f} ps from the mean", f"{limit:.1f} ps")
            groups = [("all flops", flops), ("port flops", ports)]
            groups += [(f"engine {engine} flops", [row for row in flops if row["name"].startswith(f"g_engine[{engine}]")])
                       for engine in range(args.engines)]
            groups.append(("macros", [row for row in group if row["master"] in MACROS]))
            for title, members in groups:
                if not members:
                    continue
                values = [(row["early"] + row["late"]) / 2 for row in members]
                report.line(None, f"{corner} {clock} {title} ({len(members)})",
                            f"insertion {min(values):.1f} to {max(values):.1f} ps, mean {sum(values) / len(values):.1f}, "
                            f"skew {max(values) - min(values):.1f} ps, early {min(row['early'] for row in members):.1f}, "
                            f"late {max(row['late'] for row in members):.1f} ps", "none stated")
    missing = [corner for corner in args.corners.split(",") if corner not in corners]
    report.line(not missing, "corners reported", " ".join(corners), args.corners.replace(",", " "))
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="standard-cell utilization of the core")
    command.add_argument("--def", dest="def_file", default="build/bse/final.def")
    command.add_argument("--setup", required=True)
    command.add_argument("--lef", nargs="*", default=None)
    command.set_defaults(run=check_utilization)

    command = commands.add_parser("scan", help="chain listing against the netlist, balance, ports and synchronizers")
    command.add_argument("--chains", default="build/bse/scan_chains.txt")
    command.add_argument("--netlist", default="build/bse/final.v")
    command.add_argument("--def", dest="def_file", default="build/bse/final.def")
    command.add_argument("--count", type=int, default=16)
    command.add_argument("--balance-pct", type=float, default=5.0)
    command.add_argument("--sync-pattern", default="sync_ff")
    command.set_defaults(run=check_scan)

    command = commands.add_parser("routing", help="wire layers of signal and clock nets")
    command.add_argument("--def", dest="def_file", default="build/bse/final.def")
    command.add_argument("--tech-lef", default=TECH_LEF)
    command.add_argument("--signal-layers", default="M2-M7")
    command.add_argument("--clock-layers", default="M4-M7")
    command.add_argument("--clock-ports", default=",".join(CLOCK_PORTS))
    command.add_argument("--pin-access-um", type=float, default=1.0)
    command.add_argument("--clock-pin-access-um", type=float, default=2.0)
    command.add_argument("--clock-local-um", type=float, default=5.0)
    command.set_defaults(run=check_routing)

    command = commands.add_parser("overflow", help="gcell edges over the routing reserve, from the global route's log")
    command.add_argument("--log", default="build/bse/grt.log")
    command.set_defaults(run=check_overflow)

    command = commands.add_parser("skew", help="clock arrival at port and engine registers, from flow/clock_report.tcl")
    command.add_argument("--report", default="build/bse/clock_arrivals.txt")
    command.add_argument("--port-pct", type=float, default=5.0)
    command.add_argument("--port-ps", type=float, default=30.0)
    command.add_argument("--corners", default="SS,FF")
    command.add_argument("--engines", type=int, default=2)
    command.add_argument("--list", type=int, default=20, help="registers listed for each corner and clock that fails")
    command.set_defaults(run=check_skew)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
