#!/usr/bin/env python3
"""Derive bad layouts from a good placed DEF and show that the floorplan check fails on each."""

import argparse
import importlib.util
import math
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKER = ROOT / "scripts" / "check_floorplan.py"
spec = importlib.util.spec_from_file_location("check_floorplan", CHECKER)
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)

ROW_HEIGHT = 2.72
# A region at 86% is held too crowded, so the density bound must reject it.
CROWDED_SHARE = 0.86


# DEF EDITS
PLACEMENT = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.M)


def move(text, units, changes):
    """Rewrite the placement of components; changes maps a name as written to x, y (um) and orientation, None to keep."""
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    done = set()

    def place(match):
        change = changes.get(match.group(2))
        if change is None:
            return match.group(0)
        done.add(match.group(2))
        x, y, orient = change
        return (f"{match.group(1)}{match.group(3) if x is None else round(x * units)} "
                f"{match.group(4) if y is None else round(y * units)}{match.group(5)}{orient or match.group(6)}")

    section = PLACEMENT.sub(place, text[start:end])
    if done != set(changes):
        raise SystemExit(f"no placed component {sorted(set(changes) - done)[0]}")
    return text[:start] + section + text[end:]


def as_written(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def rename(text, old, new):
    return re.sub(r"(?<=[\s(])" + re.escape(old) + r"(?=\s)", new.replace("\\", "\\\\"), text)


def row_orients(text, units):
    return {round(int(y) / units, 3): orient
            for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+)", text, re.M)}


# BAD INPUTS
def matched(table, srams):
    """Table key to the one SRAM that its pattern matches."""
    pairs = {}
    for key, entry in table.items():
        found = [name for name in srams if entry["pattern"].search(srams[name]["written"])]
        if len(found) == 1:
            pairs[key] = found[0]
    return pairs


def moved(text, design, table, srams, units):
    key, name = next(iter(matched(table, srams).items()))
    site = design["site"]
    text = move(text, units, {srams[name]["written"]: (srams[name]["x"] - 10 * site, None, None)})
    return text, rf"^FAIL {key}: \S+ um (inside the core's east edge|west of)"


def flipped(text, design, table, srams, units):
    key, name = next(iter(matched(table, srams).items()))
    orient = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[srams[name]["orient"]]
    return move(text, units, {srams[name]["written"]: (None, None, orient)}), rf"^FAIL {key}: orientation"


def swapped(text, design, table, srams, units):
    """Two SRAMs of one master trade names, as if the HG and LG buffers had been exchanged."""
    pairs = matched(table, srams)
    keys = list(pairs)
    for i, first in enumerate(keys):
        for second in keys[i + 1:]:
            a, b = srams[pairs[first]], srams[pairs[second]]
            if a["master"] == b["master"] and a["y"] == b["y"] and a["x"] != b["x"]:
                text = rename(text, a["written"], "SWAP_PENDING")
                text = rename(text, b["written"], a["written"])
                text = rename(text, "SWAP_PENDING", b["written"])
                return text, rf"^FAIL ({first}|{second}): \S+ um (inside the core's east edge|west of)"
    return None


def crowded(text, design, srams, units, sizes, blocks, at):
    """Pack cells from far away into one density window until it holds CROWDED_SHARE of its area."""
    core = check.core_box(design)
    size, site = check.DENSITY_BIN, design["site"]
    x0 = core[0] + math.floor((at[0] - core[0]) / (size / 2)) * size / 2
    y0 = core[1] + math.floor((at[1] - core[1]) / (size / 2)) * size / 2
    box = (x0, y0, x0 + size, y0 + size)
    margin = 2 * check.HALO
    macros = [check.footprint(c, sizes) for c in srams.values()]
    if check.union_area([(a - margin, b - margin, c + margin, d + margin) for a, b, c, d in macros], box) > 0:
        raise SystemExit(f"the window at {box} touches a macro; choose another with --at")

    def inside(component):
        return x0 <= component["x"] < x0 + size and y0 <= component["y"] < y0 + size

    def movable(component):
        return (component["x"] is not None and component["status"] == "PLACED" and component["master"] in sizes
                and component["master"] not in blocks and not check.SKIPPED_CELLS.search(component["master"]))

    placed = [c for c in design["components"].values() if c["x"] is not None and c["master"] in sizes]
    staying = [c for c in placed if not (movable(c) and inside(c))]
    fixed = sorted(check.footprint(c, sizes) for c in staying if c["master"] not in blocks)
    packed = sum(check.union_area([check.footprint(c, sizes)], box) for c in staying
                 if c["master"] not in blocks and not check.SKIPPED_CELLS.search(c["master"]))
    centre = (x0 + size / 2, y0 + size / 2)
    pool = [c for c in placed if movable(c) and inside(c)]
    pool += sorted((c for c in placed if movable(c) and not inside(c)),
                   key=lambda c: -math.hypot(c["x"] - centre[0], c["y"] - centre[1]))
    narrowest = min(sizes[c["master"]][0] for c in pool)

    # rows wholly inside the window, each gap between cells that stay filled from the west
    orients = row_orients(text, units)
    goal = CROWDED_SHARE * size * size
    changes = {}
    row = math.ceil(round((y0 - core[1]) / ROW_HEIGHT, 6))
    while packed < goal and core[1] + (row + 1) * ROW_HEIGHT <= y0 + size + 1e-6:
        y = round(core[1] + row * ROW_HEIGHT, 3)
        edges = [x0] + [edge for left, bottom, right, top in fixed if bottom <= y < top and right > x0 and left < x0 + size
                        for edge in (left, right)] + [x0 + size]
        for left, right in zip(edges[::2], edges[1::2]):
            cursor = math.ceil(round(left / site, 6)) * site
            while packed < goal and right - cursor >= narrowest - 1e-6:
                index = next((k for k, c in enumerate(pool) if sizes[c["master"]][0] <= right - cursor + 1e-6), None)
                if index is None:
                    break
                component = pool.pop(index)
                width, height = sizes[component["master"]]
                changes[component["written"]] = (cursor, y, orients.get(y, "N"))
                packed += width * height
                cursor += width
        row += 1
    if packed < goal:
        raise SystemExit(f"the window at {box} holds only {packed / size ** 2:.0%}; choose another with --at")
    return move(text, units, changes), r"^FAIL local density"


def unmatched_table(table_path):
    """The table with its first key's pattern matching no instance."""
    lines = pathlib.Path(table_path).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            lines[index] = line.replace("{^", "{^no_such_instance_", 1)
            return "\n".join(lines) + "\n", fields[0]
    raise SystemExit(f"{table_path} has no lines")


# MACROS ONLY
def macros_only(args):
    """A DEF of the outline and the netlist's SRAMs placed by the table, for a product not yet laid out."""
    sizes, _, blocks = check.read_lefs(check.LEFS)
    table, problems = check.read_table(args.macros)
    if problems:
        raise SystemExit("; ".join(problems))
    netlist = pathlib.Path(args.netlist).read_text()
    instances = {name: master for master, name in re.findall(r"^\s*(\S+)\s+\\(\S+)\s*\(", netlist, re.M)
                 if master in blocks}
    die = args.die
    core = args.core
    site, units = 0.46, 1000
    placed = {}

    def fits(y):
        return check.TOP_EDGE_WINDOW[0] - 1e-6 <= check.edge_offset(y, die[1]) <= check.TOP_EDGE_WINDOW[1] + 1e-6

    def resolve(key):
        if key in placed:
            return placed[key]
        entry = table[key]
        found = [name for name in instances if entry["pattern"].search(as_written(name))]
        if len(found) != 1:
            raise SystemExit(f"{key} matches {len(found)} SRAMs of the netlist")
        name = found[0]
        width, height = sizes[instances[name]]
        rule = entry["x"]
        east = core[2] - float(rule[1]) if rule[0] == "east" else resolve(rule[1])[1] - float(rule[2])
        x = math.floor((east - width) / site + 1e-6) * site
        rule = entry["y"]
        steps = [i * 0.005 for i in range(1400)]
        if rule[0] == "top":
            y = next(core[3] - step - height for step in steps if fits(core[3] - step))
        elif rule[0] == "bottom":
            y = next(core[1] + step for step in steps if fits(core[1] + step + height))
        else:
            other = resolve(rule[1])
            other_height = sizes[instances[other[0]]][1]
            start = other[2] - float(rule[2]) - height if rule[0] == "below" else other[2] + other_height + float(rule[2])
            y = next(start + sign * step for step in steps for sign in (1, -1) if fits(start + sign * step + height))
        placed[key] = (name, x, y, check.ORIENTS[entry["orient"]])
        return placed[key]

    for key in table:
        resolve(key)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pasig_rxc ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*(round(value * units) for value in die))]
    sites = round((core[2] - core[0]) / site)
    for row in range(round((core[3] - core[1]) / ROW_HEIGHT)):
        lines.append(f"ROW ROW_{row} unithd {round(core[0] * units)} {round((core[1] + row * ROW_HEIGHT) * units)} "
                     f"{'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {round(site * units)} 0 ;")
    lines.append(f"COMPONENTS {len(placed)} ;")
    for name, x, y, orient in placed.values():
        lines.append(f"    - {as_written(name)} {instances[name]} + FIXED ( {round(x * units)} {round(y * units)} ) {orient} "
                     f"+ HALO 10000 10000 10000 10000 ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}: {len(placed)} SRAMs of {len(instances)} in the netlist")
    return 0


