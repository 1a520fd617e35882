#!/usr/bin/env python3
"""Draws the global router's guides as a map of routing demand per gcell, with its overflow marked."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GCELL = 6.9  # um
# Track pitch (um) and the global router's capacity cut on the signal layers
LAYERS = {"met1": (0.34, 0.45), "met2": (0.46, 0.35), "met3": (0.68, 0.15), "met4": (0.92, 0.1)}


def read_die(path):
    """Database units per micron, and the die's width and height in microns, from a DEF's header."""
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = map(int, match.groups())
                return units, (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"{path}: no UNITS or DIEAREA")


def read_guides(path, units):
    boxes = []
    with open(path) as stream:
        for line in stream:
            parts = line.split()
            if len(parts) == 5 and parts[4] in LAYERS:
                x0, y0, x1, y1 = (int(value) / units for value in parts[:4])
                boxes.append((x0, y0, x1, y1, parts[4]))
    if not boxes:
        sys.exit(f"{path}: no guides on {', '.join(LAYERS)}")
    return boxes


def demand_map(boxes, width, height):
    columns, rows = int(width / GCELL) + 1, int(height / GCELL) + 1
    demand = np.zeros((rows, columns))
    for x0, y0, x1, y1, _ in boxes:
        c0, c1 = int(x0 / GCELL), min(int((x1 - 1e-3) / GCELL), columns - 1)
        r0, r1 = int(y0 / GCELL), min(int((y1 - 1e-3) / GCELL), rows - 1)
        demand[r0:r1 + 1, c0:c1 + 1] += 1
    capacity = sum(GCELL / pitch * (1 - cut) for pitch, cut in LAYERS.values())
    return demand / capacity


def read_overflow(path, shape):
    """Gcells of the global router's congestion report, which lists only those over capacity."""
    marked = np.zeros(shape, dtype=bool)
    text = Path(path).read_text()
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        column, row = int(float(x0) / GCELL + 0.5), int(float(y0) / GCELL + 0.5)
        if row < shape[0] and column < shape[1]:
            marked[row, column] = True
    return marked


def colour(ratio):
    """Dark blue at no demand, through green and yellow, to orange at the design's 99th percentile."""
    stops = np.array([[0.0, 20, 20, 90], [0.35, 30, 150, 60], [0.7, 230, 210, 40], [1.0, 240, 140, 30]])
    ratio = np.clip(ratio, 0, stops[-1, 0])
    rgb = np.stack([np.interp(ratio, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route guides of the global router")
    parser.add_argument("png")
    parser.add_argument("--overflow", help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for its die and units")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    units, width, height = read_die(args.def_file)
    ratio = demand_map(read_guides(args.guides, units), width, height)
    scale = np.percentile(ratio, 99)
    image = colour(ratio / scale)
    overflow = np.zeros(ratio.shape, dtype=bool)
    if args.overflow:
        overflow = read_overflow(args.overflow, ratio.shape)
        image[overflow] = (255, 0, 255)
    image = image[::-1]
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, image)
    print(f"{args.png}: guide demand scaled to its 99th percentile, {overflow.sum()} gcells over capacity in magenta")


if __name__ == "__main__":
    main()
