#!/usr/bin/env python3
# GDS merge and check on small layouts

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
POLY = kdb.LayerInfo(5, 0)
METAL1 = kdb.LayerInfo(8, 0)
PLACES = [("u_lane0", 40.0, 3.78), ("u_lane1", 180.0, 3.78), ("u_lane2", 320.0, 3.78), ("u_lane3", 460.0, 3.78)]


def say(text):
    print(f"handoff selftest: {text}", flush=True)


def um(value):
    return round(value * 1000)


# add a two-box cell, as a kit cell would be
def kit_cell(layout):
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(POLY)).insert(kdb.Box(um(0.5), 0, um(0.65), um(3.0)))
    cell.shapes(layout.layer(METAL1)).insert(kdb.Box(0, 0, um(1.4), um(0.3)))
    return cell


def lane_cell(layout, inverter):
    lane = layout.create_cell("aw_lane")
    lane.shapes(layout.layer(POLY)).insert(kdb.Box(0, 0, um(100.0), um(80.0)))
    for row in range(4):
        for column in range(6):
            offset = kdb.Vector(um(5.0 + 15.0 * column), um(5.0 + 18.0 * row))
            lane.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(offset)))
    return lane


# Write a lane and a top in the shape that the flow streams them, the top holding the lane's layout.
def write_inputs(work):
    lane_layout = kdb.Layout()
    lane_layout.dbu = 0.001
    lane_cell(lane_layout, kit_cell(lane_layout))
    lane_layout.write(os.path.join(work, "lane.gds"))

    top_layout = kdb.Layout()
    top_layout.dbu = 0.001
    inverter = kit_cell(top_layout)
    lane = lane_cell(top_layout, inverter)
    top = top_layout.create_cell("aw_top")
    top.shapes(top_layout.layer(POLY)).insert(kdb.Box(0, um(90.0), um(600.0), um(95.0)))
    top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(kdb.Vector(um(10.0), um(100.0)))))
    with open(os.path.join(work, "placements.txt"), "w") as listing:
        for name, x, y in PLACES:
            top.insert(kdb.CellInstArray(lane.cell_index(), kdb.Trans(kdb.Vector(um(x), um(y)))))
            listing.write(f"{name} {x:.3f} {y:.3f} R0\n")

    # repeat the kit cell's shapes, as the flow's stream of the top does
    for layer in (POLY, METAL1):
        shapes = inverter.shapes(top_layout.layer(layer))
        for shape in list(shapes.each()):
            shapes.insert(shape)
    top_layout.write(os.path.join(work, "top.gds"))


def run(command):
    say("running " + " ".join(os.path.basename(word) if word.endswith(".py") else word for word in command))
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"    {line}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the GDS merge and its check on small good and bad layouts.")
    parser.add_argument("--work", required=True, help="folder for the small layouts")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    path = lambda name: os.path.join(work, name)
    merge = [sys.executable, os.path.join(HERE, "merge_gds.py")]
    check = [sys.executable, os.path.join(HERE, "check_gds.py")]
    lane_args = ["--lane", path("lane.gds"), "--placements", path("placements.txt")]
    failures = []

    say(f"writing a small lane and top in {work}")
    write_inputs(work)

    # merge as make handoff does, which must pass its check
    if run(merge + ["empty", "--top", path("top.gds"), "--out", path("top_empty.gds")]) != 0:
        failures.append("the empty-lane step failed")
    if run(merge + ["merge", "--top", path("top_empty.gds"), "--lane", path("lane.gds"), "--out", path("merged.gds")]) != 0:
        failures.append("the merge step failed")
    if run(check + [path("merged.gds")] + lane_args) != 0:
        failures.append("the check failed on the good merge")

    # write three bad layouts from the good one
    layout = kdb.Layout()
    layout.read(path("merged.gds"))
    stray = layout.create_cell("aw_lane_copy")
    stray.shapes(layout.layer(POLY)).insert(kdb.Box(0, 0, um(1.0), um(1.0)))
    layout.write(path("two_tops.gds"))

    layout = kdb.Layout()
    layout.read(path("merged.gds"))
    top = layout.cell("aw_top")
    lanes = [inst for inst in top.each_inst() if inst.cell.name == "aw_lane"]
    third = sorted(lanes, key=lambda inst: inst.trans.disp.x)[2]
    third.transform(kdb.Trans(kdb.Vector(um(0.5), 0)))
    layout.write(path("shifted_lane.gds"))

    bad = [("two top cells", "two_tops.gds"), ("lane 2 shifted by 0.5 um", "shifted_lane.gds"),
           ("lanes left empty", "top_empty.gds")]
    for case, name in bad:
        say(f"checking a GDS with {case}, which must fail")
        if run(check + [path(name)] + lane_args) == 0:
            failures.append(f"the check passed a GDS with {case}")

    for failure in failures:
        print(f"MISS {failure}")
    print(f"HANDOFF SELFTEST {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
