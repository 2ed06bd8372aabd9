#!/usr/bin/env python3
"""Table the worst slack and paths of each path class of bse_quad at the engine, the top and flat."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("engine", "top", "flat")
ENGINE, TOP, FLAT = {"engine"}, {"top"}, {"flat"}
BOTH = {"top", "flat"}
ALL = set(LEVELS)

# label, mode, levels, checks, class names per level where they differ
CLASSES = [
    ("s_axis inputs to the dispatcher", "func", BOTH, "setup hold", "s_axis inputs"),
    ("s_axis_tready", "func", BOTH, "setup hold", "s_axis_tready"),
    ("m_axis outputs", "func", BOTH, "setup hold", "m_axis outputs"),
    ("m_axis_tready", "func", BOTH, "setup hold", "m_axis_tready"),
    ("dispatcher to start and byte slices", "func", BOTH, "setup hold", "dispatcher to slices"),
    ("slices into the engine pins", "func", ALL, "setup hold", "engine inputs"),
    ("engine pins to the slices", "func", ALL, "setup hold", "engine outputs"),
    ("reset register to engine rst_n", "func", ALL, "setup hold", "engine rst_n"),
    ("engine reset register onward", "func", ENGINE | FLAT, "setup hold", "engine reset register"),
    ("out slices to the arbiter", "func", BOTH, "setup hold", "out slices to arbiter"),
    ("arbiter to the FIFO", "func", BOTH, "setup hold", "arbiter to fifo"),
    ("order queue head to the status word", "func", BOTH, "setup hold", "order head to status word"),
    ("top registers, flop to flop", "func", BOTH, "setup hold", "top registers"),
    ("reset synchronizers onward", "func", BOTH, "setup hold", "reset release"),
    ("move-to-front, list to list", "func", ENGINE | FLAT, "setup hold", "mtf list to list"),
    ("move-to-front, list to match", "func", ENGINE | FLAT, "setup hold", "mtf list to match"),
    ("move-to-front, match to list", "func", ENGINE | FLAT, "setup hold", "mtf match to list"),
    ("count memory read", "func", ENGINE | FLAT, "setup hold", "count read"),
    ("count increment with bypass", "func", ENGINE | FLAT, "setup hold", "count increment, bypass"),
    ("count write data and mask", "func", ENGINE | FLAT, "setup hold", "count write data, mask"),
    ("builder table select to next code", "func", ENGINE | FLAT, "setup hold", "builder table select to next code"),
    ("code write-back", "func", ENGINE | FLAT, "setup hold", "code write-back"),
    ("codes memory read", "func", ENGINE | FLAT, "setup hold", "code read"),
    ("lengths memory read", "func", ENGINE | FLAT, "setup hold", "lengths read"),
    ("workspace memory read", "func", ENGINE | FLAT, "setup hold", "workspace read"),
    ("symbol buffer read", "func", ENGINE | FLAT, "setup hold", "symbol read"),
    ("channel wires to the symbol buffers", "func", ENGINE | FLAT, "setup hold", "symbol channel"),
    ("out_clk registers", "func", BOTH, "setup hold", "out_clk registers"),
    ("FIFO pointers to out_clk, 625 ps bound", "func", BOTH, "setup", "crossing fifo to out_clk"),
    ("FIFO pointers to core_clk, 625 ps bound", "func", BOTH, "setup", "crossing fifo to core_clk"),
    ("FIFO words to out_clk, 625 ps bound", "func", BOTH, "setup", "crossing fifo words"),
    ("reset inputs, 625 ps bound", "func", BOTH, "setup", "crossing reset inputs"),
    ("lockup latch to out_clk, 625 ps bound", "func", BOTH, "setup", "crossing scan lockup"),
    ("lockup latches, inputs (borrow)", "func", BOTH, "setup hold", "lockup latch inputs"),
    ("lockup latches, outputs", "func", BOTH, "setup hold", "lockup latch outputs"),
    ("whole design, functional", "func", ALL, "setup hold", "design"),
    ("shift mode, whole design", "shift", ALL, "setup hold", "shift mode"),
    ("shift, scan inputs of the flops", "shift", ALL, "setup hold", "shift chains"),
    ("shift, engine scan_in", "shift", ALL, "setup hold", "engine scan inputs"),
    ("shift, engine scan_out", "shift", ALL, "setup hold", "engine scan outputs"),
    ("shift, lockup latch inputs", "shift", BOTH, "setup hold", "lockup latch inputs"),
    ("shift, lockup latch outputs", "shift", BOTH, "setup hold", "lockup latch outputs"),
]

CORNER = {"setup": "SS", "hold": "FF"}

# the sessions' whole-design slack may differ from sign-off's by rounding and the timer's own settings;
# a wrong netlist, SPEF or SDC moves it by far more
SIGNOFF_TOLERANCE_PS = 5.0

PATHS_PER_CLASS = 10


def read_session(path):
    """Ranked rows {class: [(slack, endpoint, startpoint), ...]} and references of one session's file."""
    if not path.is_file():
        raise ValueError(f"no rows from this session: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short")
    rows, references = {}, []
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "row" and len(fields) == 10:
            _, level, label, mode, corner, check, rank, slack, endpoint, startpoint = fields
            if not re.fullmatch(r"-?\d+(\.\d+)?", slack):
                raise ValueError(f"{path}: slack '{slack}' of '{label}' is not a number")
            paths = rows.setdefault(label, [])
            if rank != str(len(paths) + 1) or len(paths) == PATHS_PER_CLASS:
                raise ValueError(f"{path}: '{label}' has rank {rank} after {len(paths)} rows")
            if paths and float(slack) < paths[-1][0]:
                raise ValueError(f"{path}: '{label}' rank {rank} is worse than the row above it")
            if any(endpoint == other for _, other, _ in paths):
                raise ValueError(f"{path}: '{label}' lists {endpoint} twice")
            paths.append((float(slack), endpoint, startpoint))
        elif fields[0] == "reference" and len(fields) == 6:
            references.append(fields[1:])
        else:
            raise ValueError(f"{path}: unreadable line: {line}")
    return rows, references


