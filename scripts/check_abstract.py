#!/usr/bin/env python3
"""Check the pins of the block's LEF abstract against the placed design and the pin file."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

POWER_LAYER = "M9"
TOLERANCE = 0.001

# die and core of the stub floorplan that the pin file is run in; the die edges lie apart from every
# core coordinate, so a pin's location tells its edge
PIN_FILE_STUBS = """
set die_box {xMin -1000 yMin -2000 xMax 5000 yMax 6000}
proc stub_die {method} { dict get $::die_box $method }
proc stub_block {method} { return stub_die }
proc microns {value} { return $value }
proc place_pin {args} {
    set options {}
    foreach word $args {
        if {[info exists key]} {
            dict set options $key $word
            unset key
        } elseif {$word in {-pin_name -layer -location}} {
            set key $word
        }
    }
    lassign [dict get $options -location] x y
    puts "[dict get $options -pin_name] [dict get $options -layer] $x $y"
}
set block stub_block
set core_left 0
set core_right 300
set core_bottom 0
set band_bottom 200
set macro_halo 1
"""


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else None, "shapes": shapes}
    obstructions = set()
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.add(layer)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(" ;")[:-1]:
        name = re.search(r"-\s+(\S+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is not placed upright")
        x, y = (float(value) / units for value in place.groups()[:2])
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            left, bottom, right, top = (float(value) / units for value in corners)
            shapes.append((layer, x + left - die[0], y + bottom - die[1], x + right - die[0], y + top - die[1]))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", text))
    return pins, layers


def read_pin_file(pins_path, setup_path):
    settings = dict(re.findall(r"^\s*set\s+(pin_layer_\w+)\s+(\S+)\s*$", Path(setup_path).read_text(), re.M))
    script = PIN_FILE_STUBS + "".join(f"set {name} {value}\n" for name, value in settings.items())
    script += f"source {{{Path(pins_path).resolve()}}}\n"
    # tclsh goes on past an error in a script read from its input, so the script is run as a file
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        result = subprocess.run(["tclsh", file.name], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"{pins_path}: could not run the pin file: {result.stderr.strip()}")
    placed = {}
    for line in result.stdout.splitlines():
        name, layer, x, y = line.split()
        x, y = float(x), float(y)
        edge = {x == -1000: "west", y == -2000: "south", x == 5000: "east", y == 6000: "north"}.get(True)
        if edge is None:
            raise SystemExit(f"{pins_path}: {name} is placed on no die edge")
        placed[name] = {"edge": edge, "layer": layer, "along": y if edge in ("west", "east") else x}
    if not placed:
        raise SystemExit(f"{pins_path}: no pin placed")
    return placed


def edge_of(shape, size):
    _, left, bottom, right, top = shape
    edges = [edge for edge, touches in (("west", left <= TOLERANCE), ("south", bottom <= TOLERANCE),
                                         ("east", right >= size[0] - TOLERANCE), ("north", top >= size[1] - TOLERANCE))
             if touches]
    return edges[0] if len(edges) == 1 else None


def order(pins, key):
    # south and north run west to east, west and east run north to south
    edges = {}
    for name, entry in pins.items():
        edges.setdefault(entry["edge"], []).append(name)
    return {edge: sorted(names, key=lambda name: key(name) if edge in ("south", "north") else -key(name))
            for edge, names in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--pins", required=True, help="the pin file (flow/pins.tcl)")
    parser.add_argument("--setup", required=True, help="flow settings that give the pin layers")
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef)
    def_pins, def_layers = read_def(args.def_file)
    planned = read_pin_file(args.pins, args.setup)
    failures = []

    signals = {name: entry for name, entry in lef_pins.items() if entry["use"] not in ("POWER", "GROUND")}
    power = {name: entry for name, entry in lef_pins.items() if entry["use"] in ("POWER", "GROUND")}
    def_signals = {name for name, entry in def_pins.items() if entry["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - set(signals)):
        failures.append(f"{name}: in the design, not in the abstract")
    for name in sorted(set(signals) - def_signals):
        failures.append(f"{name}: in the abstract, not in the design")
    for name in sorted(set(planned) ^ set(signals)):
        failures.append(f"{name}: in {'the pin file' if name in planned else 'the abstract'} only")

    # each signal pin: one shape, on the design's shape, edge and layer as the pin file places it
    found = {}
    for name, entry in sorted(signals.items()):
        if len(entry["shapes"]) != 1:
            failures.append(f"{name}: {len(entry['shapes'])} shapes in the abstract")
            continue
        shape = entry["shapes"][0]
        edge = edge_of(shape, size)
        if edge is None:
            failures.append(f"{name}: shape {shape[1:]} does not lie on exactly one edge")
            continue
        found[name] = {"edge": edge, "layer": shape[0], "along": (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2}
        if name in def_pins:
            design = def_pins[name]["shapes"]
            if len(design) != 1 or design[0][0] != shape[0] or max(abs(a - b) for a, b in zip(design[0][1:], shape[1:])) > TOLERANCE:
                failures.append(f"{name}: abstract shape {shape} differs from the design's {design}")
        if name in planned:
            if edge != planned[name]["edge"]:
                failures.append(f"{name}: on the {edge} edge, the pin file puts it on the {planned[name]['edge']}")
            if shape[0] != planned[name]["layer"]:
                failures.append(f"{name}: on {shape[0]}, the pin file puts it on {planned[name]['layer']}")

    common = set(found) & set(planned)
    lef_order = order({name: found[name] for name in common}, lambda name: found[name]["along"])
    pin_file_order = order({name: planned[name] for name in common}, lambda name: planned[name]["along"])
    for edge in sorted(set(lef_order) | set(pin_file_order)):
        ours, theirs = lef_order.get(edge, []), pin_file_order.get(edge, [])
        if ours != theirs:
            at = next(index for index, (a, b) in enumerate(zip(ours + [None], theirs + [None])) if a != b)
            failures.append(f"{edge} edge: position {at} holds {ours[at] if at < len(ours) else None}, "
                            f"the pin file has {theirs[at] if at < len(theirs) else None}")

    # supply pins: both present, every shape on the top layer and one of the design's
    for use in ("POWER", "GROUND"):
        if not any(entry["use"] == use for entry in power.values()):
            failures.append(f"no {use.lower()} pin in the abstract")
    for name, entry in sorted(power.items()):
        layers = {shape[0] for shape in entry["shapes"]}
        if layers != {POWER_LAYER}:
            failures.append(f"{name}: shapes on {sorted(layers)}, not on {POWER_LAYER} alone")
        design = def_pins.get(name, {"shapes": []})["shapes"]
        if len(design) != len(entry["shapes"]):
            failures.append(f"{name}: {len(entry['shapes'])} shapes in the abstract, {len(design)} in the design")
        for shape in entry["shapes"]:
            if not any(other[0] == shape[0] and max(abs(a - b) for a, b in zip(other[1:], shape[1:])) <= TOLERANCE for other in design):
                failures.append(f"{name}: shape {shape} is not one of the design's")

    # obstructions on every metal layer that the design routes
    for layer in sorted(def_layers - obstructions):
        failures.append(f"{layer}: routed in the design, no obstruction in the abstract")

    counts = {edge: len(names) for edge, names in lef_order.items()}
    print(f"abstract:   {args.lef}, {size[0]} x {size[1]} um")
    print(f"signal pins: {len(signals)} (" + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())) + ")")
    print(f"supply pins: " + ", ".join(f"{name} {len(entry['shapes'])} shapes" for name, entry in sorted(power.items())))
    print(f"obstructed:  {' '.join(sorted(obstructions, key=lambda layer: (len(layer), layer)))}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("abstract check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
