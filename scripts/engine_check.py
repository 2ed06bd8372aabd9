#!/usr/bin/env python3
"""Check the engine partition's frame, pins, supply pins and scan chains against its layout."""

import argparse
import re
import sys
from collections import Counter

TOLERANCE = 0.001
PASS_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Report:
    def __init__(self, title):
        self.title = title
        self.failed = 0

    def line(self, ok, item, found, wanted):
        self.failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {item}: {found} (wanted {wanted})")

    def fail(self, text):
        self.line(False, text, "", "readable input")

    def finish(self):
        print(f"{self.title}: {'FAIL' if self.failed else 'PASS'} ({self.failed} failed)")
        return 1 if self.failed else 0


def plain(name):
    return name.replace("\\", "").strip()


def multiple(value, step):
    return abs(value / step - round(value / step)) * step < TOLERANCE


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError(f"no UNITS, DIEAREA or PINS in {path}")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    found = {}
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        found[plain(name.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }
    return box, rows, found


def pin_order(pins_tcl, ports):
    # the group list of the pin script, each name expanded to its bus bits in ascending order
    text = open(pins_tcl).read()
    block = re.search(r"set pin_groups \{(.*?)\n\}", text, re.S)
    if not block:
        raise ValueError(f"no pin_groups in {pins_tcl}")
    order = []
    for group in re.findall(r"\{([^{}]*)\}", block.group(1)):
        for base in group.split():
            bits = []
            for port in ports:
                found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
                if found and found.group(1) == base:
                    bits.append((int(found.group(2)) if found.group(2) else -1, port))
            if not bits:
                raise ValueError(f"{base} of the pin script is no port of the layout")
            order.extend(port for _, port in sorted(bits))
    return order


def read_lef_supplies(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    supplies = {}
    for name in ("VDD", "VSS"):
        pin = re.search(r"PIN %s\b(.*?)END %s" % (name, name), text, re.S)
        if not pin:
            supplies[name] = None
            continue
        use = re.search(r"USE (\w+)", pin.group(1))
        layers = Counter(layer for layer, rects in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)*)", pin.group(1))
                         for _ in re.findall(r"RECT", rects))
        supplies[name] = {"use": use.group(1) if use else None, "layers": layers}
    signals = {}
    for name, body in re.findall(r"PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;(.*?)END \1", text, re.S):
        rect = re.search(r"LAYER (\w+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
            signals[name] = (rect.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    return (float(size.group(1)), float(size.group(2))) if size else None, supplies, signals


def check_frame(args):
    report = Report("engine frame")
    try:
        (die_left, die_bottom, die_right, die_top), rows, pins = read_def(args.def_file)
        signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
        order = pin_order(args.pins, signal)
        size, supplies, lef_pins = read_lef_supplies(args.lef)
    except (OSError, ValueError) as error:
        report.fail(f"input read: {error}")
        return report.finish()

    width = die_right - die_left
    height = die_top - die_bottom
    report.line(multiple(width, args.width_step) and multiple(width, args.site_width), "die width",
                f"{width:.3f} um", f"a multiple of {args.width_step} and of the site width {args.site_width} um")
    core_height = height - 2 * args.margin
    report.line(multiple(core_height, args.row_height), "die height",
                f"{height:.3f} um, core {core_height:.3f} um", f"whole rows of {args.row_height} um plus 2 x {args.margin} um")
    row_xs = {x for x, _ in rows}
    row_ys = sorted({y for _, y in rows})
    report.line(bool(rows) and abs(min(row_ys) - die_bottom - args.margin) < TOLERANCE
                and abs(min(row_xs) - die_left - args.margin) < TOLERANCE,
                "core origin", f"rows from ({min(row_xs) if rows else 'none'}, {row_ys[0] if rows else 'none'})",
                f"the die's corner plus {args.margin} um")
    report.line(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                "abstract size", f"{size}", f"the die, {width:.3f} x {height:.3f} um")

    core_left, core_right = die_left + args.margin, die_right - args.margin
    off_edge = [name for name in signal if pins[name]["y"] is None or abs(pins[name]["y"] - die_bottom) > 0.5
                or not core_left <= pins[name]["x"] <= core_right or pins[name]["layer"] != args.pin_layer]
    report.line(len(signal) == args.count and not off_edge, "signal pins",
                f"{len(signal)} pins, {len(off_edge)} off the south edge's core span or layer"
                + (f", first {off_edge[0]}" if off_edge else ""), f"{args.count} on {args.pin_layer} along the south edge")
    placed = sorted((name for name in signal if pins[name]["x"] is not None), key=lambda name: pins[name]["x"])
    first = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), None)
    report.line(placed == order, "pin order", "as the pin script's groups" if placed == order else
                f"differs at position {first}: {placed[first] if first is not None else len(placed)}", "the pin script's groups, west to east")

    moved = [name for name in signal if name not in lef_pins or lef_pins[name][0] != pins[name]["layer"]
             or abs(lef_pins[name][1] - pins[name]["x"]) > TOLERANCE or abs(lef_pins[name][2] - pins[name]["y"]) > TOLERANCE]
    report.line(len(lef_pins) == len(signal) and not moved, "abstract pins",
                f"{len(lef_pins)} signal pins, {len(moved)} missing or apart from the layout" + (f", first {moved[0]}" if moved else ""),
                "every layout pin on its layer and place")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        supply = supplies[name]
        layers = dict(supply["layers"]) if supply else {}
        ok = supply is not None and supply["use"] == use and set(layers) == {args.supply_layer}
        report.line(ok, f"supply pin {name}", f"{layers if supply else 'missing'}", f"{use} shapes on {args.supply_layer} only")
    return report.finish()


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[plain(name)] = (master, pins)
    return instances


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        header = re.match(r"chain (\d+) (\d+) (\S+) (\S+) (\S+)$", line.strip())
        if header:
            chains.append({"number": int(header.group(1)), "length": int(header.group(2)), "clocks": header.group(3),
                           "scan_in": header.group(4), "scan_out": header.group(5), "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(plain(line))
        else:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return chains


def check_scan(args):
    report = Report("engine scan chains")
    try:
        chains = read_chains(args.chains)
        instances = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        report.fail(f"input read: {error}")
        return report.finish()

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)

    def source(net):
        # the flop output or port behind a net, through buffers, delay cells and pairs of inverters
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return net, inversions
            name, master, pin = drivers[net]
            if PASS_CELLS.match(master) or INVERTERS.match(master):
                inversions += bool(INVERTERS.match(master))
                net = instances[name][1].get("A")
                continue
            return f"{name}/{pin}", inversions
        return "too deep", inversions

    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = Counter(member for chain in chains for member in chain["members"])
    report.line(len(chains) == args.count, "chains listed", len(chains), args.count)
    report.line(set(listed) == scan_flops and max(listed.values(), default=0) == 1, "scan flops",
                f"{len(scan_flops)} in the netlist, {len(listed)} listed, {sum(count > 1 for count in listed.values())} twice, "
                f"{len(scan_flops - set(listed))} unlisted", "every scan flop in exactly one chain")

    lengths = []
    for chain in chains:
        number, members = chain["number"], chain["members"]
        lengths.append(len(members))
        breaks = []
        expected = chain["scan_in"]
        for member in members:
            pins = instances.get(member, (None, {}))[1]
            found, inversions = source(pins.get("SI", ""))
            if found != expected or inversions % 2:
                breaks.append(f"{member} SI from {found}")
            expected = f"{member}/QN"
        found, inversions = source(chain["scan_out"])
        if found != expected or inversions % 2:
            breaks.append(f"{chain['scan_out']} from {found}")
        ok = (not breaks and chain["length"] == len(members) and chain["scan_in"] == f"scan_in[{number}]"
              and chain["scan_out"] == f"scan_out[{number}]")
        report.line(ok, f"chain {number} {chain['scan_in']} to {chain['scan_out']}",
                    f"{len(members)} flops, header {chain['length']}, {len(breaks)} breaks" + (f", first {breaks[0]}" if breaks else ""),
                    "the listing traced in the netlist")
    report.line(bool(lengths) and max(lengths) - min(lengths) <= args.balance, "balance",
                f"{min(lengths, default=0)} to {max(lengths, default=0)} flops", f"within {args.balance} flops")

    enables = Counter(source(instances[name][1].get("SE", ""))[0] for name in scan_flops)
    report.line(set(enables) == {"scan_en"}, "scan enables", dict(enables.most_common(3)), "every SE from scan_en")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    frame = commands.add_parser("frame", help="outline, rows, signal pins and supply pins")
    frame.add_argument("--def", dest="def_file", required=True)
    frame.add_argument("--lef", required=True, help="the engine's abstract")
    frame.add_argument("--pins", required=True, help="the pin script")
    frame.add_argument("--count", type=int, default=165)
    frame.add_argument("--width-step", type=float, default=21.6)
    frame.add_argument("--site-width", type=float, default=0.054)
    frame.add_argument("--row-height", type=float, default=0.27)
    frame.add_argument("--margin", type=float, default=2.16)
    frame.add_argument("--pin-layer", default="M5")
    frame.add_argument("--supply-layer", default="M7")
    scan = commands.add_parser("scan", help="chain listing against the netlist")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--count", type=int, default=4)
    scan.add_argument("--balance", type=int, default=4)
    args = parser.parse_args()
    sys.exit(check_frame(args) if args.command == "frame" else check_scan(args))


if __name__ == "__main__":
    main()
