#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def run(command, signoff, layout, out):
    out.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command + ["--signoff", str(signoff), "--def", str(layout), "--out", str(out)],
                            capture_output=True, text=True)
    (out / "check.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def signed_copy(signoff, layout, folder):
    """A sign-off folder that names the bad DEF as the one it read, with the
    good folder's IR files."""
    folder.mkdir(parents=True, exist_ok=True)
    report = json.load(open(signoff / "report.json"))
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    report["inputs"] = {name: (digest if name.endswith(".def") else value) for name, value in report["inputs"].items()}
    json.dump(report, open(folder / "report.json", "w"))
    link = folder / "ir"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to((signoff / "ir").resolve())
    return folder


def raised_copy(signoff, folder, rail, instance, factor):
    """A sign-off folder whose IR script of one rail gives a macro its power
    times a factor, with the good folder's other files."""
    ir = folder / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").symlink_to((signoff / "report.json").resolve())
    for item in (signoff / "ir").iterdir():
        if item.name != f"{rail}.tcl":
            (ir / item.name).symlink_to(item.resolve())
    # Sign-off writes the instance name as a Tcl word, with its brackets
    # escaped.
    name = "".join(re.escape(char) if char.isalnum() or char in "._" else r"\\?" + re.escape(char) for char in instance)
    pattern = re.compile(rf'"{name}" "([^"]+)"')
    lines = (signoff / "ir" / f"{rail}.tcl").read_text().splitlines(keepends=True)
    at = next(index for index, line in enumerate(lines) if line.startswith("set ::so::watts "))
    found = pattern.findall(lines[at])
    if len(found) != 1:
        raise SystemExit(f"FAIL: {len(found)} power entries of {instance} in {rail}.tcl")
    watts = float(found[0])
    lines[at] = pattern.sub(lambda match: match.group(0).replace(f'"{match.group(1)}"', f'"{watts * factor!r}"'), lines[at])
    (ir / f"{rail}.tcl").write_text("".join(lines))
    return folder, f"{instance} on {rail} from {watts * 1e3:.3f} mW to {watts * factor * 1e3:.3f} mW ({factor} times)"


def wire_through(text, start, end, pattern, point, slack):
    """The first two-point wire of a DEF statement that passes through a
    point; the pattern's last four groups are the coordinates."""
    for match in pattern.finditer(text, start, end):
        x0, y0, x1, y1 = match.groups()[-4:]
        x0, y0 = int(x0), int(y0)
        x1, y1 = x0 if x1 == "*" else int(x1), y0 if y1 == "*" else int(y1)
        if min(x0, x1) - slack <= point[0] <= max(x0, x1) + slack and min(y0, y1) - slack <= point[1] <= max(y0, y1) + slack:
            return match
    return None


# BAD INPUTS
def narrow_strap(text, units, row):
    """The supply wire of the rail and layer under the worst segment, at a
    width that puts that segment at twice its limit."""
    point = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units))
    width = float(row["size"].split()[0]) * units
    narrow = max(1, int(width * float(row["current_ma"]) / float(row["limit_ma"]) / 2))
    start = text.index(f"\n    - {row['rail']} ", text.index("\nSPECIALNETS "))
    end = text.index(";\n", start)
    pattern = re.compile(rf"(NEW|ROUTED) {row['layer']} (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    match = wire_through(text, start, end, pattern, point, width // 2)
    if match is None:
        raise SystemExit(f"no {row['rail']} wire on {row['layer']} through ({row['x_um']}, {row['y_um']})")
    old = f"{match.group(1)} {row['layer']} {match.group(2)} "
    return (text[:match.start()] + f"{match.group(1)} {row['layer']} {narrow} " + text[match.start() + len(old):],
            f"{row['rail']} {row['layer']} wire through ({row['x_um']}, {row['y_um']}) from {match.group(2)} to {narrow}")


def narrow_stub(text, units, row):
    """The clock wire under the worst clock segment, given a taper rule at a
    width that puts it at twice its limit."""
    point = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units))
    narrow = max(1, int(float(row["width_um"]) * units * float(row["current_ma"]) / float(row["limit_ma"]) / 2))
    nets = text.index("\nNETS ")
    name = row["net"].replace("[", "\\[").replace("]", "\\]")
    start = text.index(f"\n    - {name} ", nets)
    end = text.index(";\n", start)
    pattern = re.compile(rf"(NEW|ROUTED) {row['layer']} (?:TAPER )?\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    match = wire_through(text, start, end, pattern, point, 1)
    if match is None:
        raise SystemExit(f"no wire of {row['net']} on {row['layer']} through ({row['x_um']}, {row['y_um']})")
    wire = match.group(0).replace(" TAPER (", " (", 1).replace(f" {row['layer']} (", f" {row['layer']} TAPERRULE SELFTEST_NARROW (", 1)
    text = text[:match.start()] + wire + text[match.end():]
    count = re.search(r"\nNONDEFAULTRULES (\d+) ;\n", text)
    rule = f"    - SELFTEST_NARROW\n      + LAYER {row['layer']} WIDTH {narrow} SPACING 1000\n    ;\n"
    if count:
        at = text.index("END NONDEFAULTRULES", count.end())
        text = (text[:count.start()] + f"\nNONDEFAULTRULES {int(count.group(1)) + 1} ;\n"
                + text[count.end():at] + rule + text[at:])
    else:
        at = text.index("\nCOMPONENTS ")
        text = text[:at] + f"\nNONDEFAULTRULES 1 ;\n{rule}END NONDEFAULTRULES" + text[at:]
    return text, f"{row['net']} {row['layer']} stub through ({row['x_um']}, {row['y_um']}) to {narrow} units"


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the current-density check, each of which must fail")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the check's command line after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    signoff, out = Path(args.signoff), Path(args.out)
    shutil.rmtree(out, ignore_errors=True)

    # GOOD INPUT
    status, good_text = run(command, signoff, Path(args.def_path), out / "good")
    if not all((out / "good" / name).exists() for name in ("supply_worst.tsv", "signal_worst.tsv", "macro_vias.tsv")):
        print(good_text)
        raise SystemExit("FAIL: the check did not get through the good input")
    good_over = read_rows(out / "good" / "supply_over.tsv")
    good_clock = "PASS: clock RMS current density" in good_text
    layout = Path(args.def_path).read_text()
    units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", layout).group(1))

    failures = 0
    cases = []
    # The strap of highest use on a layer with no wire over its limit; the
    # one-micron bound leaves out the cell rails.
    straps = [row for row in read_rows(out / "good" / "supply_worst.tsv")
              if row["kind"] == "wire" and float(row["size"].split()[0]) >= 1.0
              and not any(o["rail"] == row["rail"] and o["layer"] == row["layer"] and o["kind"] == "wire"
                          for o in good_over)]
    strap = max(straps, key=lambda row: float(row["current_ma"]) / float(row["limit_ma"]), default=None)
    if strap is None:
        raise SystemExit("FAIL: every supply wire layer is over its limit on the good input already")
    cases.append(("strap", *narrow_strap(layout, units, strap),
                  lambda folder, text: any(row["rail"] == strap["rail"] and row["layer"] == strap["layer"]
                                           and row["kind"] == "wire"
                                           for row in read_rows(folder / "supply_over.tsv"))))
    if not good_clock:
        raise SystemExit("FAIL: the clock half fails on the good input already")
    stub = next(row for row in read_rows(out / "good" / "signal_worst.tsv") if row["nets"] == "clock")
    cases.append(("clock", *narrow_stub(layout, units, stub),
                  lambda folder, text: "FAIL: clock RMS current density" in text))

    # BAD INPUTS
    for name, text, change, failed in cases:
        folder = out / name
        folder.mkdir(parents=True)
        bad = folder / "layout.def"
        bad.write_text(text)
        status, printed = run(command, signed_copy(signoff, bad, folder / "signoff"), bad, folder)
        bad.unlink()
        if status == 0 or not failed(folder, printed):
            print(f"{name}: passed a bad input ({change})")
            failures += 1
        else:
            print(f"{name}: failed as it must ({change})")
            print("  " + "\n  ".join(line for line in printed.splitlines() if line.startswith("FAIL")))

    # A macro's power raised in sign-off's IR script, so that the stand-in
    # of its vias is at twice their limit; sign-off's currents stay as solved.
    if "PASS: macro supply via4s, stand-in current" not in good_text:
        raise SystemExit("FAIL: the stand-in of the macro vias fails on the good input already")
    feed = max(read_rows(out / "good" / "macro_vias.tsv"), key=lambda row: float(row["standin_ma"]) / float(row["limit_ma"]))
    factor = math.ceil(2 * float(feed["limit_ma"]) / float(feed["standin_ma"]))
    folder = out / "standin"
    raised, change = raised_copy(signoff, folder / "signoff", feed["rail"], feed["instance"], factor)
    status, printed = run(command, raised, Path(args.def_path), folder)
    over = [row for row in read_rows(folder / "macro_vias.tsv")
            if row["instance"] == feed["instance"] and float(row["standin_ma"]) > float(row["limit_ma"])] \
        if (folder / "macro_vias.tsv").exists() else []
    if status == 0 or "FAIL: macro supply via4s, stand-in current" not in printed or not over:
        print(f"standin: passed a bad input ({change})")
        failures += 1
    else:
        print(f"standin: failed as it must ({change})")
        print("  " + "\n  ".join(line for line in printed.splitlines() if line.startswith("FAIL")))

    # No IR script beside sign-off's currents
    folder = out / "noscript"
    raised, change = raised_copy(signoff, folder / "signoff", feed["rail"], feed["instance"], 1)
    (raised / "ir" / f"{feed['rail']}.tcl").unlink()
    status, printed = run(command, raised, Path(args.def_path), folder)
    if status == 0 or "could not run: no IR script" not in printed:
        print(f"noscript: passed a sign-off folder without {feed['rail']}.tcl")
        failures += 1
    else:
        print(f"noscript: failed as it must (no {feed['rail']}.tcl)")

    # A DEF that sign-off did not read
    folder = out / "unsigned"
    bad = folder / "layout.def"
    folder.mkdir(parents=True)
    bad.write_text(layout.replace("\nEND DESIGN", "\n# edited\nEND DESIGN", 1))
    status, printed = run(command, signoff, bad, folder)
    bad.unlink()
    if status == 0 or "is not the DEF that sign-off read" not in printed:
        print("unsigned: passed a DEF that sign-off did not read")
        failures += 1
    else:
        print("unsigned: failed as it must")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
