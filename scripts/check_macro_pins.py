#!/usr/bin/env python3
"""Check that each macro model in sim/macros has the pins of its LEF.

usage: check_macro_pins.py [LEF_DIR] [MODEL.v ...]
"""

import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path):
    text = path.read_text()
    macros = {}
    macro = None
    pin = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            macros[macro] = {}
        elif words[0] == "PIN" and macro is not None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = DIRECTIONS.get(words[1], words[1].lower())
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
                add_bit(macros[macro], pin["name"], pin["direction"], str(path))
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            macro = None
    return {name: finish_bus(bits) for name, bits in macros.items()}


def add_bit(bits, pin_name, direction, where):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)\])?", pin_name)
    if not match:
        raise SystemExit(f"{where}: cannot parse pin name {pin_name}")
    base = match.group(1)
    index = None if match.group(2) is None else int(match.group(2))
    bits.setdefault(base, []).append((index, direction))


def finish_bus(bits):
    ports = {}
    for base, entries in bits.items():
        indices = [index for index, _ in entries]
        directions = sorted({direction for _, direction in entries})
        direction = directions[0] if len(directions) == 1 else "/".join(directions)
        if indices == [None]:
            ports[base] = (direction, None)
        elif None in indices:
            ports[base] = (direction, "scalar and bus bits mixed")
        else:
            low, high = min(indices), max(indices)
            if sorted(indices) != list(range(low, high + 1)):
                ports[base] = (direction, f"bus bits not contiguous {sorted(indices)}")
            else:
                ports[base] = (direction, (high, low))
    return ports


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_model(path):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        header = re.match(r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
        if header is None:
            raise SystemExit(f"{path}: cannot find the port list of {name}")
        order = [word for word in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", header.group(2))
                 if word not in ("input", "output", "inout", "wire", "reg", "logic", "signed")]
        ports = {}
        declaration = re.compile(
            r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*"
            r"(\[\s*([^:\]]+)\s*:\s*([^\]]+)\s*\])?\s*([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
            flags=re.S)
        for decl in declaration.finditer(body):
            direction = decl.group(1)
            if decl.group(2):
                try:
                    width = (int(decl.group(3)), int(decl.group(4)))
                except ValueError:
                    width = f"unresolved range {decl.group(2)}"
            else:
                width = None
            for port in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", decl.group(5)):
                if port in ("wire", "reg", "logic"):
                    continue
                ports[port] = (direction, width)
        missing = [port for port in order if port not in ports]
        for port in missing:
            ports[port] = ("undeclared", None)
        modules[name] = ports
    return modules


def describe(port):
    direction, width = port
    if width is None:
        return direction
    if isinstance(width, tuple):
        return f"{direction} [{width[0]}:{width[1]}]"
    return f"{direction} ({width})"


def compare(macro, lef_ports, model_ports):
    problems = []
    for name in sorted(set(lef_ports) | set(model_ports)):
        if name not in model_ports:
            problems.append(f"{macro}: pin {name} ({describe(lef_ports[name])}) is missing from the model")
        elif name not in lef_ports:
            problems.append(f"{macro}: model port {name} ({describe(model_ports[name])}) is not in the LEF")
        elif lef_ports[name] != model_ports[name]:
            problems.append(f"{macro}: {name} is {describe(lef_ports[name])} in the LEF "
                            f"but {describe(model_ports[name])} in the model")
    return problems


def main(argv):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = Path(argv[1]) if len(argv) > 1 else Path(flow_home) / "platforms/asap7/lef"
    models = [Path(arg) for arg in argv[2:]] or sorted((REPO / "sim/macros").glob("*.v"))
    if not models:
        print("no models to check")
        return 1

    problems = []
    for model in models:
        for macro, model_ports in read_model(model).items():
            lef = lef_dir / f"{macro}.lef"
            if not lef.exists():
                problems.append(f"{macro}: no LEF {lef}")
                continue
            lef_macros = read_lef(lef)
            if macro not in lef_macros:
                problems.append(f"{macro}: {lef} holds no MACRO {macro}")
                continue
            found = compare(macro, lef_macros[macro], model_ports)
            problems.extend(found)
            status = "differs" if found else "matches"
            print(f"{model}: {macro} {status} ({len(lef_macros[macro])} pins in the LEF)")

    for problem in problems:
        print(problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
