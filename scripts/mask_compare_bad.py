#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# Cells without logic, skipped when no master is named.
PHYSICAL_ONLY = ("fill", "tapvpwrvgnd", "decap", "diode", "conb")


def pick_instance(top, master):
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.is_regular_array():
            continue
        if master:
            if name == master:
                return instance
        elif name.startswith("sky130_fd_sc_hd__") and not any(word in name for word in PHYSICAL_ONLY):
            return instance
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a GDS with one standard cell of the top cell moved along x.")
    parser.add_argument("source", help="GDS to copy, left untouched")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--top", default="pasig_rxc", help="top cell (default pasig_rxc)")
    parser.add_argument("--master", help="move the first instance of this cell instead of a logic cell")
    parser.add_argument("--shift", type=float, default=0.46, help="move in um (default one site, 0.46)")
    arguments = parser.parse_args()

    if os.path.exists(arguments.target) and os.path.samefile(arguments.source, arguments.target):
        sys.exit("the target must differ from the source")
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.source}: no cell {arguments.top}")
    instance = pick_instance(top, arguments.master)
    if instance is None:
        sys.exit(f"{arguments.source}: no standard cell to move in {arguments.top}")

    before = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.shift, 0.0))
    after = instance.dcplx_trans
    layout.write(arguments.target)
    print(f"{arguments.target}: moved {instance.cell.name} from {before} to {after}")


if __name__ == "__main__":
    main()
