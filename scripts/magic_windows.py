#!/usr/bin/env python3
"""Runs Magic's full DRC rules on flat windows clipped from the layout's GDS."""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MAGICRC = pathlib.Path(PDK_ROOT) / "sky130A" / "libs.tech" / "magic" / "sky130A.magicrc"

MAGIC_SCRIPT = """crashbackups stop
drc off
gds read {gds}
load {cell}
select top cell
expand
drc euclidean on
drc style drc(full)
box grow center 2um
drc check
drc catchup
units microns print
foreach {{why boxes}} [drc listall why] {{
  foreach box $boxes {{ puts "MARK [lmap value $box {{ string trimright $value um }}] $why" }}
}}
puts "WINDOW DONE"
quit -noprompt
"""


def clip(layout, top, name, box_um, out, bad=False):
    """A flat copy of one window of the layout, in a GDS of its own."""
    x0, y0, x1, y1 = box_um
    box = db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))
    index = layout.clip(top.cell_index(), box)
    window = layout.cell(index)
    window.name = name
    window.flatten(True)
    if bad:
        # two met1 bars 0.05 um apart at the window's centre, for the selftest
        met1 = layout.layer(68, 20)
        x = (box.left + box.right) // 2
        y = (box.bottom + box.top) // 2
        window.shapes(met1).insert(db.Box(x, y, x + 140, y + 1000))
        window.shapes(met1).insert(db.Box(x + 190, y, x + 330, y + 1000))
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    layout.write(str(out), options)


def inside(mark, box):
    fields = mark.split()
    try:
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
    except ValueError:
        raise SystemExit(f"FAIL: unparsed marker '{mark}'")
    return x0 >= box[0] and y0 >= box[1] and x1 <= box[2] and y1 <= box[3]


def run_magic(gds, cell, work):
    script = work / f"{cell}.tcl"
    script.write_text(MAGIC_SCRIPT.format(gds=gds, cell=cell))
    log = work / f"{cell}.log"
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.call(["magic", "-dnull", "-noconsole", "-rcfile", str(MAGICRC), str(script)],
                               stdout=stream, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
    text = log.read_text(errors="replace")
    if code != 0 or "WINDOW DONE" not in text:
        raise SystemExit(f"FAIL: Magic did not finish on window {cell} (exit {code}); see {log}")
    marks = [line[5:] for line in text.splitlines() if line.startswith("MARK ")]
    return marks, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout's GDS, streamed with the kit's cells")
    parser.add_argument("--top", default="pasig_rxc")
    parser.add_argument("--window", action="append", required=True,
                        help="NAME:x0,y0,x1,y1 in um; repeat for each window")
    parser.add_argument("--margin", type=float, default=5.0, help="um clipped round each window")
    parser.add_argument("--bad", action="store_true", help="add a met1 spacing fault to every window")
    parser.add_argument("--macro-prefix", default="sky130_sram", help="cells taken as black boxes")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"FAIL: {args.gds} has no cell {args.top}")

    macros = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(args.macro_prefix):
            outline = instance.bbox()
            macros.append((outline.left * layout.dbu, outline.bottom * layout.dbu,
                           outline.right * layout.dbu, outline.top * layout.dbu))
    if not macros:
        raise SystemExit(f"FAIL: no cell named {args.macro_prefix}* placed in {args.top}")

    failed = 0
    for entry in args.window:
        match = re.fullmatch(r"(\w+):([\d.]+),([\d.]+),([\d.]+),([\d.]+)", entry)
        if not match:
            raise SystemExit(f"FAIL: unparsed window '{entry}'")
        name = match.group(1)
        box = tuple(float(value) for value in match.groups()[1:])
        # The clip cuts shapes at its edges, which Magic marks, so the window
        # is clipped with a margin round it and only markers inside it count.
        gds = args.work / f"{name}.gds"
        grown = (box[0] - args.margin, box[1] - args.margin, box[2] + args.margin, box[3] + args.margin)
        clip(layout, top, name, grown, gds, bad=args.bad)
        marks, seconds = run_magic(gds, name, args.work)
        marks = [mark for mark in marks if inside(mark, box)]
        # The kit's SRAMs are black boxes, as in sign-off: markers wholly
        # inside a macro are counted apart, those across its edge count.
        macro_marks = [mark for mark in marks if any(inside(mark, outline) for outline in macros)]
        marks = [mark for mark in marks if mark not in macro_marks]
        if macro_marks:
            print(f"note: window {name}: {len(macro_marks)} markers inside the kit's SRAMs, not counted")
        if marks:
            failed += 1
            print(f"FAIL window {name} {box}: {len(marks)} markers in {seconds:.0f} s")
            for mark in marks[:10]:
                print(f"    {mark}")
        else:
            print(f"PASS window {name} {box}: no marker in {seconds:.0f} s")
    if failed:
        print(f"FAIL: Magic's rules mark {failed} of {len(args.window)} windows")
        sys.exit(1)
    print(f"PASS: Magic's rules mark none of {len(args.window)} windows")


if __name__ == "__main__":
    main()
