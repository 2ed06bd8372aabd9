#!/usr/bin/env python3
"""Check a placed DEF and the flow settings against the floorplan targets of bse."""

import argparse
import os
import re
import sys
from pathlib import Path

SETTINGS = {"target_utilization": 0.62, "aspect_ratio": 1.5}
MAX_SIGNAL_LAYER = "M7"
PIN_LAYERS = {"south": "M5", "west": "M4"}
TOLERANCE = 0.02
BANK = "fakeram7_2048x39"
ENGINE_MEMORIES = {"fakeregfile_128x64": 4, "fakeram7_256x32": 1, "fakeram_256x128": 1, "fakeram_256x64": 1}
MACROS = [BANK, *ENGINE_MEMORIES]
# R180 and MX in DEF terms: pins face east and west, clock and address pins at the south end
PAIR_ORIENTATIONS = ("S", "FS")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def south_order():
    pins = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tuser"]
    pins += [f"s_axis_tdata[{bit}]" for bit in range(64)]
    pins += ["core_clk", "core_rst_n", "out_clk", "out_rst_n"]
    pins += [f"m_axis_tdata[{bit}]" for bit in range(64)]
    pins += ["m_axis_tuser", "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
    return pins


def west_pins():
    return {"scan_en"} | {f"scan_in[{chain}]" for chain in range(16)} | {f"scan_out[{chain}]" for chain in range(16)}


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class DefError(Exception):
    pass


SECTION_START = re.compile(r"^([A-Z]+)\s+\d+\s*;|^(PROPERTYDEFINITIONS)\s*$")


def read_sections(path, wanted):
    """Header lines and the text of the wanted sections of a DEF, each from its opening line.

    Other sections, the wiring of a routed DEF above all, are skipped without being kept.
    """
    header = []
    sections = {}
    current = None
    keep = False
    with open(path) as stream:
        for line in stream:
            if current:
                if line.startswith("END " + current):
                    current = None
                elif keep:
                    sections[current].append(line)
                continue
            match = SECTION_START.match(line)
            if match:
                current = match.group(1) or match.group(2)
                keep = current in wanted
                if keep:
                    sections[current] = [line]
                continue
            header.append(line)
    if current:
        raise DefError(f"section {current} not closed")
    return "".join(header), {name: "".join(lines) for name, lines in sections.items()}


def parse_pins(text, units):
    """Signal pins by name: first layer and location in um."""
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", text, re.S | re.M):
        if "+ SPECIAL" in match.group(3):
            continue
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        pins[match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    return pins


def standard_lefs(flow_home):
    lefs = sorted(Path("build/lib/lef").glob("asap7sc7p5t_*.lef"))
    return lefs + [Path(flow_home) / "platforms/asap7/lef" / f"{name}.lef" for name in MACROS]


def read_def(path):
    header, sections = read_sections(path, ("COMPONENTS", "PINS", "BLOCKAGES"))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header)
    for name, found in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", "COMPONENTS" in sections), ("PINS", "PINS" in sections)):
        if not found:
            raise DefError(f"no {name} in {path}")
    units = float(units.group(1))
    die = [float(value) / units for value in die.groups()]

    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", sections["COMPONENTS"], re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        entry = {"name": match.group(1).replace("\\", ""), "master": match.group(2), "placed": bool(place)}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4))
        components.append(entry)
    declared = int(re.match(r"COMPONENTS\s+(\d+)", sections["COMPONENTS"]).group(1))
    if len(components) != declared:
        raise DefError(f"COMPONENTS declares {declared} instances, {len(components)} read")
    pins = parse_pins(sections["PINS"], units)
    blockages = []
    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", sections.get("BLOCKAGES", "")):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    return die, components, pins, blockages


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--log", help="floorplan log with the utilization as sized")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    settings = read_settings(args.setup)
    for name, wanted in SETTINGS.items():
        check(abs(float(settings.get(name, "nan")) - wanted) < 1e-9, f"setting {name} = {settings.get(name)} (target {wanted})")
    top = settings.get("signal_layers", "").split("-")[-1]
    check(top == MAX_SIGNAL_LAYER, f"signal routing up to {top} (at most {MAX_SIGNAL_LAYER})")

    sizes = read_sizes(args.lef if args.lef is not None else standard_lefs(flow_home))

    try:
        die, components, pins, blockages = read_def(args.def_file)
    except (OSError, DefError) as error:
        check(False, f"DEF read: {error}")
        print("floorplan check failed")
        return 1
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    ratio = core_width / core_height
    check(abs(ratio - SETTINGS["aspect_ratio"]) / SETTINGS["aspect_ratio"] < TOLERANCE,
          f"core width over height {ratio:.3f} (3:2, long edge south)")

    unplaced = [entry["name"] for entry in components if not entry["placed"]]
    check(not unplaced, f"all {len(components)} instances placed" + (f", first unplaced {unplaced[0]}" if unplaced else ""))

    unsized = sorted({entry["master"] for entry in components if entry["master"] not in sizes})
    check(not unsized, "every master has a LEF size" + (f", not {', '.join(unsized[:3])}" if unsized else ""))

    # fill and decap cells of a routed layout are left out of the utilization
    area = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    for entry in components:
        width, height = sizes.get(entry["master"], (0.0, 0.0))
        master = entry["master"]
        kind = "macros" if master in MACROS else "taps" if TAP.match(master) else "fill" if FILL.match(master) else "cells"
        area[kind] += width * height
    placed_utilization = (area["cells"] + area["macros"] + area["taps"]) / (core_width * core_height)
    print(f"placed utilization {100 * placed_utilization:.1f}% (cells {area['cells']:.0f}, macros {area['macros']:.0f}, "
          f"taps {area['taps']:.0f} um2; fill and decap {area['fill']:.0f} um2 not counted)")
    # a frozen outline was sized to the target at RTL freeze; later netlists are held to the outline
    frozen = re.search(r"^\s*set\s+frozen_core\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", Path(args.setup).read_text(), re.M)
    if frozen:
        frozen_width, frozen_height = float(frozen.group(1)), float(frozen.group(2))
        check(abs(core_width - frozen_width) < 0.001 and abs(core_height - frozen_height) < 0.001,
              f"core {core_width:.3f} x {core_height:.3f} um equals the frozen outline {frozen_width} x {frozen_height} um")
    if args.log:
        match = re.search(r"utilization: ([\d.]+)% as sized", Path(args.log).read_text())
        sized = float(match.group(1)) / 100 if match else float("nan")
        if frozen and match:
            print(f"      utilization as sized from synthesis {100 * sized:.1f}% in the frozen outline (not judged: "
                  f"the {100 * SETTINGS['target_utilization']:.0f}% start applies to the synthesis that sized it)")
        else:
            check(abs(sized - SETTINGS["target_utilization"]) <= 0.01,
                  f"utilization as sized from synthesis {100 * sized:.1f}% (target {100 * SETTINGS['target_utilization']:.0f}%)")

    macros = [entry for entry in components if entry["master"] in MACROS]
    engines = len({re.search(r"engine[^0-9]*([0-9]+)", entry["name"]).group(1) for entry in macros
                   if re.search(r"engine[^0-9]*([0-9]+)", entry["name"])})
    per_engine = 4 + sum(ENGINE_MEMORIES.values())
    check(2 <= engines <= 4, f"{engines} engines (2 to 4)")
    check(len(macros) == per_engine * engines, f"{len(macros)} macros found ({per_engine} for each of {engines} engines)")
    boxes = {entry["name"]: box(entry, sizes) for entry in macros}
    outside = [name for name, (x1, y1, x2, y2) in boxes.items()
               if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core[2] + 1e-6 or y2 > core[3] + 1e-6]
    check(not outside, "macros inside the core" + (f", not {outside[0]}" if outside else ""))
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    overlaps = [(a, b) for index, (a, box_a) in enumerate(ordered) for b, box_b in ordered[index + 1:]
                if box_b[0] < box_a[2] - 1e-6 and box_a[0] < box_b[2] - 1e-6 and box_a[1] < box_b[3] - 1e-6 and box_b[1] < box_a[3] - 1e-6]
    check(not overlaps, "no macros overlap" + (f", {overlaps[0]}" if overlaps else ""))
    check(all(entry.get("status") == "FIXED" for entry in macros), "macros fixed")

    # keep-outs of the macros and channels
    halo = float(settings["macro_halo"])
    keep_outs = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in boxes.values()] + blockages
    intruders = []
    for entry in components:
        if entry["master"] in MACROS or not entry["placed"] or entry["master"] not in sizes:
            continue
        x1, y1, x2, y2 = box(entry, sizes)
        if any(x1 < right - 1e-6 and left < x2 - 1e-6 and y1 < top - 1e-6 and bottom < y2 - 1e-6
               for left, bottom, right, top in keep_outs):
            intruders.append(entry["name"])
    check(not intruders, f"no instance within the {halo:.2f} um macro halos or the {len(blockages)} placement blockages"
          + (f", {len(intruders)} are, first {intruders[0]}" if intruders else ""))

    column_width = core_width / max(engines, 1)
    channel = float(settings["symbol_channel"])
    by_engine = {}
    for entry in macros:
        match = re.search(r"engine[^0-9]*([0-9]+)", entry["name"])
        if not match:
            failures.append(f"no engine number in {entry['name']}")
            continue
        by_engine.setdefault(int(match.group(1)), []).append(entry)
    check(sorted(by_engine) == list(range(engines)), f"engines {sorted(by_engine)}")

    band_bottom = min((boxes[entry["name"]][1] for entry in macros if entry["master"] == BANK), default=0.0)
    for engine in sorted(by_engine):
        members = by_engine[engine]
        west = core[0] + engine * column_width
        east = west + column_width
        inside = all(west - 1e-6 <= boxes[entry["name"]][0] and boxes[entry["name"]][2] <= east + 1e-6 for entry in members)
        check(inside, f"engine {engine}: memories inside column {west:.1f} to {east:.1f} um")

        banks = sorted((entry for entry in members if entry["master"] == BANK), key=lambda entry: entry["x"])
        check(len(banks) == 4, f"engine {engine}: {len(banks)} symbol buffer banks (4)")
        check(all(abs(boxes[entry["name"]][3] - core[3]) < 0.3 for entry in banks), f"engine {engine}: banks flush with the north core edge")
        orients = tuple(entry["orient"] for entry in banks)
        check(orients == PAIR_ORIENTATIONS * 2, f"engine {engine}: bank orientations {orients} (pins into the channels)")
        for pair in (banks[0:2], banks[2:4]):
            if len(pair) == 2:
                gap = boxes[pair[1]["name"]][0] - boxes[pair[0]["name"]][2]
                check(abs(gap - channel) < 0.5, f"engine {engine}: channel of {gap:.2f} um between facing banks (~{channel:.0f})")
                left, right = boxes[pair[0]["name"]][2], boxes[pair[1]["name"]][0]
                bottom, top = boxes[pair[0]["name"]][1], boxes[pair[0]["name"]][3]
                kept_out = any(x1 <= left + 0.01 and x2 >= right - 0.01 and y1 <= bottom + 0.01 and y2 >= top - 0.01
                               for x1, y1, x2, y2 in blockages)
                check(kept_out, f"engine {engine}: placement blockage over the channel at x {left:.1f} um")

        small = [entry for entry in members if entry["master"] != BANK]
        counts = {master: sum(1 for entry in small if entry["master"] == master) for master in ENGINE_MEMORIES}
        check(counts == ENGINE_MEMORIES, f"engine {engine}: memories {counts}")
        below = all(boxes[entry["name"]][3] < band_bottom for entry in small)
        bank_east = max(boxes[entry["name"]][2] for entry in banks) if banks else 0.0
        beside = all(boxes[entry["name"]][0] >= bank_east and abs(boxes[entry["name"]][1] - band_bottom) < 140
                     and boxes[entry["name"]][1] >= band_bottom - 0.3 for entry in small)
        check(below or beside, f"engine {engine}: memories below the band or beside it on its south edge")
        check(all(entry["orient"] in PAIR_ORIENTATIONS for entry in small), f"engine {engine}: memory pins at the south end")

    expected = south_order()
    missing = [name for name in expected if name not in pins or pins[name]["x"] is None]
    check(not missing, "south pins placed" + (f", not {missing[0]}" if missing else ""))
    if not missing:
        on_south = all(abs(pins[name]["y"] - die[1]) < 0.5 for name in expected)
        check(on_south, "south pins on the south edge")
        actual = sorted(expected, key=lambda name: pins[name]["x"])
        first = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
        check(first is None, "south pin order west to east" + (f", {actual[first]} where {expected[first]} belongs" if first is not None else ""))
    west = west_pins()
    on_west = [name for name in west if name in pins and pins[name]["x"] is not None and abs(pins[name]["x"] - die[0]) < 0.5]
    check(len(on_west) == len(west), f"{len(on_west)} of {len(west)} scan pins on the west edge"
          + (f", not {sorted(west - set(on_west))[0]}" if len(on_west) != len(west) else ""))
    for side, names in (("south", expected), ("west", sorted(west))):
        wrong = [name for name in names if name in pins and pins[name]["layer"] != PIN_LAYERS[side]]
        check(not wrong, f"{side} pins on {PIN_LAYERS[side]}" + (f", not {wrong[0]} ({pins[wrong[0]]['layer']})" if wrong else ""))

    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
