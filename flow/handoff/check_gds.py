#!/usr/bin/env python3
# Merged GDS check

import argparse
import sys

import klayout.db as kdb

# orientations of the database, as KLayout's fixpoint transformations
ORIENTATIONS = {"R0": kdb.Trans.R0, "R90": kdb.Trans.R90, "R180": kdb.Trans.R180, "R270": kdb.Trans.R270,
                "MX": kdb.Trans.M0, "MY": kdb.Trans.M90, "MXR90": kdb.Trans.M45, "MYR90": kdb.Trans.M135}


def say(text):
    print(f"gds check: {text}", flush=True)


def read(path):
    say(f"reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def read_placements(path, dbu):
    placements = []
    with open(path) as listing:
        for line in listing:
            name, x, y, orientation = line.split()
            if orientation not in ORIENTATIONS:
                sys.exit(f"gds check: FAIL, {name} has the orientation {orientation}, which this check does not know")
            offset = kdb.Vector(round(float(x) / dbu), round(float(y) / dbu))
            placements.append((name, kdb.Trans(ORIENTATIONS[orientation], offset)))
    return placements


# Count the shapes of one layer, flattened, that lie wholly inside the window, and their extent.
def shapes_inside(layout, cell, layer, window):
    count = 0
    extent = kdb.Box()
    shapes = kdb.RecursiveShapeIterator(layout, cell, layer, window, True)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if box.inside(window):
            count += 1
            extent += box
        shapes.next()
    return count, extent


def main():
    parser = argparse.ArgumentParser(description="Check the merged GDS against the lane's GDS and the lanes' places.")
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("--lane", required=True, help="lane GDS")
    parser.add_argument("--placements", required=True, help="lane instances: name, x and y in um, orientation")
    parser.add_argument("--top-cell", default="aw_top")
    parser.add_argument("--lane-cell", default="aw_lane")
    parser.add_argument("--layer", default="5/0", help="layer to compare, GatPoly by default, which only cells draw")
    arguments = parser.parse_args()
    misses = []

    merged = read(arguments.gds)
    lane_layout = read(arguments.lane)
    layer_info = kdb.LayerInfo.from_string(arguments.layer)

    # exactly one top cell, named as the design
    tops = [cell.name for cell in merged.top_cells()]
    say(f"top cells: {', '.join(tops) or 'none'}")
    if tops != [arguments.top_cell]:
        misses.append(f"the GDS has the top cells {tops}, not only {arguments.top_cell}")

    # the lane's own layer, in its own frame
    lane = lane_layout.cell(arguments.lane_cell)
    lane_layer = lane_layout.find_layer(layer_info)
    if lane is None or lane_layer is None:
        sys.exit(f"gds check: FAIL, {arguments.lane} has no cell {arguments.lane_cell} or no layer {arguments.layer}")
    outline = lane.bbox()
    expected, extent = shapes_inside(lane_layout, lane, lane_layer, outline)
    say(f"lane: {expected} shapes on {arguments.layer} within {outline}")
    if expected == 0:
        misses.append(f"the lane's GDS has no shape on {arguments.layer}")

    # the same shapes at each lane's place in the merged GDS
    top = merged.cell(arguments.top_cell)
    merged_layer = merged.find_layer(layer_info)
    placements = read_placements(arguments.placements, merged.dbu)
    if not placements:
        misses.append(f"{arguments.placements} lists no lane")
    if top is None or merged_layer is None:
        misses.append(f"the GDS has no cell {arguments.top_cell} or no layer {arguments.layer}")
        placements = []
    for name, trans in placements:
        window = outline.transformed(trans)
        found, found_extent = shapes_inside(merged, top, merged_layer, window)
        say(f"{name} at {trans}: {found} shapes on {arguments.layer} within {window}")
        if found != expected:
            misses.append(f"{name}: {found} shapes on {arguments.layer} where the lane has {expected}")
        elif found_extent != extent.transformed(trans):
            misses.append(f"{name}: the shapes span {found_extent}, not {extent.transformed(trans)}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"GDS CHECK {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
