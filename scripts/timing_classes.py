#!/usr/bin/env python3
"""Sorts the endpoint table of scripts/timing_endpoints.tcl by unit and by
path class, and gives the histogram of endpoint slack."""
import argparse
import csv
import re
import sys
from collections import defaultdict

CHECK_PINS = {"RESET_B": "recovery", "SET_B": "recovery", "GATE": "clock-gate enable"}


def unit(name):
    """Unit of an instance path, channels merged."""
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return "top level and ports"
    if re.fullmatch(r"u_channel\d", parts[0]):
        return "channel " + (parts[1] if len(parts) > 2 else "glue")
    return parts[0]


def start_kind(name):
    if "/" not in name:
        return "input port"
    if "u_macro/" in name:
        return "SRAM output"
    return "register"


def end_kind(name):
    if "/" not in name:
        return "output port"
    if "u_macro/" in name:
        return "SRAM input"
    pin = name.rsplit("/", 1)[1]
    return CHECK_PINS.get(pin, "register")


def path_class(start, end, launch, capture):
    if launch != capture and "none" not in (launch, capture):
        return "clock crossing"
    finish = end_kind(end)
    if finish in ("recovery", "clock-gate enable"):
        return finish
    return f"{start_kind(start)} to {finish}"


def table(title, rows, key_name):
    print(f"{title}\n")
    print(f"{key_name:38s} {'WNS':>8s} {'TNS':>10s} {'failing':>8s}")
    for key, slacks in sorted(rows.items(), key=lambda item: min(item[1])):
        failing = [s for s in slacks if s < 0]
        print(f"{key:38s} {min(slacks):8.3f} {sum(failing):10.1f} {len(failing):8d}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="table of scripts/timing_endpoints.tcl")
    parser.add_argument("--bin", type=float, default=0.2, help="histogram bin in ns")
    parser.add_argument("--apart", action="append", default=[],
                        help="a path class that the class table keeps and the rest leaves out")
    args = parser.parse_args()

    by_unit = defaultdict(list)
    by_class = defaultdict(list)
    slacks = []
    with open(args.endpoints) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack = float(row["slack"])
            except (TypeError, ValueError):
                print(f"FAIL: unreadable line {row}")
                return 1
            kind = path_class(row["start"], row["end"], row["launch"], row["capture"])
            by_class[kind].append(slack)
            if kind in args.apart:
                continue
            by_unit[unit(row["end"])].append(slack)
            slacks.append(slack)
    if not slacks:
        print(f"FAIL: no endpoint in {args.endpoints}")
        return 1

    failing = [s for s in slacks if s < 0]
    if args.apart:
        print(f"apart from the unit table and the histogram: {', '.join(args.apart)}")
    print(f"endpoints {len(slacks)}, WNS {min(slacks):.3f} ns, TNS {sum(failing):.1f} ns, failing {len(failing)}\n")
    table("By unit of the endpoint", by_unit, "unit")
    table("By path class", by_class, "class")

    print("Histogram of endpoint slack\n")
    print(f"{'from (ns)':>10s} {'endpoints':>10s}")
    low = int(min(slacks) // args.bin)
    high = int(max(slacks) // args.bin)
    counts = defaultdict(int)
    for slack in slacks:
        counts[int(slack // args.bin)] += 1
    for step in range(low, high + 1):
        print(f"{step * args.bin:10.1f} {counts[step]:10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
