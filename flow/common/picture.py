#!/usr/bin/env python3
"""Placement and congestion pictures"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

MODULE_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
                  0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0x7f7f7f]
BACKGROUND = 0xffffff
CORE = 0xeeeeee
CELL = 0xb0b0b0
MACRO = 0x30406a
PIN = 0xd00000
OVERFLOW = 0xc000c0
ROUTING_LAYERS = {"Metal2": 0x9fc5e8, "Metal3": 0x93c47d, "Metal4": 0xf6b26b, "Metal5": 0xc27ba0}


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def module_of(name):
    parts = re.split(r"[./]", name.lstrip("\\"))
    return parts[0] if len(parts) > 1 and parts[0].startswith("u_") else None


class Canvas:
    def __init__(self, box, width):
        self.box = box
        self.scale = width / box.width()
        self.width = width
        self.height = int(box.height() * self.scale) + 1
        self.pixels = lay.PixelBuffer(self.width, self.height)
        self.pixels.fill(BACKGROUND)

    def fill(self, box, colour):
        x1 = int((box.left - self.box.left) * self.scale)
        x2 = max(x1 + 1, int((box.right - self.box.left) * self.scale))
        y1 = int((self.box.top - box.top) * self.scale)
        y2 = max(y1 + 1, int((self.box.top - box.bottom) * self.scale))
        for y in range(max(y1, 0), min(y2, self.height)):
            for x in range(max(x1, 0), min(x2, self.width)):
                self.pixels.set_pixel(x, y, colour)

    def write(self, path):
        self.pixels.write_png(path)
        print(f"wrote {path} ({os.path.getsize(path) // 1024} kB)")


def draw_placement(layout, path, width):
    top = layout.top_cell()
    die = top.dbbox()
    canvas = Canvas(die, width)
    canvas.fill(die, CORE)

    # colour each module's cells, by the modules' names so that the colours stay from run to run
    cells = []
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_"):
            macros.append(instance.dbbox())
        elif name.startswith("sg13g2_"):
            cells.append((instance.dbbox(), module_of(str(instance.property(1) or ""))))
    names = sorted({module for _, module in cells if module})
    modules = {module: MODULE_COLOURS[index % len(MODULE_COLOURS)] for index, module in enumerate(names)}
    for box, module in cells:
        canvas.fill(box, modules.get(module, CELL))
    for box in macros:
        canvas.fill(box, MACRO)

    # mark the pins
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not re.fullmatch(r"Metal\d\.PIN", info.name):
            continue
        for shape in top.shapes(layer_index).each():
            canvas.fill(shape.dbbox().enlarged(2.0, 2.0), PIN)
    canvas.write(path)
    for module, colour in modules.items():
        print(f"  {module}: #{colour:06x}")


# Count the nets that cross each gcell edge on each layer, against the layer's adjusted tracks,
# as the global router does.
def draw_congestion(layout, guide_path, path, width, pitches, adjustments):
    top = layout.top_cell()
    die = top.dbbox()
    dbu = layout.dbu
    nets = []
    with open(guide_path) as guides:
        for line in guides:
            fields = line.split()
            if fields == ["("]:
                nets.append([])
            elif len(fields) == 5 and fields[4] in pitches:
                nets[-1].append(([int(value) * dbu for value in fields[:4]], fields[4]))

    # the smallest guide is one gcell, and a net's guides may overlap
    gcell = min(min(x2 - x1, y2 - y1) for net in nets for (x1, y1, x2, y2), _ in net)
    columns = int(die.width() / gcell) + 1
    rows = int(die.height() / gcell) + 1
    crossings = {}
    for net in nets:
        edges = set()
        for (x1, y1, x2, y2), layer in net:
            first_column, last_column = round(x1 / gcell), round(x2 / gcell) - 1
            first_row, last_row = round(y1 / gcell), round(y2 / gcell) - 1
            if pitches[layer][1] == "horizontal":
                edges.update((column, first_row, layer) for column in range(first_column, last_column))
            else:
                edges.update((first_column, row, layer) for row in range(first_row, last_row))
        for key in edges:
            crossings[key] = crossings.get(key, 0) + 1

    # banks block every layer below Metal5
    blocked = set()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_"):
            box = instance.dbbox()
            for column in range(int(box.left / gcell), int(box.right / gcell)):
                for row in range(int(box.bottom / gcell), int(box.top / gcell)):
                    blocked.add((column, row))

    # average over tiles of four by four gcells, so that the map shows regions, not single wires
    tile = 4
    canvas = Canvas(die, width)
    worst = 0.0
    for tile_column in range(0, columns, tile):
        for tile_row in range(0, rows, tile):
            ratio = 0.0
            for layer, (pitch, _) in pitches.items():
                used = 0
                capacity = 0
                for column in range(tile_column, tile_column + tile):
                    for row in range(tile_row, tile_row + tile):
                        if layer != "Metal5" and (column, row) in blocked:
                            continue
                        capacity += round(gcell / pitch * (1 - adjustments[layer]))
                        used += crossings.get((column, row, layer), 0)
                if capacity:
                    ratio = max(ratio, used / capacity)
            worst = max(worst, ratio)
            if ratio > 1.0:
                colour = OVERFLOW
            else:
                red = int(255 * min(1.0, 2 * ratio))
                green = int(255 * min(1.0, 2 * (1 - ratio)))
                colour = (red << 16) | (green << 8) | 0x40
            box = db.DBox(tile_column * gcell, tile_row * gcell,
                          (tile_column + tile) * gcell, (tile_row + tile) * gcell)
            canvas.fill(box & die, colour)
    canvas.write(path)
    print(f"  tiles of {tile * gcell:.1f} um, busiest at {100 * worst:.0f}% of its adjusted tracks")


# Draw the routed wires layer by layer over the cells, upper layers last.
def draw_routing(layout, path, width):
    top = layout.top_cell()
    die = top.dbbox()
    canvas = Canvas(die, width)
    canvas.fill(die, CORE)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_"):
            canvas.fill(instance.dbbox(), MACRO)
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for layer in ROUTING_LAYERS:
        if layer not in names:
            continue
        count = 0
        for shape in top.shapes(names[layer]).each():
            canvas.fill(shape.dbbox(), ROUTING_LAYERS[layer])
            count += 1
        print(f"  {layer}: {count} shapes, #{ROUTING_LAYERS[layer]:06x}")
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--placement")
    parser.add_argument("--congestion")
    parser.add_argument("--routing")
    parser.add_argument("--width", type=int, default=700)
    arguments = parser.parse_args()

    layout = read_layout(arguments.def_path, arguments.lef)
    if arguments.routing:
        draw_routing(layout, arguments.routing, arguments.width)
    if not arguments.placement:
        return
    draw_placement(layout, arguments.placement, arguments.width)

    # routing pitches and adjustments of the report's global route
    pitches = {"Metal2": (0.48, "vertical"), "Metal3": (0.42, "horizontal"),
               "Metal4": (0.48, "vertical"), "Metal5": (0.42, "horizontal")}
    adjustments = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
    draw_congestion(layout, arguments.guides, arguments.congestion, arguments.width,
                    pitches, adjustments)


if __name__ == "__main__":
    main()
