#!/usr/bin/env python3
import argparse
import json
import os
import sys


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def load(path, database, make_target):
    if not os.path.isfile(path):
        fail('%s is missing; run make %s on this database first' % (path, make_target))
    if os.path.getmtime(path) < os.path.getmtime(database):
        fail('%s is older than %s; run make %s again' % (path, database, make_target))
    try:
        figures = json.load(open(path))
    except ValueError as error:
        fail('%s: %s' % (path, error))
    if not isinstance(figures, dict) or not figures:
        fail('%s holds no figures' % path)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--database', required=True)
    parser.add_argument('--rc', required=True, help='wire capacitance correlation, slow corner (JSON)')
    parser.add_argument('--rc-fast', required=True, help='wire capacitance correlation, fast corner (JSON)')
    parser.add_argument('--wns', required=True, help='global-route against sign-off WNS (JSON)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail('%s is missing' % args.database)
    rc = load(args.rc, args.database, 'rc-correlation')
    rc_fast = load(args.rc_fast, args.database, 'rc-correlation')
    wns = load(args.wns, args.database, 'wns-correlation')
    for path, figures in ((args.rc, rc), (args.rc_fast, rc_fast)):
        if 'share_within' not in figures:
            fail('%s gives no share_within' % path)
    for key in ('global_route_wns_ns', 'signoff_wns_ns'):
        if key not in wns:
            fail('%s gives no %s' % (args.wns, key))

    summary = {
        'database': os.path.basename(args.database),
        'wire_capacitance': {
            'share_within': rc['share_within'],
            'tolerance': rc.get('tolerance'),
            'target': rc.get('target'),
            'nets_compared': rc.get('compared'),
            'figures': rc,
        },
        'wire_capacitance_fast': {
            'share_within': rc_fast['share_within'],
            'tolerance': rc_fast.get('tolerance'),
            'target': rc_fast.get('target'),
            'nets_compared': rc_fast.get('compared'),
            'figures': rc_fast,
        },
        'global_route_wns': {
            'global_route_wns_ns': wns['global_route_wns_ns'],
            'signoff_wns_ns': wns['signoff_wns_ns'],
            'difference_ns': wns.get('difference_ns'),
            'limit_ns': wns.get('limit_ns'),
            'figures': wns,
        },
    }
    with open(args.out + '.new', 'w') as out:
        json.dump(summary, out, indent=1, sort_keys=True)
        out.write('\n')
    os.replace(args.out + '.new', args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
