#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

PHYSICAL_CLASSES = ('SPACER', 'WELLTAP', 'ANTENNACELL', 'ENDCAP')
CLASS_ORDER = ('logic', 'spare', 'macro', 'physical')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def read_masters(paths):
    """{cell: (area in um2, LEF class words, has a signal pin)}."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail('%s is missing' % path)
        cell = None
        for line in open(path):
            fields = line.replace(';', ' ').split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                cell = fields[1]
                masters[cell] = [0.0, (), False]
            elif cell and fields[0] == 'CLASS':
                masters[cell][1] = tuple(fields[1:])
            elif cell and fields[0] == 'SIZE':
                masters[cell][0] = float(fields[1]) * float(fields[3])
            elif cell and fields[0] == 'USE' and fields[1] in ('SIGNAL', 'CLOCK'):
                masters[cell][2] = True
            elif cell and fields == ['END', cell]:
                cell = None
    return masters


def classify(name, master):
    area, lef_class, has_signal = master
    if name.lstrip('\\').startswith('spare_'):
        return 'spare'
    if lef_class[:1] == ('BLOCK',):
        return 'macro'
    if any(word in PHYSICAL_CLASSES for word in lef_class) or not has_signal:
        return 'physical'
    return 'logic'


def read_dont_use(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail('%s:%d: a pattern without its reason' % (path, number))
        entries.append((fields[0], fields[1].strip()))
    if not entries:
        fail('%s lists no cell' % path)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='the netlist with supply pins, so that every physical cell is in it')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--dont-use', required=True)
    parser.add_argument('--cells-out', required=True)
    parser.add_argument('--dont-use-out', required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    counts = {}
    if not os.path.isfile(args.netlist):
        fail('%s is missing' % args.netlist)
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        cell, name = match.groups()
        if cell not in masters:
            fail('%s has no LEF' % cell)
        key = (classify(name, masters[cell]), cell)
        counts[key] = counts.get(key, 0) + 1
    if not counts:
        fail('%s holds no cell' % args.netlist)

    # CELLS BY TYPE
    with open(args.cells_out + '.new', 'w', newline='') as out:
        writer = csv.writer(out, lineterminator='\n')
        writer.writerow(['class', 'cell', 'count', 'area_um2'])
        for kind in CLASS_ORDER:
            rows = sorted((cell, count) for (group, cell), count in counts.items() if group == kind)
            total_count = total_area = 0
            for cell, count in rows:
                area = count * masters[cell][0]
                writer.writerow([kind, cell, count, '%.3f' % area])
                total_count += count
                total_area += area
            writer.writerow([kind, 'total', total_count, '%.3f' % total_area])
    os.replace(args.cells_out + '.new', args.cells_out)

    # DON'T-USE LIST
    used = {}
    for (group, cell), count in counts.items():
        used[cell] = used.get(cell, 0) + count
    with open(args.dont_use_out + '.new', 'w', newline='') as out:
        writer = csv.writer(out, lineterminator='\n')
        writer.writerow(['pattern', 'reason', 'instances'])
        for pattern, reason in read_dont_use(args.dont_use):
            writer.writerow([pattern, reason, sum(count for cell, count in used.items() if fnmatch.fnmatchcase(cell, pattern))])
    os.replace(args.dont_use_out + '.new', args.dont_use_out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
