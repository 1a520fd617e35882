#!/usr/bin/env python3
"""Compares each near-critical endpoint's slack under several global-route estimates with its sign-off slack."""

import argparse
import csv
import json
import sys

import numpy as np


def read_table(path):
    slack = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter='\t'):
                slack[row['end']] = float(row['slack'])
    except OSError as error:
        sys.exit('FAIL: %s' % error)
    if not slack:
        sys.exit('FAIL: no endpoint in %s' % path)
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help='endpoint table of the sign-off extraction')
    parser.add_argument('--estimate', action='append', required=True, metavar='NAME=TABLE',
                        help='endpoint table of a global-route estimate')
    parser.add_argument('--near', type=float, required=True, help='sign-off slack under which an endpoint counts (ns)')
    parser.add_argument('--label', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    signoff = read_table(args.signoff)
    near = {end: slack for end, slack in signoff.items() if slack < args.near}
    if not near:
        sys.exit('FAIL: no endpoint under %.2f ns at sign-off' % args.near)
    result = {'label': args.label, 'near_ns': args.near, 'endpoints': len(near),
              'signoff_worst_ns': round(min(signoff.values()), 4)}
    print('%s: %d endpoints under %.2f ns at sign-off, worst %.4f ns'
          % (args.label, len(near), args.near, result['signoff_worst_ns']))
    for item in args.estimate:
        name, path = item.split('=', 1)
        estimate = read_table(path)
        # An endpoint missing from an estimate's table had more slack there
        # than the table's bound; it is counted at that bound.
        bound = max(estimate.values())
        gaps = np.array([estimate.get(end, bound) - slack for end, slack in near.items()])
        missing = sum(1 for end in near if end not in estimate)
        result[name] = {'mean_ns': round(float(gaps.mean()), 4), 'spread_ns': round(float(gaps.std()), 4),
                        'worst_drop_ns': round(float(gaps.max()), 4), 'worst_gain_ns': round(float(gaps.min()), 4),
                        'wns_ns': round(min(estimate.values()), 4),
                        'wns_gap_ns': round(min(estimate.values()) - result['signoff_worst_ns'], 4),
                        'beyond_table': missing}
        print('  %-6s global route less sign-off: mean %+.4f ns, spread %.4f ns, range %+.4f to %+.4f ns; '
              'worst %.4f ns (%+.4f)' % (name, gaps.mean(), gaps.std(), gaps.min(), gaps.max(),
                                         result[name]['wns_ns'], result[name]['wns_gap_ns']))
    with open(args.out, 'w') as stream:
        json.dump(result, stream, indent=1)
    return 0


if __name__ == '__main__':
    sys.exit(main())
