"""Before-and-after table of the paths that a metal-only change touches."""
import argparse
import sys
from pathlib import Path


def read(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL: {path}:{number} cannot be read: {line}")
        corner, check, point, slack, start = fields
        rows[(point, corner, check)] = (float(slack), start)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, nargs="+", required=True)
    parser.add_argument("--after", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    before = {}
    after = {}
    for path in args.before:
        before.update(read(path))
    for path in args.after:
        after.update(read(path))
    if not after or set(after) != set(before):
        sys.exit("FAIL: the two layouts were not timed at the same points")

    lines = [f"{'point':58} {'corner':6} {'check':6} {'before':>8} {'after':>8} {'change':>8}  worst start after"]
    failures = 0
    for key in sorted(after):
        point, corner, check = key
        slack, start = after[key]
        old = before[key][0]
        lines.append(f"{point:58} {corner:6} {check:6} {old:8.3f} {slack:8.3f} {slack - old:+8.3f}  {start}")
        if slack < 0:
            failures += 1
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"FAIL: {failures} touched paths have negative slack")
    print(f"PASS: {len(after)} touched paths, none with negative slack")


if __name__ == "__main__":
    main()
