#!/usr/bin/env python3
"""Joins a layout's wire data by net, and tells the estimate over extraction by class.

Reads what scripts/wire_data.tcl and scripts/route_estimate.tcl wrote into one
folder: the routed DEF (each net's length by layer), the extraction of each
corner, the global-route estimate of each corner, the guides of a global route
of the same placement and the router's capacity and usage of each gcell. Writes
one row a net (wire_table.csv.gz) and the ratio of estimate over extraction of
wire capacitance by length class and by the usage along the net's route, at
both corners (wire_classes.json). Clock nets are kept in the table and left
out of the classes, as the flow-correlation figure leaves them out.
"""

import argparse
import csv
import gzip
import json
import os
import sys
from bisect import bisect_right

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from parasitics import read_def_wires, read_spef  # noqa: E402

LAYERS = ('met1', 'met2', 'met3', 'met4')
LENGTH_CLASSES = ((0.0, 5.0, 'under 5 um'), (5.0, 50.0, '5 to 50 um'),
                  (50.0, 200.0, '50 to 200 um'), (200.0, float('inf'), 'over 200 um'))
USAGE_EDGES = (0.5, 0.7, 0.8, 0.9)
USAGE_NAMES = ('under 50%', '50 to 70%', '70 to 80%', '80 to 90%', '90% and over')


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def read_usage(path):
    """Per layer: the gcell edges in x and y, and arrays of capacity and usage."""
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows.setdefault(row['layer'], []).append(row)
    grids = {}
    for layer, items in rows.items():
        xs = sorted({int(r['x0']) for r in items} | {int(r['x1']) for r in items})
        ys = sorted({int(r['y0']) for r in items} | {int(r['y1']) for r in items})
        cap = np.zeros((len(xs) - 1, len(ys) - 1))
        use = np.zeros_like(cap)
        xi = {x: i for i, x in enumerate(xs)}
        yi = {y: i for i, y in enumerate(ys)}
        for r in items:
            i, j = xi[int(r['x0'])], yi[int(r['y0'])]
            cap[i, j] = float(r['capacity'])
            use[i, j] = float(r['usage'])
        grids[layer] = (xs, ys, cap, use)
    return grids


def read_guides(path):
    """Per net: its guide boxes as (x0, y0, x1, y1, layer), in database units."""
    guides = {}
    net = None
    boxes = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if text == '(':
                boxes = []
            elif text == ')':
                guides[net] = boxes
                boxes = None
            elif boxes is None:
                net = text.replace('\\', '')
            else:
                x0, y0, x1, y1, layer = text.split()[:5]
                boxes.append((int(x0), int(y0), int(x1), int(y1), layer))
    return guides


def route_usage(boxes, grids):
    """Mean share of used capacity over the gcells that the net's guides cover, and per layer."""
    total_use = total_cap = 0.0
    by_layer = {}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in grids:
            continue
        xs, ys, cap, use = grids[layer]
        i0 = max(bisect_right(xs, x0) - 1, 0)
        i1 = min(max(bisect_right(xs, x1 - 1) - 1, i0), cap.shape[0] - 1)
        j0 = max(bisect_right(ys, y0) - 1, 0)
        j1 = min(max(bisect_right(ys, y1 - 1) - 1, j0), cap.shape[1] - 1)
        c = cap[i0:i1 + 1, j0:j1 + 1].sum()
        u = use[i0:i1 + 1, j0:j1 + 1].sum()
        total_cap += c
        total_use += u
        layer_cap, layer_use = by_layer.get(layer, (0.0, 0.0))
        by_layer[layer] = (layer_cap + c, layer_use + u)
    share = total_use / total_cap if total_cap > 0 else float('nan')
    return share, {layer: (u / c if c > 0 else float('nan')) for layer, (c, u) in by_layer.items()}


def summary(rows, corner, key):
    """Median and spread of estimate over extraction, and the share within 10%, for each class."""
    out = {}
    groups = {}
    for row in rows:
        if row['clock'] or row['ext_c_' + corner] <= 0 or row['est_c_' + corner] is None:
            continue
        groups.setdefault(key(row), []).append(row['est_c_' + corner] / row['ext_c_' + corner])
    for name, ratios in groups.items():
        values = np.array(ratios)
        out[name] = {'nets': int(len(values)), 'median': round(float(np.median(values)), 4),
                     'p10': round(float(np.percentile(values, 10)), 4),
                     'p90': round(float(np.percentile(values, 90)), 4),
                     'within_10pct': round(float(np.mean(np.abs(values - 1.0) <= 0.10)), 4)}
    return out


