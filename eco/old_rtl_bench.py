#!/usr/bin/env python3
"""Design description for running chosen cases of the ECO's bench on 2.0's RTL.

Reads the ECO's design description, points every file of the patched copy at a copy that has
every patch but the RTL's, and keeps as bench runs only the named cases, each on its own.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True, help="folder of the patched copy named in the design")
    parser.add_argument("--old-src", required=True, help="folder of the copy without the RTL patch")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    prefix = args.src.rstrip("/") + "/"
    if prefix not in text:
        sys.exit(f"{args.design} names no file under {prefix}")
    design = json.loads(text.replace(prefix, args.old_src.rstrip("/") + "/"))
    bench = design.get("bench")
    if not isinstance(bench, dict) or "plusargs" not in bench:
        sys.exit(f"{args.design} has no bench runs")
    cases = args.old_src.rstrip("/") + "/tests/cases"
    bench["plusargs"] = [f"+test={case} +cases={cases}" for case in args.cases]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
