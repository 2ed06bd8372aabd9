#!/usr/bin/env python3
"""Build the restricted ASAP7 cell library used by every step of the flow.

Cells are only removed, never changed: each Liberty file and cell LEF of the
kit is copied with the removed cells' groups left out. The removed cells are
every logic cell with a drive below x1 (a name with "xp" before its drive
number) and every SLVT flip-flop, latch and clock gate. Fill, decap and tap
cells are kept. The kit's SRAM flavour and its multi-bit flip-flop files
(DFFHQN*V*X, marked FAKE) are not part of the set.
"""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEF = "asap7sc7p5t_28_{suffix}_1x_220121a.lef"

FRACTIONAL_DRIVE = re.compile(r"xp\d")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}


def removal_reason(cell, flavour, physical):
    if cell in physical:
        return None
    if FRACTIONAL_DRIVE.search(cell):
        return "drive below x1"
    if flavour == "SLVT" and SEQUENTIAL.match(cell):
        return "SLVT sequential"
    return None


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_cells(text):
    """Yield (name, start, end) of each top-level cell group."""
    token = re.compile(r'/\*|"|\{|\}')
    header = re.compile(r"[ \t]*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*$")
    depth = 0
    index = 0
    cell = None
    while True:
        match = token.search(text, index)
        if not match:
            return
        found = match.group()
        index = match.end()
        if found == "/*":
            index = text.index("*/", index) + 2
        elif found == '"':
            index = text.index('"', index) + 1
        elif found == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, match.start()) + 1
                opening = header.match(text, line_start, match.start())
                if opening:
                    cell = (opening.group(1), line_start)
            depth += 1
        else:
            depth -= 1
            if depth == 1 and cell:
                yield cell[0], cell[1], index
                cell = None


def filter_liberty(source, target, flavour, physical, removed, kept):
    text = read_text(source)
    pieces = []
    position = 0
    count = 0
    for name, start, end in liberty_cells(text):
        reason = removal_reason(name, flavour, physical)
        if reason:
            removed[name] = reason
            pieces.append(text[position:start])
            position = end
            if text.startswith("\n", position):
                position += 1
        else:
            kept.add(name)
            count += 1
    pieces.append(text[position:])
    if count:
        target.write_text("".join(pieces))
    return count


def lef_macros(text):
    """Yield (name, class words, start, end) of each MACRO block."""
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n", text, re.M):
        name = match.group(1)
        end_match = re.compile(r"^END\s+" + re.escape(name) + r"\s*\n", re.M).search(text, match.end())
        class_match = re.search(r"^\s*CLASS\s+([^;]+);", text[match.end():end_match.start()], re.M)
        words = class_match.group(1).split() if class_match else []
        yield name, words, match.start(), end_match.end()


def physical_cells(lef_text):
    return {name for name, words, _, _ in lef_macros(lef_text)
            if len(words) > 1 and words[0] == "CORE" and words[1] in PHYSICAL_CLASSES}


def filter_lef(text, flavour, physical, removed, kept):
    pieces = []
    position = 0
    for name, _, start, end in lef_macros(text):
        reason = removal_reason(name, flavour, physical)
        if reason:
            removed[name] = reason
            pieces.append(text[position:start])
            position = end
            while text.startswith("\n", position):
                position += 1
        else:
            kept.add(name)
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)

    removed = {}
    kept = set()

    shutil.copyfile(platform / "lef" / TECH_LEF, out / "lef" / TECH_LEF)
    physical = set()
    for flavour, suffix in FLAVOURS.items():
        name = CELL_LEF.format(suffix=suffix)
        text = (platform / "lef" / name).read_text()
        physical |= physical_cells(text)
        (out / "lef" / name).write_text(filter_lef(text, flavour, physical, removed, kept))

    for corner in CORNERS:
        (out / corner).mkdir()
        for flavour in FLAVOURS:
            for group in GROUPS:
                pattern = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"
                sources = sorted(path for path in (platform / "lib" / "NLDM").glob(pattern) if not path.is_symlink())
                if len(sources) != 1:
                    sys.exit(f"expected one {group} {flavour} {corner} Liberty file, found {len(sources)}")
                source = sources[0]
                target = out / corner / source.name.removesuffix(".gz")
                filter_liberty(source, target, flavour, physical, removed, kept)

    kept -= set(removed)
    with open(out / "removed_cells.txt", "w") as handle:
        for name in sorted(removed):
            handle.write(f"{name}\t{removed[name]}\n")
    with open(out / "kept_cells.txt", "w") as handle:
        for name in sorted(kept):
            handle.write(f"{name}\n")

    libs = {corner: len(list((out / corner).glob("*.lib"))) for corner in CORNERS}
    by_reason = {}
    for reason in removed.values():
        by_reason[reason] = by_reason.get(reason, 0) + 1
    print(f"kept cells:    {len(kept)} (of which physical only: {len(physical & kept)})")
    print(f"removed cells: {len(removed)} " + ", ".join(f"{count} {reason}" for reason, count in sorted(by_reason.items())))
    for flavour, suffix in FLAVOURS.items():
        tail = f"_ASAP7_75t_{suffix}"
        print(f"  {flavour:5s} kept {sum(1 for name in kept if name.endswith(tail)):4d}  removed {sum(1 for name in removed if name.endswith(tail)):4d}")
    print("liberty files: " + ", ".join(f"{corner} {count}" for corner, count in libs.items()))


if __name__ == "__main__":
    main()
