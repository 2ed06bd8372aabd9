"""Draw a merged GDS as a small PNG, with the memories that it holds as empty cells filled in from their LEF outlines."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MEMORY_LAYER = (255, 0)
COLOURS = [0x9ec5e8, 0xb6d7a8, 0xf9cb9c, 0xd5a6bd, 0xa4c2f4, 0xffe599, 0xcccccc, 0xe6b8af, 0xb4a7d6]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the memories drawn as outlines")
    parser.add_argument("--layers", required=True, help="layer properties file of the kit's layers")
    parser.add_argument("--show", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="layer names to show; the others are hidden")
    parser.add_argument("--empty", default=r"fake.*", help="cells drawn from their outline")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    sizes = macro_sizes(args.lef)

    # every memory instance at any depth, as a box in a layer of its own
    memory_layer = layout.layer(*MEMORY_LAYER)
    shapes = top.shapes(memory_layer)
    count = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if re.fullmatch(args.empty, cell.name):
            if cell.name not in sizes:
                sys.exit(f"no SIZE for {cell.name} in the LEFs given")
            width, height = sizes[cell.name]
            outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
            shapes.insert(outline.transformed(iterator.trans() * iterator.inst_trans()))
            count += 1
        iterator.next()
    if not count:
        sys.exit(f"no memory instance matching {args.empty} in {args.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.load_layer_props(args.layers)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        # names such as "19 / 0 M1 drawing"
        words = (properties.name or "").split()
        layer = next((word for word in words if word in args.show), None)
        properties.visible = "drawing" in words and layer is not None
        if properties.visible:
            # solid colours, since the kit's stipples fade to grey at this scale
            colour = COLOURS[args.show.index(layer) % len(COLOURS)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            shown += 1
        iterator.next()
    if not shown:
        sys.exit(f"none of the layers {sorted(names)} in {args.layers}")
    memory = lay.LayerPropertiesNode()
    memory.source = f"{MEMORY_LAYER[0]}/{MEMORY_LAYER[1]}@{index + 1}"
    memory.fill_color = 0x3070c0
    memory.frame_color = 0x103060
    memory.dither_pattern = 0
    memory.name = "memories"
    view.insert_layer(view.end_layers(), memory)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height} px, {count} memories, {shown} layers shown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