def signoff_figures(report):
    figures = json.loads(Path(report).read_text())["figures"]
    found = {}
    for check, mode in (("setup", "func"), ("hold", "func"), ("setup", "shift"), ("hold", "shift")):
        key = f"{check}_slack_{mode}_{CORNER[check]}_ns"
        if key not in figures:
            raise ValueError(f"{report} has no {key}")
        found[(mode, check)] = figures[key] * 1000.0
    return found


def class_key(label):
    """A label without its crossing bound, which changes with the period."""
    return re.sub(r", \d+ ps bound$", "", label)


def read_earlier(path):
    """Slack {(class key, level, check): slack} of an earlier margins.txt or of a TSV in its columns."""
    columns = [(level, check) for level in LEVELS for check in ("setup", "hold")]
    found = {}
    in_table = False
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            if in_table and not line.strip():
                break
            continue
        if line.split(None, 1)[0] == "class":
            in_table = True
            continue
        if not in_table:
            continue
        fields = line.split("\t") if "\t" in line else line.rsplit(None, len(columns))
        if len(fields) != len(columns) + 1:
            raise ValueError(f"{path}: unreadable line: {line}")
        label = class_key(fields[0].strip())
        for (level, check), value in zip(columns, fields[1:]):
            value = value.strip()
            if value == "-":
                continue
            if not re.fullmatch(r"[-+]?\d+(\.\d+)?", value):
                raise ValueError(f"{path}: slack '{value}' of '{label}' is not a number")
            found[(label, level, check)] = float(value)
    if not found:
        raise ValueError(f"{path} holds no table of classes")
    return found


