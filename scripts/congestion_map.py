#!/usr/bin/env python3
"""Draw the global-route demand of a layout as a small PNG: route guides per gcell, memory outlines,
and the gcell edges that the congestion report lists as over their capacity."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy



def fail(message):
    print(f"congestion map: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = int(units.group(1))
    macros = []
    sizes = {}
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\S+)\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        macros.append((master, int(x) / scale, int(y) / scale, orient))
    return scale, [int(value) / scale for value in die.groups()], macros


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path, scale, layers):
    boxes = {layer: [] for layer in layers}
    count = 0
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in boxes:
            boxes[fields[4]].append([int(value) / scale for value in fields[:4]])
            count += 1
    if count == 0:
        fail(f"{path} holds no route guides on {', '.join(layers)}")
    return {layer: numpy.array(rects) for layer, rects in boxes.items() if rects}


def read_overflow(path):
    if path is None or not Path(path).exists():
        return []
    edges = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", Path(path).read_text())
    return [tuple(float(value) for value in edge) for edge in edges]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--report", help="congestion report of the global route; absent when no edge overflows")
    parser.add_argument("--lef", nargs="+", required=True, help="memory LEFs, for their outlines")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"])
    parser.add_argument("--full", type=float, default=12.0, help="guides a pixel drawn white")
    parser.add_argument("--pixel", type=float, default=0.57, help="um a pixel, one gcell by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale, die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    guides = read_guides(args.guides, scale, args.layers)
    overflow = read_overflow(args.report)

    width = int(die[2] / args.pixel) + 1
    height = int(die[3] / args.pixel) + 1
    demand = numpy.zeros((height + 1, width + 1))
    for rects in guides.values():
        x1 = numpy.clip((rects[:, 0] / args.pixel).astype(int), 0, width)
        y1 = numpy.clip((rects[:, 1] / args.pixel).astype(int), 0, height)
        x2 = numpy.clip(numpy.ceil(rects[:, 2] / args.pixel).astype(int), 0, width)
        y2 = numpy.clip(numpy.ceil(rects[:, 3] / args.pixel).astype(int), 0, height)
        numpy.add.at(demand, (y1, x1), 1)
        numpy.add.at(demand, (y1, x2), -1)
        numpy.add.at(demand, (y2, x1), -1)
        numpy.add.at(demand, (y2, x2), 1)
    demand = demand.cumsum(0).cumsum(1)[:height, :width]

    # guides per pixel on a fixed scale, so that two layouts compare
    level = numpy.clip(demand / args.full, 0.0, 1.0)
    pixels = numpy.zeros((height, width, 3))
    pixels[..., 0] = 255 * level
    pixels[..., 1] = 255 * level
    pixels[..., 2] = 255 * level

    for master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        left, bottom = int(x / args.pixel), int(y / args.pixel)
        right, top = int((x + macro_width) / args.pixel), int((y + macro_height) / args.pixel)
        pixels[bottom:top + 1, [left, min(right, width - 1)]] = (60, 120, 255)
        pixels[[bottom, min(top, height - 1)], left:right + 1] = (60, 120, 255)

    for x1, y1, x2, y2 in overflow:
        left, bottom = int(x1 / args.pixel) - 1, int(y1 / args.pixel) - 1
        pixels[max(bottom, 0):bottom + 3, max(left, 0):left + 3] = (255, 40, 40)

    write_png(args.out, pixels)
    print(f"congestion map: {len(overflow)} overflowing gcell edges, {sum(len(r) for r in guides.values())} guides, "
          f"{width} x {height} pixels, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
