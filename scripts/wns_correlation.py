#!/usr/bin/env python3
import argparse
import glob
import hashlib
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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--global-route', required=True, help='global-route metrics or timing summary')
    parser.add_argument('--signoff', default='build/signoff/*/report.json', help='sign-off reports (glob)')
    parser.add_argument('--def', dest='layout', required=True, help='the DEF that sign-off must have read')
    parser.add_argument('--database', required=True, help='the routed database that the DEF was written from')
    parser.add_argument('--limit', type=float, default=0.3)
    parser.add_argument('--out', help='JSON summary to write')
    args = parser.parse_args()

    for path in (args.global_route, args.layout, args.database):
        if not os.path.isfile(path):
            print('FAIL: %s is missing' % path)
            return 1
    estimate = global_route_wns(args.global_route)
    if estimate is None:
        print('FAIL: %s gives no setup WNS' % args.global_route)
        return 1
    print('global route WNS %.3f ns (%s)' % (estimate, args.global_route))

    # SIGN-OFF OF THIS LAYOUT
    # Only a run that read this DEF counts, and of several the newest.
    layout_hash = sha256(args.layout)
    reports = []
    for path in glob.glob(args.signoff):
        report = json.load(open(path))
        if report.get('inputs', {}).get(args.layout) != layout_hash:
            continue
        slack = find_key(report.get('figures', {}), 'setup_slack_ns')
        if slack is not None:
            reports.append((os.path.getmtime(path), path, slack))
    if not reports:
        print('FAIL: no sign-off report under %s read %s (sha256 %s) and gives setup_slack_ns'
              % (args.signoff, args.layout, layout_hash[:12]))
        return 1
    when, report, signoff = max(reports)
    print('sign-off WNS %.3f ns (%s)' % (signoff, report))
    if when < os.path.getmtime(args.database):
        print('FAIL: %s is older than %s' % (report, args.database))
        return 1

    difference = estimate - signoff
    print('difference %+.3f ns, limit %.2f ns' % (difference, args.limit))
    verdict = 'PASS' if abs(difference) <= args.limit else 'FAIL'
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        summary = {'global_route_wns_ns': estimate, 'signoff_wns_ns': signoff,
                   'difference_ns': round(difference, 4), 'limit_ns': args.limit, 'verdict': verdict,
                   'global_route': args.global_route, 'signoff_report': report,
                   'layout': args.layout, 'layout_sha256': layout_hash}
        with open(args.out, 'w') as stream:
            json.dump(summary, stream, indent=2)
    print(verdict)
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
