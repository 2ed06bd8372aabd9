#!/usr/bin/env python3
"""Targets of the four-engine top that span its levels: memories, utilization, pins and static drop."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import DefError, box, read_def, read_sections, read_sizes, south_order, west_pins  # noqa: E402

ENGINE = "bse_engine"
ENGINES = 4
ENGINE_MEMORIES = {"fakeram7_2048x39": 4, "fakeregfile_128x64": 4, "fakeram7_256x32": 1, "fakeram_256x128": 1, "fakeram_256x64": 1}
MEMORIES = 44
PIN_LAYERS = {"south": "M5", "west": "M4"}
EDGE_TOLERANCE = 0.5
FILL = re.compile(r"^(FILLER|DECAP)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
ROW_HEIGHT = 0.270


class Report:
    def __init__(self, title):
        self.title = title
        self.failed = False

    def line(self, ok, item, figure, limit):
        self.failed |= not ok
        print(f"{'pass' if ok else 'FAIL'}  {item:<40} {figure:<24} {limit}")

    def fail(self, message):
        self.failed = True
        print(f"FAIL  {message}")

    def finish(self):
        print(f"{self.title}: {'FAIL' if self.failed else 'PASS'}")
        return 1 if self.failed else 0


def placed(components, master):
    return [component for component in components if component["master"] == master and component["placed"]]


def check_memories(args):
    report = Report("memories")
    _, engine_components, _, _ = read_def(args.engine_def)
    _, top_components, _, _ = read_def(args.top_def)

    engine_count = 0
    for master, wanted in ENGINE_MEMORIES.items():
        found = len(placed(engine_components, master))
        report.line(found == wanted, f"engine {master}", str(found), f"= {wanted}")
        engine_count += found
    engines = placed(top_components, ENGINE)
    report.line(len(engines) == ENGINES, "engine instances placed in the top", str(len(engines)), f"= {ENGINES}")
    top_count = sum(len(placed(top_components, master)) for master in ENGINE_MEMORIES)
    total = top_count + len(engines) * engine_count
    report.line(total == MEMORIES, "memories placed, all levels", str(total), f"= {MEMORIES}")
    return report.finish()


def core_area(header, units, blocks, sizes):
    """Area of the box round every row and every placed block: the rows stop short of the engines."""
    rows = ROW.findall(header)
    if not rows:
        raise DefError("no ROW statements")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / units, int(y) / units
        width = int(count_x) * int(step_x) / units if int(count_x) > 1 else int(step_x) / units
        boxes.append((x, y, x + width, y + ROW_HEIGHT * int(count_y)))
    for block in blocks:
        boxes.append(box(block, sizes))
    left = min(entry[0] for entry in boxes)
    bottom = min(entry[1] for entry in boxes)
    right = max(entry[2] for entry in boxes)
    top = max(entry[3] for entry in boxes)
    return (right - left) * (top - bottom)


def cell_area(components, sizes, skip):
    area = 0.0
    for component in components:
        if FILL.match(component["master"]) or component["master"] in skip:
            continue
        if component["master"] not in sizes:
            raise DefError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        area += width * height
    return area


def check_utilization(args):
    report = Report("flat-equivalent utilization")
    sizes = read_sizes(args.lef)
    header, _ = read_sections(args.top_def, ())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    _, top_components, _, _ = read_def(args.top_def)
    _, engine_components, _, _ = read_def(args.engine_def)

    engine_area = cell_area(engine_components, sizes, ())
    engines = placed(top_components, ENGINE)
    core = core_area(header, units, engines, sizes)
    top_area = cell_area(top_components, sizes, (ENGINE,))
    total = top_area + len(engines) * engine_area
    utilization = total / core
    print(f"core {core:,.0f} um2, top cells and taps {top_area:,.0f} um2, "
          f"{len(engines)} engines of {engine_area:,.0f} um2")
    report.line(len(engines) == ENGINES, "engine instances", str(len(engines)), f"= {ENGINES}")
    report.line(abs(utilization - args.expect) <= args.tolerance, "flat-equivalent utilization",
                f"{utilization:.3f}", f"{args.expect:.3f} +- {args.tolerance}")
    report.line(utilization <= args.most, "flat-equivalent utilization, most", f"{utilization:.3f}", f"<= {args.most}")
    return report.finish()


def check_pins(args):
    report = Report("pins")
    die, _, pins, _ = read_def(args.def_file)
    left, bottom, right, top = die

    south = [name for name in south_order()]
    missing = [name for name in south + sorted(west_pins()) if name not in pins]
    for name in missing:
        report.fail(f"pin {name} not in the DEF")
    if missing:
        return report.finish()

    off_edge = [name for name in south if abs(pins[name]["y"] - bottom) > EDGE_TOLERANCE]
    report.line(not off_edge, "stream, clock and reset pins on the south edge", f"{len(off_edge)} off", "0")
    order = [pins[name]["x"] for name in south]
    reversed_pairs = [south[index] for index in range(1, len(south)) if order[index] <= order[index - 1]]
    report.line(not reversed_pairs, "south pins in order from the west corner", f"{len(reversed_pairs)} out of order", "0")
    for name in reversed_pairs[:5]:
        print(f"      out of order: {name}")
    wrong_layer = [name for name in south if pins[name]["layer"] != PIN_LAYERS["south"]]
    report.line(not wrong_layer, f"south pins on {PIN_LAYERS['south']}", f"{len(wrong_layer)} elsewhere", "0")

    west = sorted(west_pins())
    off_west = [name for name in west if abs(pins[name]["x"] - left) > EDGE_TOLERANCE]
    report.line(not off_west, "scan pins on the west edge", f"{len(off_west)} off", "0")
    wrong_layer = [name for name in west if pins[name]["layer"] != PIN_LAYERS["west"]]
    report.line(not wrong_layer, f"west pins on {PIN_LAYERS['west']}", f"{len(wrong_layer)} elsewhere", "0")
    extra = sorted(set(pins) - set(south) - set(west))
    report.line(not extra, "no other signal pins", f"{len(extra)} other", "0")
    return report.finish()


DROP_TEXT = re.compile(r"^(-?[\d.]+) % \(at most [\d.]+\)")


def worst_drops(path):
    """Static drop in percent of each supply net, from the items of a sign-off report's ir check."""
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise DefError(f"no ir check in {path}")
    drops = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise DefError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise DefError(f"no static drop per supply net in {path}")
    return drops


