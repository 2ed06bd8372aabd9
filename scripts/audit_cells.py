#!/usr/bin/env python3
"""Audit a gate-level netlist against the restricted cell library.

Fails on any instance of a removed cell, on any standard cell that the
restricted library does not hold, and when SLVT cells exceed the given share
of the standard-cell instances. Macros (modules and cells that are not
ASAP7 standard cells) and physical-only cells (tap, fill, decap) are not
counted in the share.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def instances(text):
    """Count instances by master name; modules defined in the file are returned apart."""
    text = strip_comments(text)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    counts = Counter()
    statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.S)
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if not match:
            continue
        master = match.group(1)
        if master in KEYWORDS:
            continue
        counts[master] += 1
    return counts, modules


def components(text):
    """Count placed instances of a DEF by master name."""
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("no COMPONENTS section")
    counts = Counter(match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    declared = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    if sum(counts.values()) != declared:
        raise SystemExit(f"COMPONENTS declares {declared} instances, {sum(counts.values())} read")
    return counts, set()


def drive_of(master):
    match = DRIVE.search(STANDARD_CELL.sub("", master))
    return "x" + match.group(1) if match else "none"


def drive_order(drive):
    return float(drive[1:].replace("p", ".")) if drive != "none" else 0.0


def table(title, rows, total):
    width = max([len(title)] + [len(name) for name, _ in rows])
    lines = [f"{title:<{width}}  {'instances':>9}  {'share':>7}"]
    lines += [f"{name:<{width}}  {count:>9}  {100.0 * count / total:>6.2f}%" for name, count in rows]
    return lines


def report(path, summary, masters, failures):
    """Write the summary and the counts by threshold voltage, drive strength and master."""
    cells = {master: count for master, count in masters.items() if not PHYSICAL.match(master)}
    total = sum(cells.values())
    flavours, drives = Counter(), Counter()
    for master, count in cells.items():
        flavours[FLAVOURS[STANDARD_CELL.search(master).group(1)]] += count
        drives[drive_of(master)] += count
    lines = summary + [""]
    lines += table("threshold voltage", [(name, flavours[name]) for name in ("RVT", "LVT", "SLVT", "SRAM") if flavours[name]], total)
    lines += [""] + table("drive strength", sorted(drives.items(), key=lambda item: drive_order(item[0])), total)
    lines += [""] + table("master", sorted(cells.items()), total)
    physical = {master: count for master, count in masters.items() if PHYSICAL.match(master)}
    lines += [""] + table("physical only", sorted(physical.items()), sum(physical.values()) or 1)
    lines += [""] + [f"FAIL: {failure}" for failure in failures]
    lines.append("audit " + ("failed" if failures else "passed"))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Verilog netlist, or a DEF")
    parser.add_argument("--lib", default="build/lib", help="folder of make_library.py's lists")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--report", help="also write the counts by threshold voltage, drive strength and master here")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="count each instance of a hardened block as the cells of its own netlist")
    args = parser.parse_args()

    lib = Path(args.lib)
    removed = {line.split("\t")[0] for line in (lib / "removed_cells.txt").read_text().splitlines() if line}
    kept = {line.strip() for line in (lib / "kept_cells.txt").read_text().splitlines() if line.strip()}

    text = Path(args.netlist).read_text()
    counts, modules = components(text) if args.netlist.endswith(".def") else instances(text)
    failures = []

    # hardened blocks, expanded into their own cells
    for entry in args.block:
        master, _, block_netlist = entry.partition("=")
        copies = counts.pop(master, 0)
        if not block_netlist or not copies:
            failures.append(f"block {master}: no netlist given or no instance in {args.netlist}")
            continue
        block_text = Path(block_netlist).read_text()
        block_counts, block_modules = components(block_text) if block_netlist.endswith(".def") else instances(block_text)
        if not block_counts:
            failures.append(f"block {master}: no instances in {block_netlist}")
        for block_master, count in block_counts.items():
            if block_master not in block_modules:
                counts[block_master] = counts.get(block_master, 0) + copies * count
        print(f"block {master}:      {copies} copies of {block_netlist}")
    standard = Counter()
    macros = Counter()
    physical = 0
    masters = Counter()
    for master, count in counts.items():
        if master in modules:
            continue
        if master in removed:
            failures.append(f"removed cell {master}: {count} instances")
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            macros[master] += count
            continue
        if master not in kept and master not in removed:
            failures.append(f"cell outside the restricted library {master}: {count} instances")
        masters[master] += count
        if PHYSICAL.match(master):
            physical += count
            continue
        standard[flavour.group(1)] += count

    total = sum(standard.values())
    slvt_pct = 100.0 * standard["SL"] / total if total else 0.0
    summary = [
        f"netlist:           {args.netlist}",
        f"standard cells:    {total} (RVT {standard['R']}, LVT {standard['L']}, SLVT {standard['SL']})",
        f"SLVT share:        {slvt_pct:.2f}% (limit {args.max_slvt_pct:.2f}%)",
        f"removed cells:     {sum(counts[master] for master in counts if master in removed)}",
        f"physical only:     {physical} (not counted)",
        f"macros:            {sum(macros.values())} (" + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) + ")",
    ]
    print("\n".join(summary))
    if not total:
        failures.append("no standard cells found")
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.2f}% above {args.max_slvt_pct:.2f}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("audit " + ("failed" if failures else "passed"))
    if args.report:
        report(args.report, summary, masters, failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
