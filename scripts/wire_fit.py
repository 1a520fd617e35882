#!/usr/bin/env python3
"""Fits two wire estimates on one layout's nets and judges them on another layout's."""

import argparse
import csv
import gzip
import json
import math
import os
import sys

import numpy as np

LAYERS = ('met1', 'met2', 'met3', 'met4')
CORNERS = ('slow', 'fast')
UNIT_C = 1e-4
UNIT_R = 1e-3
LENGTH_CLASSES = ((0.0, 5.0, 'under 5 um'), (5.0, 50.0, '5 to 50 um'),
                  (50.0, 200.0, '50 to 200 um'), (200.0, math.inf, 'over 200 um'))
USAGE_EDGES = (0.5, 0.7, 0.8, 0.9)
USAGE_NAMES = ('under 50%', '50 to 70%', '70 to 80%', '80 to 90%', '90% and over')
CROWDED_GRID = np.round(np.arange(0.0, 3.0001, 0.01), 2)


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def read_csv(path):
    if not os.path.isfile(path):
        fail('%s is missing' % path)
    with gzip.open(path, 'rt') as stream:
        return list(csv.DictReader(stream))


def number(text):
    return float(text) if text not in ('', None) else math.nan


def load(folder):
    """The signal nets of one layout that have an extraction and a rules-based estimate at both corners."""
    table = {row['net']: row for row in read_csv(os.path.join(folder, 'wire_table.csv.gz'))}
    basis = {corner: {row['net']: row for row in read_csv(os.path.join(folder, 'basis_%s.csv.gz' % corner))}
             for corner in CORNERS}
    nets = [net for net, row in table.items()
            if row['clock'] == 'False' and all(number(row['ext_c_' + c]) > 0 and number(row['est_c_' + c]) > 0
                                               and net in basis[c] for c in CORNERS)]
    if not nets:
        fail('%s: no signal net has all figures' % folder)
    data = {'nets': nets,
            'length': np.array([number(table[n]['length_um']) for n in nets]),
            'usage': np.array([number(table[n]['usage']) for n in nets])}
    for corner in CORNERS:
        data['ext_c_' + corner] = np.array([number(table[n]['ext_c_' + corner]) for n in nets])
        data['est_c_' + corner] = np.array([number(table[n]['est_c_' + corner]) for n in nets])
        data['ext_r_' + corner] = np.array([number(table[n]['ext_r_' + corner]) for n in nets])
        for part in ('base', 'lone', 'crowded', 'res'):
            data['%s_%s' % (part, corner)] = np.array(
                [[number(basis[corner][n]['%s_%s' % (part, layer)]) for layer in LAYERS] for n in nets])
    data['class'] = np.array([next(name for low, high, name in LENGTH_CLASSES if low <= value < high)
                              for value in data['length']])
    usage = np.nan_to_num(data['usage'], nan=-1.0)
    data['usage_class'] = np.array(['no route' if value < 0 else USAGE_NAMES[int(np.searchsorted(USAGE_EDGES, value,
                                                                                                  side='right'))]
                                    for value in usage])
    return data


def class_weights(data):
    """Each length class weighs the same in a fit, whatever its count of nets."""
    weights = np.zeros(len(data['nets']))
    for _, _, name in LENGTH_CLASSES:
        members = data['class'] == name
        if members.any():
            weights[members] = 1.0 / members.sum()
    return weights


# METHOD A
# The router's layer values with its factors for a lone and a crowded wire:
# each layer's capacitance, one crowded factor for every layer (the lone one
# stays 1, since only their ratio is free beside the capacitance) and each
# layer's resistance, vias folded in, all at one corner.
def layer_capacitance(data, corner, capacitance, lone, crowded):
    base = data['base_' + corner]
    priced = base + lone * (data['lone_' + corner] - base) + crowded * (data['crowded_' + corner] - base)
    return priced @ (np.asarray(capacitance) / UNIT_C)


