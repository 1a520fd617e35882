#!/usr/bin/env python3
"""Map of the spare clusters of a routed DEF, with those that a change used."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
FREE = (40, 90, 200)
USED = (210, 30, 30)
MACRO = (150, 150, 150)
CORE = (235, 235, 235)


def read_def(path):
    units = die = None
    macros = []
    clusters = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, _ = match.groups()
            if master.startswith("sky130_sram_"):
                macros.append((master, int(x), int(y)))
            spare = re.match(r"spare_(\d+)_0$", name)
            if spare:
                clusters[int(spare.group(1))] = (int(x), int(y))
    if units is None or die is None or not clusters:
        sys.exit(f"FAIL: {path} has no units, die area or spare clusters")
    return units, die, macros, clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--change-report", type=Path, help="the revision stage's report, naming the clusters used")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    units, die, macros, clusters = read_def(args.def_file)
    used = set()
    if args.change_report:
        used = {int(n) for n in re.findall(r"^patch \S+ on cluster (\d+)", args.change_report.read_text(), re.M)}
        if not used or not used <= set(clusters):
            sys.exit(f"FAIL: {args.change_report} names no cluster of the layout")

    # macro sizes, from the kit's two SRAMs, in microns
    sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (480.78, 397.5)}
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)
    image[:, :] = CORE

    def box(x0, y0, x1, y1, colour):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = height - int((y1 - die[1]) * scale)
        bottom = max(top + 1, height - int((y0 - die[1]) * scale))
        image[max(top, 0):min(bottom, height), max(left, 0):min(right, args.width)] = colour

    for master, x, y in macros:
        width, tall = sizes.get(master, (0, 0))
        box(x, y, x + width * units, y + tall * units, MACRO)
    half = 4 / scale
    for number, (x, y) in sorted(clusters.items()):
        box(x - half, y - half, x + half, y + half, USED if number in used else FREE)
    write_png(args.png, image)
    print(f"{args.png}: {len(clusters)} clusters, {len(used)} used ({', '.join(map(str, sorted(used)))})")


if __name__ == "__main__":
    main()