def length_class(row):
    for low, high, name in LENGTH_CLASSES:
        if low <= row['length_um'] < high:
            return name
    return LENGTH_CLASSES[-1][2]


def usage_class(row):
    if row['usage'] != row['usage']:
        return 'no route'
    return USAGE_NAMES[bisect_right(USAGE_EDGES, row['usage'])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='folder of scripts/wire_data.tcl and scripts/route_estimate.tcl')
    parser.add_argument('--label', required=True, help='the layout, for the summary')
    args = parser.parse_args()
    folder = args.folder
    files = {name: os.path.join(folder, name) for name in (
        'routed.def', 'extracted_slow.spef', 'extracted_fast.spef', 'estimate_slow.spef',
        'estimate_fast.spef', 'route.guide', 'gcell_usage.csv')}
    for path in files.values():
        if not os.path.isfile(path):
            fail('%s is missing' % path)

    wires, clock_nets = read_def_wires(files['routed.def'])
    extracted = {corner: read_spef(files['extracted_%s.spef' % corner]) for corner in ('slow', 'fast')}
    estimate = {corner: read_spef(files['estimate_%s.spef' % corner]) for corner in ('slow', 'fast')}
    guides = read_guides(files['route.guide'])
    grids = read_usage(files['gcell_usage.csv'])
    if set(LAYERS) - set(grids):
        fail('gcell usage lacks layers %s' % sorted(set(LAYERS) - set(grids)))
    if not guides:
        fail('no guide was read from %s' % files['route.guide'])

    rows = []
    unrouted = 0
    for name, (layers, cuts) in wires.items():
        if name not in extracted['slow'] or name not in extracted['fast']:
            continue
        boxes = guides.get(name)
        if boxes is None:
            unrouted += 1
            share, by_layer = float('nan'), {}
        else:
            share, by_layer = route_usage(boxes, grids)
        row = {'net': name, 'clock': name in clock_nets,
               'length_um': sum(layers.get(layer, 0.0) for layer in LAYERS + ('li1',)),
               'usage': share}
        for layer in ('li1',) + LAYERS:
            row['len_' + layer] = layers.get(layer, 0.0)
        for layer in LAYERS:
            row['usage_' + layer] = by_layer.get(layer, float('nan'))
        row['vias'] = sum(cuts.values())
        for corner in ('slow', 'fast'):
            row['ext_c_' + corner] = extracted[corner][name][0]
            row['ext_r_' + corner] = extracted[corner][name][1]
            est = estimate[corner].get(name)
            row['est_c_' + corner] = est[0] if est else None
            row['est_r_' + corner] = est[1] if est else None
        rows.append(row)
    if not rows:
        fail('no net has an extraction at both corners')

    fields = list(rows[0].keys())
    with gzip.open(os.path.join(folder, 'wire_table.csv.gz'), 'wt', newline='') as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({k: ('' if v is None else (round(v, 5) if isinstance(v, float) else v))
                             for k, v in row.items()})

    result = {'layout': args.label, 'nets': len(rows), 'nets_without_guide': unrouted,
              'without_estimate': {c: sum(1 for r in rows if r['est_c_' + c] is None) for c in ('slow', 'fast')}}
    for corner in ('slow', 'fast'):
        result[corner] = {
            'by_length': summary(rows, corner, length_class),
            'by_usage_over_200um': summary([r for r in rows if r['length_um'] > 200.0], corner, usage_class),
            'by_usage_all': summary(rows, corner, usage_class),
        }
    with open(os.path.join(folder, 'wire_classes.json'), 'w') as stream:
        json.dump(result, stream, indent=1)

    print('%s: %d nets, %d without a guide' % (args.label, len(rows), unrouted))
    for corner in ('slow', 'fast'):
        for part in ('by_length', 'by_usage_over_200um'):
            print('%s corner, %s:' % (corner, part.replace('_', ' ')))
            for name, item in sorted(result[corner][part].items()):
                print('  %-14s nets %6d  median %.3f  10%% %.3f  90%% %.3f  within 10%% %5.1f%%'
                      % (name, item['nets'], item['median'], item['p10'], item['p90'], item['within_10pct'] * 100))
    return 0


if __name__ == '__main__':
    sys.exit(main())