def fit_layers(data, corner):
    # Nets that the layer values leave at 0 (no route on met1 to met4) count
    # in the judgement and not in the fit.
    weights = class_weights(data) * (data['lone_' + corner].sum(axis=1) + data['crowded_' + corner].sum(axis=1) > 0)
    extracted = data['ext_c_' + corner]
    root = np.sqrt(weights)
    base = data['base_' + corner]
    best = None
    for crowded in CROWDED_GRID:
        features = (base + (data['lone_' + corner] - base) + crowded * (data['crowded_' + corner] - base)) \
            / extracted[:, None]
        # Least squares on the ratio, weighted again by the ratio itself
        # (close to least squares on its logarithm), centres each class's
        # median rather than its mean.
        priced = np.ones(len(extracted))
        for _ in range(5):
            root = np.sqrt(weights) / priced
            theta, *_ = np.linalg.lstsq(features * root[:, None], root, rcond=None)
            priced = np.clip(features @ theta, 0.05, None)
        if (theta <= 0).any():
            continue
        error = float(np.sum(weights * np.log(np.where(weights > 0, np.clip(features @ theta, 0.05, None), 1.0)) ** 2))
        if best is None or error < best[0]:
            best = (error, float(crowded), theta * UNIT_C)
    if best is None:
        fail('no crowded factor gives every layer a capacitance over 0')
    resistance_weights = weights * (data['ext_r_' + corner] > 0)
    features = data['res_' + corner] / np.where(data['ext_r_' + corner] > 0, data['ext_r_' + corner], 1.0)[:, None]
    root = np.sqrt(resistance_weights)
    theta_r, *_ = np.linalg.lstsq(features * root[:, None], root, rcond=None)
    return {'capacitance': [float(v) for v in best[2]], 'lone': 1.0, 'crowded': best[1],
            'resistance': [float(max(v, 0.0) * UNIT_R) for v in theta_r]}


# METHOD B
# The rules-based estimate scaled by exp(k0 + k1 u), u the mean share of used
# capacity over the gcells of the net's route, fitted on the nets over 200 um
# that the correlation counts.
def fit_scale(data, corner):
    weights = (data['class'] == 'over 200 um').astype(float)
    usable = ~np.isnan(data['usage'])
    y = np.log(data['ext_c_' + corner] / data['est_c_' + corner])
    features = np.column_stack([np.ones(len(y)), data['usage']])
    root = np.sqrt(weights * usable)
    theta, *_ = np.linalg.lstsq(features[usable] * root[usable, None], y[usable] * root[usable], rcond=None)
    return {'k0': float(theta[0]), 'k1': float(theta[1]), 'usage_median': float(np.nanmedian(data['usage']))}


def scale_factor(params, usage):
    usage = np.where(np.isnan(usage), params['usage_median'], usage)
    return np.exp(params['k0'] + params['k1'] * usage)


# JUDGEMENT
def figures(ratio, data):
    out = {}
    for _, _, name in LENGTH_CLASSES:
        members = data['class'] == name
        values = ratio[members]
        out[name] = {'nets': int(members.sum()), 'median': round(float(np.median(values)), 4),
                     'p10': round(float(np.percentile(values, 10)), 4),
                     'p90': round(float(np.percentile(values, 90)), 4),
                     'within_10pct': round(float(np.mean(np.abs(values - 1.0) <= 0.10)), 4)}
    long_nets = data['class'] == 'over 200 um'
    by_usage = {}
    for name in USAGE_NAMES:
        members = long_nets & (data['usage_class'] == name)
        if members.any():
            by_usage[name] = {'nets': int(members.sum()), 'median': round(float(np.median(ratio[members])), 4),
                              'within_10pct': round(float(np.mean(np.abs(ratio[members] - 1.0) <= 0.10)), 4)}
    return {'by_length': out, 'by_usage_over_200um': by_usage,
            'within_over_200um': int(np.sum(np.abs(ratio[long_nets] - 1.0) <= 0.10)),
            'share_over_200um': round(float(np.mean(np.abs(ratio[long_nets] - 1.0) <= 0.10)), 4),
            'worst_class_median_gap': round(max(abs(item['median'] - 1.0) for item in out.values()), 4)}