def slack_text(value):
    return f"{value + 0.0:+.1f}" if value is not None else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory", type=Path, help="folder of the sessions' LEVEL_MODE_CORNER.tsv files")
    parser.add_argument("--out", type=Path, required=True, help="table to write")
    parser.add_argument("--paths", type=Path,
                        help="list of each class's worst paths to write (default: NAME_paths.txt beside --out)")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "REPORT"),
                        help="sign-off report.json of a level, for the whole-design figures beside the table")
    parser.add_argument("--compare", type=Path, metavar="TABLE",
                        help="earlier margins.txt, or a TSV in its columns, whose slack goes beside this run's")
    args = parser.parse_args()
    paths_out = args.paths or args.out.with_name(f"{args.out.stem}_paths{args.out.suffix}")

    failures = []
    sessions = {}
    for level in LEVELS:
        for mode in ("func", "shift"):
            for check, corner in CORNER.items():
                path = args.directory / f"{level}_{mode}_{corner}.tsv"
                try:
                    sessions[(level, mode, check)] = read_session(path)
                except ValueError as error:
                    failures.append(str(error))
                    sessions[(level, mode, check)] = ({}, [])

    # every class where it belongs, and nothing else
    ranked = {}
    expected = set()
    for label, mode, levels, checks, name in CLASSES:
        for level in levels:
            for check in checks.split():
                expected.add((level, mode, check, name))
                rows, _ = sessions[(level, mode, check)]
                if name in rows:
                    ranked[(label, level, check)] = rows[name]
                elif rows:
                    failures.append(f"class '{name}' missing from {level} {mode} at {CORNER[check]}")
    for (level, mode, check), (rows, _) in sessions.items():
        for name in rows:
            if (level, mode, check, name) not in expected:
                failures.append(f"{level} {mode} at {CORNER[check]} has class '{name}', which the table does not list")
    cells = {key: paths[0] for key, paths in ranked.items()}

    signoff = {}
    for level, report in args.signoff:
        try:
            signoff[level] = signoff_figures(report)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"sign-off figures of {level}: {error}")

    earlier = {}
    if args.compare:
        try:
            earlier = read_earlier(args.compare)
        except (OSError, ValueError) as error:
            failures.append(f"earlier table: {error}")

    width = max(len(label) for label, *_ in CLASSES)
    lines = [
        "# generated by scripts/margin_table.py from the sessions in " + str(args.directory),
        "# setup at SS and hold at FF, one corner and mode a session; slack in ps, '-' where a level lacks the class",
        "",
        f"{'class':<{width}}  " + "  ".join(f"{level + ' setup':>12} {level + ' hold':>11}" for level in LEVELS),
    ]
    for label, mode, levels, checks, name in CLASSES:
        text = []
        for level in LEVELS:
            for check in ("setup", "hold"):
                value = cells.get((label, level, check))
                text.append(slack_text(value[0] if value else None))
        lines.append(f"{label:<{width}}  " + "  ".join(f"{text[2 * i]:>12} {text[2 * i + 1]:>11}" for i in range(len(LEVELS))))
    table_end = len(lines)

    # this run's slack beside the earlier table's, for every level where the class is timed here
    if args.compare:
        lines += ["", f"against {args.compare}: slack in ps here and in the earlier table, and the change",
                  f"{'class':<{width}}  {'level':<6}  {'setup':>8} {'earlier':>8} {'change':>8}  "
                  f"{'hold':>8} {'earlier':>8} {'change':>8}"]
        for label, mode, levels, checks, name in CLASSES:
            for level in LEVELS:
                if level not in levels:
                    continue
                text = []
                for check in ("setup", "hold"):
                    here = cells.get((label, level, check))
                    here = round(here[0], 1) if here else None
                    before = earlier.get((class_key(label), level, check))
                    change = round(here - before, 1) if here is not None and before is not None else None
                    text += [slack_text(here), slack_text(before), slack_text(change)]
                lines.append(f"{label:<{width}}  {level:<6}  {text[0]:>8} {text[1]:>8} {text[2]:>8}  "
                             f"{text[3]:>8} {text[4]:>8} {text[5]:>8}")
    compare_end = len(lines)

    lines += ["", "worst endpoints (setup at SS; hold at FF)"]
    for label, mode, levels, checks, name in CLASSES:
        for level in LEVELS:
            for check in ("setup", "hold"):
                value = cells.get((label, level, check))
                if value:
                    lines.append(f"{label} | {level} {check} | {value[0]:+.1f} | {value[2]} -> {value[1]}")

    if signoff:
        lines += ["", f"{'whole design against sign-off':<34} {'here':>9} {'signoff':>9}"]
        for level, figures in signoff.items():
            for (mode, check), figure in figures.items():
                design = "design" if mode == "func" else "shift mode"
                paths = sessions[(level, mode, check)][0].get(design)
                here = paths[0][0] if paths else float("nan")
                lines.append(f"{level + ' ' + mode + ' ' + check:<34} {here:9.1f} {figure:9.1f}")
                if paths and abs(here - figure) > SIGNOFF_TOLERANCE_PS:
                    failures.append(f"{level} {mode} {check}: {here:.1f} ps here, {figure:.1f} ps at sign-off")

    lines.append("")
    for (level, mode, check), (_, references) in sorted(sessions.items()):
        for _, _, corner, clock, pin in references:
            lines.append(f"port budgets of {clock} count from {pin} ({level} {mode} {corner})")

    # the worst paths of each class, one an endpoint, worst first
    path_lines = [
        "# generated by scripts/margin_table.py from the sessions in " + str(args.directory),
        f"# the {PATHS_PER_CLASS} worst endpoints of each class, one path an endpoint; slack in ps",
    ]
    for label, mode, levels, checks, name in CLASSES:
        for level in LEVELS:
            for check in ("setup", "hold"):
                paths = ranked.get((label, level, check))
                if not paths:
                    continue
                path_lines += ["", f"{label}: {level}, {mode}, {CORNER[check]}, {check}"]
                for rank, (slack, endpoint, startpoint) in enumerate(paths, 1):
                    path_lines.append(f"{rank:>4} {slack:+9.1f}  {startpoint} -> {endpoint}")

    if failures:
        for failure in failures:
            print(f"margin table: {failure}", file=sys.stderr)
        print(f"margin table: FAIL, {len(failures)} problems; no table written", file=sys.stderr)
        args.out.unlink(missing_ok=True)
        paths_out.unlink(missing_ok=True)
        return 1
    for path, text in ((args.out, lines), (paths_out, path_lines)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(text) + "\n")
    print("\n".join(lines[3:table_end]))
    if args.compare:
        print("\n".join(lines[table_end + 1:compare_end]))
    print(f"margin table: {len(cells)} figures written to {args.out}, "
          f"{sum(len(paths) for paths in ranked.values())} paths to {paths_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