def check_ir(args):
    report = Report("static drop of both levels")
    top = worst_drops(args.top)
    engine = worst_drops(args.engine)
    for rail in ("VDD", "VSS"):
        if rail not in top or rail not in engine:
            report.fail(f"no drop for {rail} in both reports")
            continue
        total = top[rail] + engine[rail]
        report.line(total <= args.limit, f"{rail} top {top[rail]:.2f}% + engine {engine[rail]:.2f}%",
                    f"{total:.2f}%", f"<= {args.limit}%")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    memories = commands.add_parser("memories")
    memories.add_argument("--top-def", required=True)
    memories.add_argument("--engine-def", required=True)

    utilization = commands.add_parser("utilization")
    utilization.add_argument("--top-def", required=True)
    utilization.add_argument("--engine-def", required=True)
    utilization.add_argument("--lef", nargs="+", required=True)
    utilization.add_argument("--expect", type=float, required=True)
    utilization.add_argument("--tolerance", type=float, default=0.01)
    utilization.add_argument("--most", type=float, default=0.62)

    pins = commands.add_parser("pins")
    pins.add_argument("--def", dest="def_file", required=True)

    drop = commands.add_parser("ir")
    drop.add_argument("--top", required=True)
    drop.add_argument("--engine", required=True)
    drop.add_argument("--limit", type=float, default=3.0)

    args = parser.parse_args()
    try:
        return {"memories": check_memories, "utilization": check_utilization, "pins": check_pins, "ir": check_ir}[args.command](args)
    except (OSError, DefError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
