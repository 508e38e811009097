#!/usr/bin/env python3
"""Placed and routed top pictures"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import picture  # noqa: E402
import klayout.db as db  # noqa: E402

LANE = 0xc8d4e8
TOP_METAL1 = 0x6fa8dc
MODULE_COLOURS = picture.MODULE_COLOURS + [0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]


def draw_top(layout, path, width):
    top = layout.top_cell()
    die = top.dbbox()
    canvas = picture.Canvas(die, width)
    canvas.fill(die, picture.CORE)

    # paint the lanes and memories first, then the top's cells by module
    modules = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "aw_lane":
            canvas.fill(instance.dbbox(), LANE)
        elif name.startswith("RM_"):
            canvas.fill(instance.dbbox(), picture.MACRO)
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "aw_lane" or name.startswith(("RM_", "VIA_")):
            continue
        module = picture.module_of(str(instance.property(1) or ""))
        if module is None:
            colour = picture.CELL
        else:
            if module not in modules:
                modules[module] = MODULE_COLOURS[len(modules) % len(MODULE_COLOURS)]
            colour = modules[module]
        canvas.fill(instance.dbbox(), colour)

    # mark the signal pins, leaving out the supply straps
    for layer_index in layout.layer_indexes():
        if not layout.get_info(layer_index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer_index).each():
            box = shape.dbbox()
            if max(box.width(), box.height()) < 50.0:
                canvas.fill(box.enlarged(4.0, 4.0), picture.PIN)
    canvas.write(path)
    for module, colour in modules.items():
        print(f"  {module}: #{colour:06x}")


# Draw the routed wires over the lanes and memories, upper layers last.
def draw_top_routing(layout, path, width):
    top = layout.top_cell()
    die = top.dbbox()
    canvas = picture.Canvas(die, width)
    canvas.fill(die, picture.CORE)
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "aw_lane":
            canvas.fill(instance.dbbox(), LANE)
        elif name.startswith("RM_"):
            canvas.fill(instance.dbbox(), picture.MACRO)
    colours = dict(picture.ROUTING_LAYERS, TopMetal1=TOP_METAL1)
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for layer, colour in colours.items():
        if layer not in names:
            continue
        count = 0
        for shape in top.shapes(names[layer]).each():
            canvas.fill(shape.dbbox(), colour)
            count += 1
        print(f"  {layer}: {count} shapes, #{colour:06x}")
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placement")
    parser.add_argument("--routing")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    # Pass the LEF paths whole, since klayout counts them from the DEF's folder.
    lefs = [os.path.abspath(lef) for lef in arguments.lef]
    if arguments.placement:
        draw_top(picture.read_layout(arguments.def_path, lefs), arguments.placement, arguments.width)

    # leave the supply straps out of the routing picture
    if arguments.routing:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.produce_special_routing = False
        layout = db.Layout()
        layout.read(arguments.def_path, options)
        draw_top_routing(layout, arguments.routing, arguments.width)


if __name__ == "__main__":
    main()
