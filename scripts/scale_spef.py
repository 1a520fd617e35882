#!/usr/bin/env python3
"""Writes a global-route estimate with each net's capacitance scaled by method B's factor of its route's usage."""

import argparse
import csv
import gzip
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('estimate', help='SPEF of the rules-based estimate')
    parser.add_argument('--table', required=True, help='wire_table.csv.gz of the same layout, for each net\'s usage')
    parser.add_argument('--fit', required=True, help='summary of scripts/wire_fit.py whose method B is applied')
    parser.add_argument('--corner', required=True, choices=('slow', 'fast'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    params = json.load(open(args.fit))[args.corner]['method_b']['values']
    usage = {}
    with gzip.open(args.table, 'rt') as stream:
        for row in csv.DictReader(stream):
            usage[row['net']] = float(row['usage']) if row['usage'] not in ('', 'nan') else math.nan

    def factor(net):
        value = usage.get(net, math.nan)
        if value != value:
            value = params['usage_median']
        return math.exp(params['k0'] + params['k1'] * value)

    names = {}
    scaled = 0
    scale = 1.0
    section = None
    with open(args.estimate) as source, open(args.out, 'w') as target:
        for line in source:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                scale = factor(net)
                scaled += 1
                line = '%s %s %.6g\n' % (fields[0], fields[1], float(fields[2]) * scale)
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES') or line.startswith('*END') or line.startswith('*CONN'):
                section = None
            elif section == 'map' and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    line = '%s %s %.6g\n' % (fields[0], fields[1], float(fields[2]) * scale)
                elif len(fields) == 4:
                    sys.exit('FAIL: %s has coupling capacitance, which this scaling does not split' % args.estimate)
            target.write(line)
    if scaled == 0:
        sys.exit('FAIL: no net in %s' % args.estimate)
    print('%d nets scaled into %s' % (scaled, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
