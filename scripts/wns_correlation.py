#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys


def find_key(node, key):
    """First value under key anywhere in a JSON tree, as a number."""
    if isinstance(node, dict):
        for name, value in node.items():
            if name == key:
                if isinstance(value, dict):
                    value = value.get('value')
                if isinstance(value, (int, float)):
                    return float(value)
            found = find_key(value, key)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find_key(value, key)
            if found is not None:
                return found
    return None


def global_route_wns(path):
    """Setup WNS from the flow's global-route metrics (JSON) or a wns_ns line."""
    if path.endswith('.json'):
        metrics = json.load(open(path))
        for name in ('globalroute__timing__setup__ws', 'timing__setup__ws'):
            if name in metrics:
                return float(metrics[name])
        return None
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == 'wns_ns':
            return float(fields[1])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--global-route', required=True, help='global-route metrics or timing summary')
    parser.add_argument('--signoff', default='build/signoff/*/report.json', help='sign-off reports (glob)')
    parser.add_argument('--limit', type=float, default=0.3)
    args = parser.parse_args()

    if not os.path.isfile(args.global_route):
        print('FAIL: %s is missing' % args.global_route)
        return 1
    estimate = global_route_wns(args.global_route)
    if estimate is None:
        print('FAIL: %s gives no setup WNS' % args.global_route)
        return 1

    # SIGN-OFF
    # The newest report that holds the setup slack is taken.
    reports = []
    for path in glob.glob(args.signoff):
        slack = find_key(json.load(open(path)), 'setup_slack_ns')
        if slack is not None:
            reports.append((os.path.getmtime(path), path, slack))
    if not reports:
        print('global route WNS %.3f ns (%s)' % (estimate, args.global_route))
        print('FAIL: no sign-off report under %s gives setup_slack_ns' % args.signoff)
        return 1
    _, report, signoff = max(reports)
    difference = estimate - signoff
    print('global route WNS %.3f ns (%s)' % (estimate, args.global_route))
    print('sign-off WNS %.3f ns (%s)' % (signoff, report))
    if os.path.getmtime(report) < os.path.getmtime(args.global_route):
        print('note: the sign-off report is older than the global route')
    print('difference %+.3f ns, limit %.2f ns' % (difference, args.limit))
    if abs(difference) > args.limit:
        print('FAIL')
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
