#!/usr/bin/env python3
"""Placed top picture"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import picture  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # draw the lanes, memories and the top's cells by module
    layout = picture.read_layout(arguments.def_path, arguments.lef)
    picture.draw_placement(layout, arguments.placement, arguments.width)


if __name__ == "__main__":
    main()
