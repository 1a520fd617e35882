#!/usr/bin/env python3
"""Condenses one corner's unit estimates of tools/layer_basis.tcl into a table by net."""

import argparse
import csv
import gzip
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from parasitics import read_spef  # noqa: E402

LAYERS = ('met1', 'met2', 'met3', 'met4')
UNIT_C = 1e-4
UNIT_R = 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='the SPEF files of one corner')
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', required=True, help='the CHECK_VALUES of that session, as four groups of four')
    args = parser.parse_args()

    spef = {}
    for layer in LAYERS:
        for part in ('base', 'lone', 'crowded'):
            path = os.path.join(args.folder, '%s_%s.spef' % (layer, part))
            if not os.path.isfile(path):
                sys.exit('FAIL: %s is missing' % path)
            spef[layer, part] = read_spef(path)
    check = read_spef(os.path.join(args.folder, 'check.spef'))
    nets = sorted(check)

    # AFFINE CHECK
    # The estimate with the session's check values, foretold from the unit
    # estimates, must match the router's own to 0.1%.
    values = [float(word) for word in args.check.replace('{', ' ').replace('}', ' ').split()]
    if len(values) != 16:
        sys.exit('FAIL: --check needs 16 numbers, got %d' % len(values))
    foretold = np.zeros(len(nets))
    for index, layer in enumerate(LAYERS):
        capacitance, _, lone, crowded = values[4 * index:4 * index + 4]
        base = np.array([spef[layer, 'base'][net][0] for net in nets])
        alone = np.array([spef[layer, 'lone'][net][0] for net in nets])
        crowd = np.array([spef[layer, 'crowded'][net][0] for net in nets])
        foretold += capacitance / UNIT_C * (base + lone * (alone - base) + crowded * (crowd - base))
    actual = np.array([check[net][0] for net in nets])
    priced = actual > 0
    worst = float(np.max(np.abs(foretold[priced] / actual[priced] - 1.0)))
    print('unit estimates foretell the check estimate within %.4f%% on %d nets' % (worst * 100, priced.sum()))
    if worst > 1e-3:
        sys.exit('FAIL: the estimate is not affine in the layer values and factors')
    uncrowded = sum(1 for net in nets if any(spef[layer, 'base'][net][0] > 0 for layer in LAYERS))
    print('nets with capacitance that the factors leave as it is: %d' % uncrowded)

    with gzip.open(args.out, 'wt', newline='') as stream:
        writer = csv.writer(stream)
        writer.writerow(['net'] + ['base_' + layer for layer in LAYERS] + ['lone_' + layer for layer in LAYERS] + ['crowded_' + layer for layer in LAYERS]
                        + ['res_' + layer for layer in LAYERS])
        for net in nets:
            writer.writerow([net] + ['%.6g' % spef[layer, 'base'][net][0] for layer in LAYERS]
                            + ['%.6g' % spef[layer, 'lone'][net][0] for layer in LAYERS]
                            + ['%.6g' % spef[layer, 'crowded'][net][0] for layer in LAYERS]
                            + ['%.6g' % spef[layer, 'lone'][net][1] for layer in LAYERS])
    print('%d nets written to %s' % (len(nets), args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