# SELF-TEST
def run_check(def_file, table, args):
    command = [sys.executable, str(CHECKER), str(def_file), "--macros", str(table), "--config", args.config]
    if args.netlist:
        command += ["--netlist", args.netlist]
    if args.no_scan:
        command.append("--no-scan")
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout


def selftest(args):
    """Each case fails the check on its own line, and that line does not fail on the good DEF."""
    sizes, _, blocks = check.read_lefs(check.LEFS)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    good_text = pathlib.Path(args.def_file).read_text()
    design = check.read_def(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", good_text).group(1))
    table, problems = check.read_table(args.macros)
    if problems:
        raise SystemExit("; ".join(problems))
    srams = {name: c for name, c in design["components"].items() if c["master"] in blocks}

    # cases: name, DEF, table, the line expected to fail
    cases = []
    for kind, derive in (("moved", moved), ("flipped", flipped), ("swapped", swapped)):
        derived = derive(good_text, design, table, srams, units)
        if derived:
            cases.append((kind, derived[0], args.macros, derived[1]))
    if any(c["master"] not in blocks and c["status"] == "PLACED" for c in design["components"].values()):
        derived = crowded(good_text, design, srams, units, sizes, blocks, args.at)
        cases.append(("crowded", derived[0], args.macros, derived[1]))
    table_text, key = unmatched_table(args.macros)
    table_file = out / "unmatched_table.txt"
    table_file.write_text(table_text)
    cases.append(("unmatched", None, table_file, rf"^FAIL {key}: SRAMs that match, 0"))
    for extra in args.extra or []:
        cases.append((pathlib.Path(extra).stem, pathlib.Path(extra), args.macros, r"^FAIL "))

    _, good_report = run_check(args.def_file, args.macros, args)
    print(f"good DEF {args.def_file}: {good_report.splitlines()[-1] if good_report else 'no report'}")
    passes = failures = 0
    for kind, source, table_path, expected in cases:
        if isinstance(source, str):
            def_file = out / f"{kind}.def"
            def_file.write_text(source)
        else:
            def_file = source or pathlib.Path(args.def_file)
        code, report = run_check(def_file, table_path, args)
        hits = [line for line in report.splitlines() if re.search(expected, line)]
        already = expected != r"^FAIL " and any(re.search(expected, line) for line in good_report.splitlines())
        ok = code != 0 and bool(hits) and not already
        if ok and isinstance(source, str):
            def_file.unlink()
        print(f"{'PASS' if ok else 'FAIL'} {kind}: check exits {code}, "
              + (hits[0] if hits else f"no line like {expected}") + (", fails on the good DEF too" if already else ""))
        passes, failures = passes + ok, failures + (not ok)
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest", help="derive the bad inputs and check that each fails")
    test.add_argument("def_file", help="a good placed DEF")
    test.add_argument("--macros", required=True)
    test.add_argument("--config", required=True)
    test.add_argument("--netlist")
    test.add_argument("--no-scan", action="store_true")
    test.add_argument("--at", type=float, nargs=2, default=(490.0, 1010.0), metavar=("X", "Y"),
                      help="a point in the window to crowd, away from the macros")
    test.add_argument("--extra", nargs="*", help="committed bad DEFs that must fail too")
    test.add_argument("--out", required=True)
    only = commands.add_parser("macros-only", help="place a netlist's SRAMs by the table in an empty outline")
    only.add_argument("netlist")
    only.add_argument("--macros", required=True)
    only.add_argument("--die", type=float, nargs=4, required=True)
    only.add_argument("--core", type=float, nargs=4, required=True)
    only.add_argument("--out", required=True)
    args = parser.parse_args()
    return selftest(args) if args.command == "selftest" else macros_only(args)


if __name__ == "__main__":
    sys.exit(main())
