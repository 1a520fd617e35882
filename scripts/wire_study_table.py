#!/usr/bin/env python3
"""Tables of the wire-estimate study: the data by class, each method held out beside the rules, the decision."""

import json
import os
import sys

LAYOUTS = ('release-1.4', 'release-512-1.0')
CORNERS = ('slow', 'fast')
CLASSES = ('under 5 um', '5 to 50 um', '50 to 200 um', 'over 200 um')
USAGE = ('under 50%', '50 to 70%', '70 to 80%', '80 to 90%', '90% and over')


def load(path):
    if not os.path.isfile(path):
        sys.exit('FAIL: %s is missing' % path)
    return json.load(open(path))


def main():
    study = sys.argv[1]
    data = {name: load(os.path.join(study, name, 'wire_classes.json')) for name in LAYOUTS}
    fits = {name: load(os.path.join(study, name, 'fit.json')) for name in LAYOUTS}
    setup = {name: load(os.path.join(study, name, 'setup.json')) for name in LAYOUTS}
    hold = {name: load(os.path.join(study, name, 'hold.json')) for name in LAYOUTS}

    for title, part, classes in (('RULES-BASED ESTIMATE OVER EXTRACTION, MEDIAN (WITHIN 10%), BY LENGTH',
                                  'by_length', CLASSES),
                                 ('NETS OVER 200 UM BY MEAN USAGE ALONG THE ROUTE, MEDIAN (WITHIN 10%)',
                                  'by_usage_over_200um', USAGE)):
        print(title)
        for name in LAYOUTS:
            for corner in CORNERS:
                row = data[name][corner][part]
                print('%-16s %-4s %s' % (name, corner, '  '.join(
                    '%s %.3f (%4.1f%%, %d)' % (cls, row[cls]['median'], row[cls]['within_10pct'] * 100,
                                               row[cls]['nets']) for cls in classes if cls in row)))
        print()
    print('HELD OUT: FITTED ON THE OTHER PRODUCT, JUDGED ON THIS ONE')
    verdict = {}
    for name in LAYOUTS:
        for corner in CORNERS:
            rules = fits[name][corner]['rules']['held_out']
            timing = setup[name] if corner == 'slow' else hold[name]
            for method, key in (('rules', 'rules'), ('A', 'method_a'), ('B', 'method_b')):
                figures = fits[name][corner][key]['held_out']
                medians = ' '.join('%.3f' % figures['by_length'][cls]['median'] for cls in CLASSES)
                gap = timing[method]
                checks = []
                if method != 'rules':
                    checks = [figures['within_over_200um'] > rules['within_over_200um'],
                              figures['worst_class_median_gap'] <= 0.05,
                              abs(gap['mean_ns']) <= abs(timing['rules']['mean_ns']),
                              gap['spread_ns'] <= timing['rules']['spread_ns'],
                              abs(setup[name][method]['wns_gap_ns']) <= 0.3]
                    verdict.setdefault(method, []).append(all(checks))
                print('%-16s %-4s %-5s over 200 um %5d (%4.1f%%)  medians %s  endpoints %s mean %+.4f spread %.4f  '
                      'WNS gap %+.4f  %s' % (
                          name, corner, method, figures['within_over_200um'], figures['share_over_200um'] * 100,
                          medians, 'setup' if corner == 'slow' else 'hold', gap['mean_ns'], gap['spread_ns'],
                          setup[name][method]['wns_gap_ns'],
                          '' if method == 'rules' else ('meets every condition' if all(checks) else
                                                        'misses: ' + ', '.join(
                                                            text for text, ok in zip(
                                                                ('more long nets within 10%', 'class medians within 5%',
                                                                 'endpoint mean', 'endpoint spread', 'WNS within 0.3 ns'),
                                                                checks) if not ok))))
    print()
    for method in ('A', 'B'):
        print('method %s: %s' % (method, 'taken' if all(verdict[method]) else 'not taken'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