def values_table(path, fits, origin):
    """Method A's values for each corner, one line a layer, which tools/grt_endpoints.tcl sets."""
    lines = ['# generated by scripts/wire_fit.py from %s; edits are lost' % origin,
             '# corner layer capacitance_pf_per_um resistance_kohm_per_um lone crowded; via resistance is',
             '# folded into the layers\'']
    for corner in CORNERS:
        fit = fits[corner]
        for index, layer in enumerate(LAYERS):
            lines.append('%s %s %.5e %.5e %.3f %.3f' % (corner, layer, fit['capacitance'][index],
                                                       fit['resistance'][index], fit['lone'], fit['crowded']))
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--fit', required=True, help='wire folder of the layout that the methods are fitted on')
    parser.add_argument('--judge', required=True, help='wire folder of the layout that they are judged on')
    parser.add_argument('--fit-label', required=True)
    parser.add_argument('--judge-label', required=True)
    parser.add_argument('--out', required=True, help='summary (JSON)')
    parser.add_argument('--values', required=True, help='method A\'s layer values for the judged layout')
    args = parser.parse_args()

    fit_data = load(args.fit)
    judge_data = load(args.judge)
    result = {'fitted_on': args.fit_label, 'judged_on': args.judge_label,
              'nets_fitted': len(fit_data['nets']), 'nets_judged': len(judge_data['nets'])}
    fits = {}
    for corner in CORNERS:
        layers = fit_layers(fit_data, corner)
        scale = fit_scale(fit_data, corner)
        fits[corner] = layers
        rules = judge_data['est_c_' + corner] / judge_data['ext_c_' + corner]
        method_a = layer_capacitance(judge_data, corner, layers['capacitance'], layers['lone'], layers['crowded']) \
            / judge_data['ext_c_' + corner]
        method_b = rules * scale_factor(scale, judge_data['usage'])
        in_sample_a = layer_capacitance(fit_data, corner, layers['capacitance'], layers['lone'], layers['crowded']) \
            / fit_data['ext_c_' + corner]
        in_sample_b = fit_data['est_c_' + corner] / fit_data['ext_c_' + corner] * scale_factor(scale, fit_data['usage'])
        result[corner] = {
            'method_a': {'values': layers, 'held_out': figures(method_a, judge_data),
                         'on_fitting_layout': figures(in_sample_a, fit_data)},
            'method_b': {'values': scale, 'held_out': figures(method_b, judge_data),
                         'on_fitting_layout': figures(in_sample_b, fit_data)},
            'rules': {'held_out': figures(rules, judge_data),
                      'on_fitting_layout': figures(fit_data['est_c_' + corner] / fit_data['ext_c_' + corner],
                                                   fit_data)},
        }
    values_table(args.values, fits, 'the nets of %s' % args.fit_label)
    with open(args.out, 'w') as stream:
        json.dump(result, stream, indent=1)

    print('fitted on %s, judged on %s' % (args.fit_label, args.judge_label))
    for corner in CORNERS:
        print('%s corner: A %s, crowded factor %.2f; B k0 %.4f k1 %.4f' % (
            corner, ' '.join('%.3e' % v for v in result[corner]['method_a']['values']['capacitance']),
            result[corner]['method_a']['values']['crowded'], result[corner]['method_b']['values']['k0'],
            result[corner]['method_b']['values']['k1']))
        for method in ('rules', 'method_a', 'method_b'):
            held = result[corner][method]['held_out']
            medians = ' '.join('%.3f' % held['by_length'][name]['median'] for _, _, name in LENGTH_CLASSES)
            print('  %-8s over 200 um within 10%%: %5d (%.1f%%)  medians by class %s'
                  % (method, held['within_over_200um'], held['share_over_200um'] * 100, medians))
    return 0


if __name__ == '__main__':
    sys.exit(main())
