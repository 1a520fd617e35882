#!/usr/bin/env python3
"""Copies the top cell's pin shapes (datatype 16) to drawing (datatype 20) in a sky130 GDS."""

import argparse
import sys

import klayout.db as db

# li1 and met1 to met5
PIN_LAYERS = [67, 68, 69, 70, 71, 72]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        shapes = top.shapes(pin)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)
    if copied == 0:
        sys.exit(f"{args.source}: no pin shapes in {top.name}")
    layout.write(args.target)
    print(f"{args.target}: {copied} pin shapes of {top.name} copied to datatype 20")


if __name__ == "__main__":
    main()
