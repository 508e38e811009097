#!/usr/bin/env python3
# Antenna check on small layouts

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "antenna_strict.py")
ACTIV = kdb.LayerInfo(1, 0)
GATPOLY = kdb.LayerInfo(5, 0)
CONT = kdb.LayerInfo(6, 0)
METAL1 = kdb.LayerInfo(8, 0)
METAL2 = kdb.LayerInfo(10, 0)
VIA1 = kdb.LayerInfo(19, 0)


def say(text):
    print(f"antenna selftest: {text}", flush=True)


def um(value):
    return round(value * 1000)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(layer)).insert(kdb.Box(um(left), um(bottom), um(right), um(top)))


# Draw one NMOS gate of 0.13 um2 with its poly contact, and a Metal1 plate on that contact.
def gate_with_plate(cell, plate):
    box(cell, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, GATPOLY, 0.935, -0.3, 1.065, 2.6)
    box(cell, GATPOLY, 0.7, 2.0, 1.3, 2.6)
    box(cell, CONT, 0.92, 2.22, 1.08, 2.38)
    box(cell, METAL1, 0.8, 2.1, 1.2 + plate, 2.5 + plate)


# Draw a diffusion diode that only Metal2 joins to the plate.
def diode_on_metal2(cell):
    box(cell, ACTIV, 30.0, 0.0, 31.0, 1.0)
    box(cell, CONT, 30.42, 0.42, 30.58, 0.58)
    box(cell, METAL1, 30.3, 0.3, 30.7, 0.7)
    box(cell, VIA1, 30.4, 0.4, 30.6, 0.6)
    box(cell, VIA1, 10.0, 10.0, 10.2, 10.2)
    box(cell, METAL2, 9.9, 0.3, 30.7, 10.3)


def write_layout(path, plate, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("aw_top")
    gate_with_plate(top, plate)
    if diode:
        diode_on_metal2(top)
    layout.write(path)


def run(command):
    say("running " + " ".join(os.path.basename(word) if word.endswith(".py") else word for word in command))
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"    {line}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the antenna check on small good and bad layouts.")
    parser.add_argument("--work", required=True, help="folder for the small layouts")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    failures = []

    # Metal1 areas of 0.16, 416 and 416 um2 on a gate of 0.13 um2, against the ratio of 200
    cases = [("a small plate", "small.gds", 0.0, False, 0),
             ("a plate of 20 um and no diode", "plate.gds", 20.0, False, 1),
             ("a plate of 20 um and a diode joined on Metal2", "late_diode.gds", 20.0, True, 1)]
    for case, name, plate, diode, expected in cases:
        path = os.path.join(work, name)
        write_layout(path, plate, diode)
        verdict = "pass" if expected == 0 else "fail"
        say(f"checking a gate with {case}, which must {verdict}")
        status = run([sys.executable, CHECK, path, "--work", os.path.join(work, name[:-4]), "--threads", "1"])
        if (status == 0) != (expected == 0):
            failures.append(f"the check gave status {status} on a gate with {case}")

    for failure in failures:
        print(f"MISS {failure}")
    print(f"ANTENNA SELFTEST {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
