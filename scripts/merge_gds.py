#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' layouts, leaving the memory macros as empty cells."""

import argparse
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology):
    # the LEF/DEF layer map of the platform's KLayout technology
    tree = ElementTree.parse(technology)
    text = tree.find("./reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^']+)'", text)
    if not entries:
        sys.exit(f"no LEF/DEF layer map in {technology}")
    mapping = db.LayerMap()
    for entry in entries:
        mapping.map(entry)
    return mapping


def read_with_warnings(layout, path, options):
    # the reader writes its warnings to the process's own output, so catch both descriptors
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {number: os.dup(number) for number in (1, 2)}
    with tempfile.TemporaryFile(mode="w+") as caught:
        for number in saved:
            os.dup2(caught.fileno(), number)
        try:
            layout.read(path, options)
        finally:
            for number, copy in saved.items():
                os.dup2(copy, number)
                os.close(copy)
        caught.seek(0)
        return caught.read().splitlines()


def same_layout(layout, first, second):
    for layer in layout.layer_indexes():
        one = db.Region(first.begin_shapes_rec(layer))
        other = db.Region(second.begin_shapes_rec(layer))
        if not (one ^ other).is_empty():
            return False
    return True


def join_copies(layout):
    # the reader keeps a block's own copy of a library cell as NAME$1 and so on: hang its instances
    # on NAME, then drop it, provided both have the same shapes
    joined = 0
    for index in list(range(layout.cells())):
        if not layout.is_valid_cell_index(index):
            continue
        copy = layout.cell(index)
        found = re.fullmatch(r"(.+)\$\d+", copy.name)
        if not found or not layout.has_cell(found.group(1)):
            continue
        original = layout.cell(found.group(1))
        if not same_layout(layout, original, copy):
            return None
        for parent_index in list(copy.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == copy.cell_index():
                    instance.cell_index = original.cell_index()
        if copy.parent_cells():
            return None
        layout.delete_cell(copy.cell_index())
        joined += 1
    return joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", default=r"fake.*", help="macros that may have no layout")
    parser.add_argument("--join-copies", action="store_true",
                        help="join the cells that a block's layout brings again, under a suffixed name, with the "
                             "cells of the same name and layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map(args.technology)
    # relative LEF paths would count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.dbu = 0.00025
    for flag in ("produce_net_names", "produce_inst_names", "produce_cell_outlines", "produce_via_geometry",
                 "produce_pins", "produce_labels", "produce_routing", "produce_special_routing"):
        setattr(config, flag, True)
    for flag in ("produce_obstructions", "produce_blockages", "produce_placement_blockages", "produce_regions"):
        setattr(config, flag, False)

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    warnings = read_with_warnings(layout, args.def_file, options)

    # the reader drops an unresolved via or macro with a warning only
    serious = [line for line in warnings if re.search(r"Invalid via|not found in LEF|Cannot determine|Unknown layer", line)]
    if serious:
        print("\n".join(serious[:20]), file=sys.stderr)
        sys.exit(f"{len(serious)} reader warnings on vias, macros or layers")

    # every placed master must have a layout, the memories aside
    top = layout.top_cell()
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.child_cells() and not re.fullmatch(args.empty, cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

    if args.join_copies:
        joined = join_copies(layout)
        if joined is None:
            sys.exit("a block's copy of a cell differs from the cell of its name")
        print(f"joined {joined} copies of cells")

    # no time stamps, so that the same layout always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: top {top.name}, {top.child_instances()} instances, "
          f"{sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
