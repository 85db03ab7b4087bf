#!/usr/bin/env python3
"""Spare-cell picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", default="", help="spares that a fix took, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    used = set(args.used.split())
    die = None
    units = 1000.0
    blocks, spares, taken, trees = [], [], [], []
    print(f"spare_picture: reading {args.def_file}")
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    continue
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)), int(match.group(4))
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if match.group(5) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                box = db.Box(x, y, x + int(width * units), y + int(height * units))
                if master.startswith("RM_"):
                    blocks.append(box)
                elif re.match(r"spare_i\d+_", name) and "_tie" not in name:
                    (taken if name in used else spares).append(box)
                elif re.match(r"spare_(clock|reset)buf_", name):
                    trees.append(box)
    if die is None or not spares:
        sys.exit("spare_picture: no DIEAREA or no spare cells in the DEF")
    print(f"spare_picture: {len(spares) + len(taken)} spares, {len(taken)} used, {len(trees)} tree buffers, "
          f"{len(blocks)} SRAMs")

    # Draw the outline, the SRAMs and the spares, each on a layer of its own, with a halo so that
    # a cell of a few um shows at the picture's scale
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    halo = int(6 * units)
    edge = int(4 * units)
    x0, y0, x1, y1 = die
    frame = [db.Box(x0, y0, x1, y0 + edge), db.Box(x0, y1 - edge, x1, y1),
             db.Box(x0, y0, x0 + edge, y1), db.Box(x1 - edge, y0, x1, y1)]
    groups = [("outline", frame, 0), ("SRAM", blocks, 0), ("spare", spares, halo),
              ("tree buffer", trees, halo), ("used spare", taken, 2 * halo)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    colours = {"outline": 0x000000, "SRAM": 0xb0b0b0, "spare": 0x1060d0, "tree buffer": 0x20a040,
               "used spare": 0xe02020}
    for number, (label, boxes, grow) in enumerate(groups):
        layer = layout.layer(number + 1, 0, label)
        shapes = top.shapes(layer)
        for box in boxes:
            shapes.insert(box.enlarged(grow, grow))
    view.show_layout(layout, False)
    view.max_hier()
    for number, (label, boxes, grow) in enumerate(groups):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0"
        props.name = label
        props.fill_color = colours[label]
        props.frame_color = colours[label]
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
