#!/usr/bin/env python3
"""Sorts the buffers and inverters that the layout flow added, from the census
of scripts/buffer_census.tcl, into classes by their names and by the net that
feeds their tree, and names the largest trees of each class."""
import argparse
import re
import sys
from collections import Counter, defaultdict

NAMED = [
    (r"^hold", "hold repair"),
    (r"^sram_in_", "SRAM input pins"),
    (r"^(input|output)\d", "ports"),
    (r"^(clkbuf|clkload|sram_clock|cts)", "clock tree"),
    (r"^antbuf", "antenna repair"),
    (r"^spare_", "spare cells"),
    (r"^_\d+_$", "synthesis"),
]
WIDE = 200          # sinks of a distribution net
SPLIT = 16          # sinks of a fanout split
LONG_UM = 500       # sink spread of a long wire


def tree_class(root, sinks, spread, ports):
    if root in ("scan_en", "test_mode"):
        return "scan enable and test mode"
    if ports:
        return "output ports"
    if sinks >= WIDE:
        return "distribution nets"
    if sinks >= SPLIT:
        return "fanout splits"
    if spread >= LONG_UM:
        return "long-wire repeaters"
    return "timing repair"


def read_census(path):
    """Root nets, with their buffers, sinks, spread, driver and port count,
    and the buffers as (instance, master, root net)."""
    roots = {}
    buffers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "root" and len(words) == 7:
                roots[words[1]] = (int(words[2]), int(words[3]), float(words[4]), words[5], int(words[6]))
            elif words[0] == "tree" and len(words) == 7:
                buffers.append((words[1].replace("\\", ""), words[2], words[3]))
            elif words[0] not in ("stage", "cells"):
                raise ValueError(f"{path}:{number}: unreadable line")
    return roots, buffers


def clock_roots(roots):
    return {root for root, (_, _, _, source, _) in roots.items()
            if root in ("core_clk", "ring_clk") or "sdlclkp" in source or "dlclkp" in source}


def buffer_class(name, master, root, roots, clocks):
    """Class of one buffer or inverter: by its name first, then by the root
    net of its tree; roots and clocks as from read_census and clock_roots."""
    kind = next((label for pattern, label in NAMED if re.search(pattern, name)), None)
    if kind is None and ("__clkbuf" in master or "__clkinv" in master) and root in clocks:
        kind = "clock tree"
    if kind is None:
        if root in clocks:
            kind = "clock tree"
        elif root in roots:
            kind = tree_class(root, *roots[root][1:3], roots[root][4])
        else:
            kind = "timing repair"
    return kind


def stage_table(paths):
    """Buffers and inverters by name prefix at each stage."""
    columns = []
    for path in paths:
        counts = Counter()
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "stage":
                    name = words[1]
                    counts[words[2]] += int(words[3])
                elif words[0] == "cells":
                    name = words[1]
                    counts["(all cells)"] = int(words[2])
        if name is None:
            raise SystemExit(f"FAIL: no stage census in {path}")
        columns.append((name, counts))
    prefixes = sorted({key for _, counts in columns for key in counts}, key=lambda key: -columns[-1][1][key])
    print(f"{'name prefix':22s}" + "".join(f"{name[:11]:>12s}" for name, _ in columns))
    for key in prefixes[:16]:
        print(f"{key[:22]:22s}" + "".join(f"{counts[key]:12d}" for _, counts in columns))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", help="census of the final database, with its trees")
    parser.add_argument("--nets", type=int, default=6, help="trees named for each class")
    parser.add_argument("--stages", nargs="*", default=[], help="censuses of earlier stages, in flow order")
    args = parser.parse_args()

    if args.stages:
        stage_table(args.stages + [args.census])

    try:
        roots, buffers = read_census(args.census)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    if not buffers:
        print(f"FAIL: no buffer trees in {args.census}")
        return 1

    counts = Counter()
    trees = defaultdict(Counter)
    clocks = clock_roots(roots)
    for name, master, root in buffers:
        kind = buffer_class(name, master, root, roots, clocks)
        counts[kind] += 1
        trees[kind][root] += 1

    added = sum(count for kind, count in counts.items() if kind not in ("synthesis", "spare cells"))
    print(f"buffers and inverters: {len(buffers)}, added by the layout flow: {added}\n")
    print(f"{'class':30s} {'cells':>7s}")
    for kind, count in counts.most_common():
        print(f"{kind:30s} {count:7d}")
    print()
    for kind, count in counts.most_common():
        if kind in ("synthesis", "spare cells"):
            continue
        print(f"{kind}: largest trees (buffers, sinks, sink spread in um, driver)")
        for root, number in trees[kind].most_common(args.nets):
            _, sinks, spread, source, _ = roots.get(root, (0, 0, 0.0, "?", 0))
            print(f"  {number:5d} {sinks:6d} {spread:8.0f}  {root}  ({source})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
