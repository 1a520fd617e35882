#!/usr/bin/env python3

import argparse
import math
import re

UTILIZATION = 0.56
ASPECT = 1.6          # width over height
MARGIN = 10.0         # core to die edge, um


def areas(report):
    """Cell count and area of logic and of macros from a cell usage report (count, area, cell a line)."""
    cells = logic = macros = 0.0
    for line in open(report):
        match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
        if not match:
            continue
        count, area, name = int(match[1]), float(match[2]), match[3]
        if not name.startswith("sky130_"):
            continue
        cells += count
        if name.startswith("sky130_sram_"):
            macros += area
        else:
            logic += area
    return int(cells), logic, macros


def main():
    parser = argparse.ArgumentParser(description="Cell figures and the outline that they give.")
    parser.add_argument("report")
    args = parser.parse_args()

    cells, logic, macros = areas(args.report)
    core = (logic + macros) / UTILIZATION
    height = math.sqrt(core / ASPECT)
    width = ASPECT * height
    print(f"cells          {cells}")
    print(f"cell_area_um2  {logic:.0f}")
    print(f"macro_area_um2 {macros:.0f}")
    print(f"core_um        {width:.1f} x {height:.1f} at {UTILIZATION:.0%}")
    print(f"CORE_AREA      {MARGIN:g} {MARGIN:g} {MARGIN + width:.1f} {MARGIN + height:.1f}")
    print(f"DIE_AREA       0 0 {2 * MARGIN + width:.1f} {2 * MARGIN + height:.1f}")
    print(f"die_area_um2   {(2 * MARGIN + width) * (2 * MARGIN + height):.0f}")


if __name__ == "__main__":
    main()
