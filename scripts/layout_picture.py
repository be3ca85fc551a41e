#!/usr/bin/env python3
"""Layout picture"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Instances are coloured by the unit that their name begins with
COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f", "#bcbd22", "#17becf",
           "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

EXPORT = """
import json, sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = block.getDbUnitsPerMicron()
rows = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW") or master.getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    rows.append([inst.getName(), master.getName(), master.isBlock(),
                 box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale])
json.dump({"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale], "insts": rows},
          open(sys.argv[2], "w"))
"""


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".") if "." in name else name.replace("\\", "").split("/")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(units[:depth]) if units else "(top glue)"


# Instance kinds by name, for a picture of the tree and the repair cells.
# The first match wins; the rest is logic.
KINDS = [
    ("clock tree", "#d62728", ("clkbuf_", "clkload", "delaybuf_", "clkleaf_delay_", "partition_clock_delay_",
                               "clkgate_delay_")),
    ("hold buffers", "#2ca02c", ("hold",)),
    ("request bus repeaters", "#1f77b4", ("bus_repeater_",)),
    ("repair buffers", "#ff7f0e", ("place", "wire", "rebuffer", "split", "input", "output")),
]


def kind_of(name, master):
    if master.startswith("ICG"):
        return "clock tree"
    for kind, _, prefixes in KINDS:
        if name.startswith(prefixes):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Draw a placed database as a PNG, cells coloured by unit.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--depth", type=int, default=1, help="levels of u_ names that make a unit")
    parser.add_argument("--kinds", action="store_true", help="colour the clock tree, hold buffers and repeaters")
    args = parser.parse_args()

    # Read instance boxes from the database
    folder = tempfile.mkdtemp(prefix="layout_picture_")
    script = os.path.join(folder, "export.py")
    table = os.path.join(folder, "insts.json")
    with open(script, "w") as handle:
        handle.write(EXPORT)
    print(f"layout_picture: reading {args.odb}", flush=True)
    subprocess.run(["openroad", "-no_init", "-exit", "-python", script, args.odb, table], check=True, stdout=subprocess.DEVNULL)
    if not os.path.exists(table):
        sys.exit("layout_picture: openroad wrote no instance table")
    data = json.load(open(table))

    # Put each unit on a layer of its own, macros and blocks on one more
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    units = {}
    layer_number = {}
    if args.kinds:
        for key in ["logic"] + [kind for kind, _, _ in reversed(KINDS)]:
            layer_number[key] = len(units) + 1
            units[key] = layout.layer(layer_number[key], 0)
    for name, master, is_block, x0, y0, x1, y1 in data["insts"]:
        if is_block:
            key = "macros"
        elif args.kinds:
            key = kind_of(name, master)
        else:
            key = unit_of(name, args.depth)
        if key not in units:
            layer_number[key] = len(units) + 1
            units[key] = layout.layer(layer_number[key], 0)
        top.shapes(units[key]).insert(db.DBox(x0, y0, x1, y1))
    outline = layout.layer(100, 0)
    x0, y0, x1, y1 = data["die"]
    top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    gds = os.path.join(folder, "picture.gds")
    layout.write(gds)
    view.load_layout(gds, False)
    view.max_hier()
    legend = []
    for position, (key, layer) in enumerate(sorted(units.items(), key=lambda item: item[1])):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer_number[key]}/0"
        kind_colours = {kind: colour for kind, colour, _ in KINDS}
        if key == "macros":
            colour = "#202020"
        elif args.kinds:
            colour = kind_colours.get(key, "#d0d0d0")
        else:
            colour = COLOURS[position % len(COLOURS)]
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.name = key
        legend.append(f"{key} {colour}")
        view.insert_layer(view.end_layers(), props)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0"
    frame.fill_color = 0
    frame.frame_color = 0
    view.insert_layer(view.end_layers(), frame)
    view.zoom_fit()
    height = max(150, int(args.width * (y1 - y0) / max(x1 - x0, 1e-9)))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: wrote {args.out} ({args.width} x {height})", flush=True)
    for line in legend:
        print(f"layout_picture: colour of {line}", flush=True)


if __name__ == "__main__":
    main()
