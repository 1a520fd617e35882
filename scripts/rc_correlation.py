#!/usr/bin/env python3
import argparse
import json
import os
import sys

from parasitics import read_def_wires, read_spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--estimate', required=True, help='SPEF of the flow estimate')
    parser.add_argument('--extracted', required=True, help='SPEF of the extraction')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF, for the net lengths')
    parser.add_argument('--min-length', type=float, default=200.0)
    parser.add_argument('--tolerance', type=float, default=0.10)
    parser.add_argument('--target', type=float, default=0.90)
    parser.add_argument('--out', help='summary to write (JSON)')
    parser.add_argument('--label', default='', help='what is compared, for the printed lines')
    parser.add_argument('--report-only', action='store_true', help='print the figures without judging them')
    args = parser.parse_args()

    for path in (args.estimate, args.extracted, args.def_file):
        if not os.path.isfile(path):
            print('FAIL: %s is missing' % path)
            return 1
    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    wires, clock_nets = read_def_wires(args.def_file)

    # LONG NETS
    # Clock nets are left out: the estimate has none before the tree is built.
    long_nets = [name for name, (layers, _) in wires.items()
                 if sum(layers.values()) > args.min_length and name not in clock_nets]
    missing = [name for name in long_nets if name not in estimate or name not in extracted]
    compared = [name for name in long_nets if name in estimate and name in extracted
                and extracted[name][0] > 0]
    if not compared:
        print('FAIL: no net over %.0f um has both an estimate and an extraction' % args.min_length)
        return 1
    ratios = sorted(estimate[name][0] / extracted[name][0] for name in compared)
    within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= args.tolerance)
    share = within / len(compared)
    median = ratios[len(ratios) // 2]
    under = sum(1 for ratio in ratios if ratio < 1.0 - args.tolerance)
    over = sum(1 for ratio in ratios if ratio > 1.0 + args.tolerance)

    summary = {'nets_over_length': len(long_nets), 'compared': len(compared),
               'missing': len(missing), 'within': within, 'share_within': round(share, 4),
               'median_ratio': round(median, 4), 'under': under, 'over': over,
               'ratio_p10': round(ratios[len(ratios) // 10], 4),
               'ratio_p90': round(ratios[len(ratios) * 9 // 10], 4),
               'min_length_um': args.min_length, 'tolerance': args.tolerance, 'target': args.target,
               'estimate': args.estimate, 'extracted': args.extracted, 'label': args.label}
    if args.out:
        json.dump(summary, open(args.out, 'w'), indent=1)
    if args.label:
        print(args.label)
    print('nets over %.0f um: %d, compared %d, without a figure %d'
          % (args.min_length, len(long_nets), len(compared), len(missing)))
    print('estimate / extraction of wire capacitance: median %.3f, 10%% %.3f, 90%% %.3f'
          % (median, summary['ratio_p10'], summary['ratio_p90']))
    print('within %.0f%%: %d (%.1f%%), under %d, over %d, target %.0f%%'
          % (args.tolerance * 100, within, share * 100, under, over, args.target * 100))
    if args.report_only:
        print('not judged')
        return 0
    if missing:
        print('FAIL: %d long nets lack an estimate or an extraction, %s first' % (len(missing), missing[0]))
        return 1
    if share < args.target:
        print('FAIL: %.1f%% within %.0f%%, below the target of %.0f%%'
              % (share * 100, args.tolerance * 100, args.target * 100))
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
