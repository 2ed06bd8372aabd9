#!/usr/bin/env python3
"""Judge the flat timing sessions of the four-engine top: slack and parasitic annotation."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min)\s+(-?[\d.]+|INF|-INF)\s*$", re.I)
TNS = re.compile(r"^tns (?:max )?\s*(-?[\d.]+)\s*$", re.I)
LOADED = re.compile(r"^unannotated drivers with loads (\d+) of (\d+)$")


def judge(directory, name):
    failures = []
    slack_file = directory / f"{name}.slack.rpt"
    annotation_file = directory / f"{name}.unannotated.rpt"
    for path in (slack_file, annotation_file):
        if not path.is_file() or path.stat().st_size == 0:
            return [f"{name}: no report {path}"], None

    slacks, tns = [], None
    for line in slack_file.read_text().splitlines():
        if not line.strip():
            continue
        match = SLACK.match(line.strip())
        if match:
            slacks.append((match.group(1), float(match.group(2).replace("INF", "inf"))))
            continue
        match = TNS.match(line.strip())
        if match:
            tns = float(match.group(1))
            continue
        failures.append(f"{name}: unparsed line in {slack_file.name}: {line.strip()}")
    if [side for side, _ in slacks] != ["max", "min"] or tns is None:
        failures.append(f"{name}: {slack_file.name} lacks the setup, hold or total slack")
        return failures, None
    setup, hold = (value for _, value in slacks)

    lines = annotation_file.read_text().splitlines()
    match = LOADED.match(lines[0].strip()) if lines else None
    if not match:
        failures.append(f"{name}: {annotation_file.name} lacks its count of unannotated drivers")
        return failures, None
    unannotated = int(match.group(1))
    if len(lines) - 1 != unannotated:
        failures.append(f"{name}: {annotation_file.name} lists {len(lines) - 1} drivers for a count of {unannotated}")

    if setup < 0:
        failures.append(f"{name}: setup slack {setup:.1f} ps")
    if hold < 0:
        failures.append(f"{name}: hold slack {hold:.1f} ps")
    if unannotated:
        failures.append(f"{name}: {unannotated} drivers with loads and no parasitics, first {lines[1].strip()}")
    return failures, (setup, hold, tns, unannotated)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory")
    parser.add_argument("--sessions", nargs="+", default=["func_SS", "func_FF", "shift_SS", "shift_FF"])
    args = parser.parse_args()

    directory = Path(args.directory)
    failures = []
    print(f"{'session':<10} {'setup ps':>10} {'hold ps':>10} {'tns ps':>10} {'unannotated':>12}")
    for name in args.sessions:
        found, figures = judge(directory, name)
        failures += found
        if figures:
            setup, hold, tns, unannotated = figures
            print(f"{name:<10} {setup:>10.1f} {hold:>10.1f} {tns:>10.1f} {unannotated:>12}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"flat timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
