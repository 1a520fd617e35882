#!/usr/bin/env python3
"""Draw a placed or routed DEF to a PNG with OpenROAD's viewer."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = pathlib.Path(FLOW_HOME) / "platforms" / "sky130hd"
SRAM_LEF = pathlib.Path(PDK_ROOT) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
DEFAULT_LEFS = [
    PLATFORM / "lef" / "sky130_fd_sc_hd.tlef",
    PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef",
    SRAM_LEF / "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    SRAM_LEF / "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

# Rows, tracks, taps and fill hide the cells at this scale.
HIDDEN = [
    "Rows",
    "Nets/Power",
    "Nets/Ground",
    "Shape Types/Pins",
    "Tracks/Pref",
    "Tracks/Non Pref",
    "Instances/Physical/*",
    "Misc/Instances/Names",
    "Misc/Instances/Pins",
]


def die_width(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                x0, _, x1, _ = map(int, match.groups())
                return x1 - x0
    raise SystemExit(f"{def_path}: no DIEAREA")


def def_units(def_path):
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS"):
                return int(line.split()[3])
    return 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    args = parser.parse_args()

    microns = die_width(args.def_file) / def_units(args.def_file)
    resolution = microns / args.width
    lines = [f"read_lef {lef}" for lef in DEFAULT_LEFS + args.lef]
    lines.append(f"read_def {args.def_file}")
    lines += [f'gui::set_display_controls "{name}" visible false' for name in HIDDEN]
    lines.append(f"save_image -resolution {resolution:.4f} {args.png}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            env=environment, capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(args.png):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"no picture written to {args.png}")
    print(f"{args.png}: {os.path.getsize(args.png) // 1024} kB at {resolution:.2f} um a pixel")


if __name__ == "__main__":
    main()
