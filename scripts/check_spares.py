#!/usr/bin/env python3
"""Count the spare cells of a layout by group and region, and check their mix, tie-off and reach."""

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
from check_floorplan import DefError, read_def, read_sections, read_settings
from engine_check import OUTPUT_PINS, read_netlist

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+?)(?:_(\d+))?$")
CLOCK_PINS = {"CLK"}


def read_mix(path):
    text = open(path).read()
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    if not mix or not tie:
        raise ValueError(f"no spare_mix or spare_tie in {path}")
    words = mix.group(1).split()
    if len(words) % 2:
        raise ValueError(f"spare_mix in {path} is not pairs of master and count")
    return {master: int(count) for master, count in zip(words[::2], words[1::2])}, tie.group(1)


def read_rows(path):
    header, _ = read_sections(path, ())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    rows = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith("COMPONENTS"):
                break
    return rows


def row_pieces(rows, row_height, blockages):
    pieces = []
    for x0, y0, x1 in rows:
        spans = [(x0, x1)]
        for bx0, by0, bx1, by1 in blockages:
            if by1 <= y0 or by0 >= y0 + row_height:
                continue
            kept = []
            for sx0, sx1 in spans:
                if bx0 > sx0:
                    kept.append((sx0, min(sx1, bx0)))
                if bx1 < sx1:
                    kept.append((max(sx0, bx1), sx1))
            spans = kept
        pieces += [(sx0, y0, sx1, y0 + row_height) for sx0, sx1 in spans if sx1 > sx0]
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--spares", required=True, help="the flow script with the group mix")
    args = parser.parse_args()

    failed = 0

    def line(ok, item, found, wanted):
        nonlocal failed
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {item}: {found} (wanted {wanted})")

    try:
        settings = read_settings(args.setup)
        pitch = float(settings["spare_pitch"])
        share = float(settings["spare_row_share"])
        reach = float(settings["spare_distance"])
        margin = float(settings["core_margin"])
        row_height = float(settings["row_height"])
        mix, tie_master = read_mix(args.spares)
        die, components, _, blockages = read_def(args.def_file)
        rows = read_rows(args.def_file)
        instances = read_netlist(args.netlist)
    except (OSError, KeyError, ValueError, DefError, AttributeError) as error:
        print(f"FAIL input read: {error}")
        print("spares: FAIL")
        return 1
    if not rows:
        print(f"FAIL input read: no rows in {args.def_file}")
        print("spares: FAIL")
        return 1

    # tiles as the flow cut them
    core_x0, core_y0 = die[0] + margin, die[1] + margin
    core_w, core_h = die[2] - die[0] - 2 * margin, die[3] - die[1] - 2 * margin
    columns, tile_rows = max(1, round(core_w / pitch)), max(1, round(core_h / pitch))
    tile_w, tile_h = core_w / columns, core_h / tile_rows

    def tile_of(x, y):
        return (min(columns - 1, max(0, int((x - core_x0) / tile_w))), min(tile_rows - 1, max(0, int((y - core_y0) / tile_h))))

    pieces = row_pieces(rows, row_height, blockages)
    area = defaultdict(float)
    for px0, py0, px1, py1 in pieces:
        for column in range(columns):
            for row in range(tile_rows):
                x0, y0 = core_x0 + column * tile_w, core_y0 + row * tile_h
                dx = min(px1, x0 + tile_w) - max(px0, x0)
                dy = min(py1, y0 + tile_h) - max(py0, y0)
                if dx > 0 and dy > 0:
                    area[(column, row)] += dx * dy
    regions = sorted(tile for tile, value in area.items() if value >= share * tile_w * tile_h)

    # spares by group and by region
    groups = defaultdict(list)
    in_region = Counter()
    for component in components:
        match = SPARE.match(component["name"])
        if not match:
            continue
        groups[(int(match.group(1)), int(match.group(2)))].append(component)
        if component["placed"]:
            in_region[tile_of(component["x"], component["y"])] += 1
    planned = sum(mix.values())
    print(f"spares: {args.def_file}, tiles {columns} x {tile_rows} of {tile_w:.2f} x {tile_h:.2f} um, "
          f"{len(regions)} regions with rows, {len(groups)} groups")
    for region in regions:
        members = groups.get(region, [])
        masters = Counter(component["master"] for component in members)
        wanted = Counter(mix)
        wanted[tie_master] += 1
        ok = in_region[region] > 0 and masters == wanted
        placed = [component for component in members if component["placed"]]
        centre = (f" at {sum(c['x'] for c in placed) / len(placed):.1f}, {sum(c['y'] for c in placed) / len(placed):.1f} um"
                  if placed else "")
        line(ok, f"region {region[0]},{region[1]} ({area[region]:.0f} um2 of rows)",
             f"{in_region[region]} spare cells placed in it, group of {sum(masters.values())}{centre} "
             + ("with the planned mix" if masters == wanted else f"missing {dict(wanted - masters)}, extra {dict(masters - wanted)}"),
             f"{planned} spares and one {tie_master}")
    strays = sorted(set(groups) - set(regions))
    line(not strays, "groups outside the regions", len(strays), 0)

    # tie-off and open outputs, from the netlist
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    loads = Counter(net for _, (_, pins) in instances.items() for pin, net in pins.items() if pin not in OUTPUT_PINS and net)
    tied, clocked, problems = 0, 0, []
    for (column, row), members in groups.items():
        tie = f"spare_{column}_{row}_tie"
        for component in members:
            name = component["name"]
            if name == tie:
                continue
            if name not in instances:
                problems.append(f"{name} not in the netlist")
                continue
            master, pins = instances[name]
            if re.match(r"^(DFF|SDF)", master) and not pins.get("CLK"):
                problems.append(f"{name}/CLK has no clock")
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net and loads[net]:
                        problems.append(f"{name}/{pin} drives {net}")
                elif pin in CLOCK_PINS:
                    if not net or drivers.get(net) == tie:
                        problems.append(f"{name}/{pin} has no clock")
                    else:
                        clocked += 1
                elif drivers.get(net) == tie:
                    tied += 1
                else:
                    problems.append(f"{name}/{pin} on {net or 'nothing'}")
    line(not problems, "tie-off", f"{tied} inputs on their group's tie cell, {clocked} clock pins on the tree, "
         f"no output with a load" + (f", {len(problems)} problems, first {problems[0]}" if problems else ""),
         "inputs tied low, outputs open, flops clocked")

    # reach: every row point against the nearest group
    centres = [(sum(c["x"] for c in members) / len(members), sum(c["y"] for c in members) / len(members))
               for members in groups.values() if all(c["placed"] for c in members)]
    farthest, where = 0.0, None
    for px0, py0, px1, py1 in pieces:
        steps = max(1, int(px1 - px0))
        for index in range(steps + 1):
            x = px0 + (px1 - px0) * index / steps
            distance = min((abs(x - cx) + abs(py0 - cy) for cx, cy in centres), default=float("inf"))
            if distance > farthest:
                farthest, where = distance, (x, py0)
    line(farthest <= reach, "reach", f"farthest row point {farthest:.1f} um from a group"
         + (f" at {where[0]:.1f}, {where[1]:.1f}" if where else ""), f"at most {reach:g} um, Manhattan")

    print(f"spares: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
