#!/usr/bin/env python3
"""Counts the gcell edges and tracks of overflow in a congestion report of the
global router, as they go into detailed routing."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: grt_overflow.py CONGESTION_REPORT")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    blocks = text.count("violation type:")
    tracks = [int(value) for value in re.findall(r"congestion:(-?\d+)", text)]
    if len(tracks) != blocks:
        print(f"FAIL: {blocks} violations but {len(tracks)} overflow figures in {sys.argv[1]}")
        return 1
    over = [value for value in tracks if value > 0]
    print(f"overflow: {sum(over)} tracks on {len(over)} gcell edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
