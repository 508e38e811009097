#!/usr/bin/env python3
# Top and merged GDS

import argparse
import sys

import klayout.db as kdb


def say(text):
    print(f"merge gds: {text}", flush=True)


def fail(text):
    sys.exit(f"merge gds: FAIL, {text}")


def read(path):
    say(f"reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    return layout


# Texts keep the first of their presentations, because the kit's and KLayout's copies of one label
# differ only in alignment.
def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text_string, str(shape.text_trans), shape.text_size)
    return shape.to_s()


# The top's stream adds the lane's GDS to the kit's, so every kit cell holds its shapes twice and
# the memories' own cells up to four times. Drop exact repeats, which changes no geometry.
def drop_repeats(layout, designs):
    shapes_dropped = 0
    instances_dropped = 0
    for cell in layout.each_cell():
        if cell.name in designs:
            continue
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            seen = set()
            repeats = []
            for shape in shapes.each():
                key = shape_key(shape)
                if key in seen:
                    repeats.append(shape)
                seen.add(key)
            for shape in repeats:
                shapes.erase(shape)
            shapes_dropped += len(repeats)
        seen = set()
        repeats = []
        for inst in cell.each_inst():
            key = inst.to_s()
            if key in seen:
                repeats.append(inst)
            seen.add(key)
        for inst in repeats:
            cell.erase(inst)
        instances_dropped += len(repeats)
    say(f"dropped {shapes_dropped} repeated shapes and {instances_dropped} repeated instances")


def signature(layout, cell):
    counts = []
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            counts.append((str(layout.get_info(layer)), count))
    return (str(cell.bbox()), tuple(sorted(counts)), cell.child_instances())


def only_top(layout, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"the layout has the top cells {tops}, not only {name}")


def write(layout, path):
    layout.write(path)
    say(f"wrote {path}")


# Keep the lane cell as an empty cell that the top places four times.
def empty_lane(arguments):
    layout = read(arguments.top)
    only_top(layout, arguments.top_cell)
    lane = layout.cell(arguments.lane_cell)
    if lane is None:
        fail(f"{arguments.top} has no cell {arguments.lane_cell}")
    drop_repeats(layout, {arguments.top_cell, arguments.lane_cell})

    # empty the lane, then delete the cells that only the lane used
    lane.clear()
    for cell in list(layout.top_cells()):
        if cell.name != arguments.top_cell:
            layout.prune_cell(cell.cell_index(), -1)
    only_top(layout, arguments.top_cell)
    placed = sum(1 for inst in layout.cell(arguments.top_cell).each_inst() if inst.cell.name == arguments.lane_cell)
    say(f"{arguments.lane_cell} is empty and placed {placed} times")
    write(layout, arguments.out)


# Fill the empty lane cell from the lane's own GDS.
def merge_lane(arguments):
    layout = read(arguments.top)
    only_top(layout, arguments.top_cell)
    lane_layout = read(arguments.lane)
    only_top(lane_layout, arguments.lane_cell)
    drop_repeats(lane_layout, {arguments.lane_cell})

    # check that the cells that both files hold are the same
    names = {cell.name for cell in layout.each_cell()}
    shared = sorted(cell.name for cell in lane_layout.each_cell() if cell.name in names)
    for name in shared:
        if name == arguments.lane_cell:
            if not layout.cell(name).is_empty():
                fail(f"{arguments.lane_cell} is not empty in {arguments.top}")
            continue
        if signature(layout, layout.cell(name)) != signature(lane_layout, lane_layout.cell(name)):
            fail(f"cell {name} differs between {arguments.top} and {arguments.lane}")
    say(f"{len(shared) - 1} cells of the lane's GDS are already in the top's, unchanged")

    # Rename the empty cell and read the lane's GDS beside it, keeping the top's copy of every
    # shared cell, then point the lane instances at the new cell.
    empty = layout.cell(arguments.lane_cell)
    layout.rename_cell(empty.cell_index(), arguments.lane_cell + "_empty")
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    layout.read(arguments.lane, options)
    lane = layout.cell(arguments.lane_cell)
    top = layout.cell(arguments.top_cell)
    lane_instances = [inst for inst in top.each_inst() if inst.cell_index == empty.cell_index()]
    for inst in lane_instances:
        inst.cell_index = lane.cell_index()
    layout.delete_cell(empty.cell_index())
    drop_repeats(layout, {arguments.top_cell, arguments.lane_cell})
    only_top(layout, arguments.top_cell)
    say(f"placed the lane's layout at {len(lane_instances)} instances")
    write(layout, arguments.out)


def main():
    parser = argparse.ArgumentParser(description="Write the top's GDS with an empty lane cell, or merge the lane into it.")
    parser.add_argument("step", choices=["empty", "merge"])
    parser.add_argument("--top", required=True, help="top GDS")
    parser.add_argument("--lane", help="lane GDS, for the merge")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top-cell", default="aw_top")
    parser.add_argument("--lane-cell", default="aw_lane")
    arguments = parser.parse_args()
    if arguments.step == "empty":
        empty_lane(arguments)
    elif arguments.lane is None:
        fail("the merge needs --lane")
    else:
        merge_lane(arguments)


if __name__ == "__main__":
    main()
