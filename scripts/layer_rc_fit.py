#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import os
import re
import sys

import numpy

from parasitics import CUT_LAYERS, read_def_wires, read_spef

LAYERS = ('met1', 'met2', 'met3', 'met4')
DIRECTIONS = ('h', 'v')


def platform_values(path, corner):
    """Layer values of one corner of the platform's set-up, in its units."""
    values = {}
    pattern = r'set_layer_rc -corner %s -layer (\S+) -capacitance (\S+) -resistance (\S+)' % corner
    for line in open(path):
        match = re.search(pattern, line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def fit(rows, columns, target):
    matrix = numpy.array([[row.get(column, 0.0) for column in columns] for row in rows])
    values = numpy.array(target)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    predicted = matrix @ solution
    residual = values - predicted
    spread = numpy.sum((values - values.mean()) ** 2)
    r_squared = 1.0 - numpy.sum(residual ** 2) / spread if spread > 0 else 0.0
    relative = numpy.abs(residual) / numpy.maximum(values, 1e-12)
    return dict(zip(columns, solution)), rank, r_squared, float(numpy.median(relative))


def share_within(rows, columns, values, target, indices):
    """Share of the given nets whose estimate with these values is within 10% of the target."""
    if not indices:
        return float('nan')
    estimate = numpy.array([sum(rows[index].get(column, 0.0) * values[column] for column in columns)
                            for index in indices])
    ratio = estimate / numpy.array([target[index] for index in indices])
    return float(numpy.mean(numpy.abs(ratio - 1.0) <= 0.1))


def read_lengths(folder, names):
    """Per net and column: lengths from the probe estimates of scripts/layer_lengths.tcl."""
    lengths = {}
    for column, file_name in names.items():
        path = os.path.join(folder, file_name)
        if not os.path.isfile(path):
            return None, path
        for name, (capacitance_ff, _, _) in read_spef(path).items():
            lengths.setdefault(name, {})[column] = capacitance_ff
    return lengths, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--extracted', required=True, help='extraction with the maximum rules (slow corner)')
    parser.add_argument('--fast-extracted', help='extraction with the minimum rules (fast corner)')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--platform-rc', required=True, help="the platform's setRC.tcl, for comparison")
    parser.add_argument('--lengths', help='folder of length_LAYER.spef and placement_length_DIRECTION.spef')
    parser.add_argument('--placement', action='store_true',
                        help='also write wire values for the placement estimate')
    parser.add_argument('--min-length', type=float, default=20.0)
    parser.add_argument('--tcl', required=True, help='set_layer_rc lines to write')
    parser.add_argument('--summary', required=True, help='fit summary to write (JSON)')
    parser.add_argument('--data', help="the fit's rows to write (gzip CSV): lengths, vias, extracted C and R")
    parser.add_argument('--source', default='', help='what was extracted, for the header of --tcl')
    args = parser.parse_args()
    for path in (args.extracted, args.def_file, args.platform_rc, args.fast_extracted):
        if path and not os.path.isfile(path):
            print('FAIL: %s is missing' % path)
            return 1
    if args.placement and not args.lengths:
        print('FAIL: --placement needs the placement lengths of --lengths')
        return 1

    corners = {'slow': read_spef(args.extracted)}
    if args.fast_extracted:
        corners['fast'] = read_spef(args.fast_extracted)
    wires, clock_nets = read_def_wires(args.def_file)

    # ESTIMATED LENGTHS
    # Capacitance is fitted against the lengths that the estimate sees, so
    # that the fitted values make the estimate meet extraction; resistance
    # against the routed lengths and vias.
    estimated = placed = None
    if args.lengths:
        estimated, missing = read_lengths(args.lengths, {layer: 'length_%s.spef' % layer for layer in LAYERS})
        if estimated is None:
            print('FAIL: %s is missing' % missing)
            return 1
        placed, missing = read_lengths(args.lengths, {direction: 'placement_length_%s.spef' % direction
                                                      for direction in DIRECTIONS})
        if placed is None and args.placement:
            print('FAIL: %s is missing' % missing)
            return 1

    # NETS
    # Each net is a row: its length on each layer and its vias on each cut
    # layer against the capacitance and the resistor sum that extraction gave.
    rows = []
    cap_rows = []
    place_rows = []
    targets = {corner: {'c': [], 'r': []} for corner in corners}
    names = []
    for name, (layers, cuts) in wires.items():
        if any(name not in extracted for extracted in corners.values()):
            continue
        if name in clock_nets or sum(layers.values()) < args.min_length:
            continue
        if any(layer not in LAYERS for layer in layers if layers[layer] > 0):
            continue
        if estimated is not None and name not in estimated:
            continue
        if placed is not None and name not in placed:
            continue
        row = {layer: layers.get(layer, 0.0) for layer in LAYERS}
        row.update({cut: float(cuts.get(cut, 0)) for cut in CUT_LAYERS})
        rows.append(row)
        cap_rows.append({layer: estimated[name].get(layer, 0.0) for layer in LAYERS} if estimated else row)
        place_rows.append({direction: placed[name].get(direction, 0.0) for direction in DIRECTIONS}
                          if placed else {})
        for corner, extracted in corners.items():
            targets[corner]['c'].append(extracted[name][0])
            targets[corner]['r'].append(extracted[name][1])
        names.append(name)
    if len(rows) < 100:
        print('FAIL: only %d nets to fit' % len(rows))
        return 1
    used_cuts = [cut for cut in CUT_LAYERS if any(row[cut] for row in rows)]
    columns = list(LAYERS) + used_cuts
    cap_columns = list(LAYERS) if estimated else columns
    long_rows = [index for index, row in enumerate(rows) if sum(row[layer] for layer in LAYERS) > 200.0]

    stamp = 'generated by scripts/layer_rc_fit.py (make layer-rc) from %s; edits are lost' % (
        args.source or args.extracted)
    summary = {'generated': stamp, 'nets': len(rows), 'min_length_um': args.min_length,
               'capacitance_lengths': 'global route' if estimated else 'detailed route', 'corners': {}}
    lengths = {layer: sum(row[layer] for row in rows) for layer in LAYERS}
    estimated_lengths = {layer: sum(row[layer] for row in cap_rows) for layer in LAYERS}
    layer_lines = {}
    wire_lines = {}
    for corner, target in targets.items():
        # LEAST SQUARES
        cap_fit, cap_rank, cap_r2, cap_error = fit(cap_rows, cap_columns, target['c'])
        res_fit, res_rank, res_r2, res_error = fit(rows, columns, target['r'])
        if cap_rank < len(cap_columns) or res_rank < len(columns):
            print('FAIL: the nets do not determine every layer of the %s corner (rank %d and %d of %d)'
                  % (corner, cap_rank, res_rank, len(columns)))
            return 1
        bad = [layer for layer in LAYERS if cap_fit[layer] <= 0 or res_fit[layer] <= 0]
        if bad:
            print('FAIL: no positive fit for %s at the %s corner' % (', '.join(bad), corner))
            return 1
        result = {'capacitance_r2': round(cap_r2, 4), 'capacitance_median_error': round(cap_error, 4),
                  'resistance_r2': round(res_r2, 4), 'resistance_median_error': round(res_error, 4),
                  'layers': {}, 'vias': {}}

        # LONG NETS
        # What one figure a layer can reach on the nets over 200 um: the fit of
        # all nets, and the best fit of these nets alone, on the global-route
        # lengths that the flow sees and on the routed lengths themselves.
        long_nets = {'nets': len(long_rows)}
        if len(long_rows) >= 100:
            long_target = numpy.array([target['c'][index] for index in long_rows])
            per_um = long_target / numpy.array([sum(rows[index][layer] for layer in LAYERS) for index in long_rows])
            long_nets['c_ff_per_routed_um_p10_p50_p90'] = [round(float(value), 4)
                                                           for value in numpy.percentile(per_um, [10, 50, 90])]
            long_nets['within_10pct_fitted'] = round(share_within(cap_rows, cap_columns, cap_fit,
                                                                  target['c'], long_rows), 4)
            for label, source in (('global_route', cap_rows), ('routed', rows)):
                matrix = numpy.array([[source[index][layer] for layer in LAYERS] for index in long_rows])
                solution = numpy.linalg.lstsq(matrix, long_target, rcond=None)[0]
                ratio = matrix @ solution / long_target
                long_nets['within_10pct_best_' + label] = round(float(numpy.mean(numpy.abs(ratio - 1.0) <= 0.1)), 4)
            print('%s corner, nets over 200 um: %d, C per routed um %s fF (10%%, 50%%, 90%%); within 10%% with '
                  'the fit %.1f%%, best one figure a layer %.1f%% on global-route lengths, %.1f%% on routed lengths'
                  % (corner, len(long_rows), long_nets['c_ff_per_routed_um_p10_p50_p90'],
                     long_nets['within_10pct_fitted'] * 100, long_nets['within_10pct_best_global_route'] * 100,
                     long_nets['within_10pct_best_routed'] * 100))
        result['long_nets'] = long_nets

        # PLACEMENT WIRES
        # One value a direction against the lengths of the placement estimate.
        if placed:
            place_cap, _, place_cap_r2, place_cap_error = fit(place_rows, DIRECTIONS, target['c'])
            place_res, _, place_res_r2, _ = fit(place_rows, DIRECTIONS, target['r'])
            if any(place_cap[direction] <= 0 or place_res[direction] <= 0 for direction in DIRECTIONS):
                print('FAIL: no positive placement fit at the %s corner' % corner)
                return 1
            result['placement'] = {
                'c_ff_per_um': {direction: round(place_cap[direction], 5) for direction in DIRECTIONS},
                'r_ohm_per_um': {direction: round(place_res[direction], 5) for direction in DIRECTIONS},
                'capacitance_r2': round(place_cap_r2, 4), 'capacitance_median_error': round(place_cap_error, 4),
                'resistance_r2': round(place_res_r2, 4),
                'long_nets_within_10pct_fitted': round(share_within(place_rows, DIRECTIONS, place_cap,
                                                                    target['c'], long_rows), 4)}
            print('%s corner, placement: C %.4f (h) %.4f (v) fF/um, R %.4f (h) %.4f (v) ohm/um, C R2 %.4f, '
                  'nets over 200 um within 10%% %.1f%%'
                  % (corner, place_cap['h'], place_cap['v'], place_res['h'], place_res['v'], place_cap_r2,
                     result['placement']['long_nets_within_10pct_fitted'] * 100))
            wire_lines[corner] = ('set_wire_rc -corner %s -signal -h_capacitance %.5e -v_capacitance %.5e '
                                  '-h_resistance %.5e -v_resistance %.5e'
                                  % (corner, place_cap['h'] * 1e-3, place_cap['v'] * 1e-3,
                                     place_res['h'] * 1e-3, place_res['v'] * 1e-3))

        # OUTPUT
        # Liberty units of the session: pF and kohm, per um.
        platform = platform_values(args.platform_rc, corner)
        layer_lines[corner] = []
        print('%s corner' % corner)
        print('layer  length_mm  C_fF/um  platform  R_ohm/um  platform')
        for layer in LAYERS:
            cap_ff = cap_fit[layer]
            res_ohm = res_fit[layer]
            old_cap, old_res = platform.get(layer, (float('nan'), float('nan')))
            result['layers'][layer] = {'length_mm': round(lengths[layer] / 1000, 1),
                                       'estimated_length_mm': round(estimated_lengths[layer] / 1000, 1),
                                       'c_ff_per_um': round(cap_ff, 5), 'r_ohm_per_um': round(res_ohm, 5),
                                       'platform_c_ff_per_um': round(old_cap * 1000, 5),
                                       'platform_r_ohm_per_um': round(old_res * 1000, 5)}
            print('%-5s  %9.1f  %7.4f  %8.4f  %8.4f  %8.4f' % (layer, lengths[layer] / 1000, cap_ff,
                                                              old_cap * 1000, res_ohm, old_res * 1000))
            layer_lines[corner].append('set_layer_rc -corner %s -layer %s -capacitance %.5e -resistance %.5e'
                                       % (corner, layer, cap_ff * 1e-3, res_ohm * 1e-3))
        for cut in used_cuts:
            result['vias'][cut] = {'r_ohm': round(res_fit[cut], 4)}
            if cut in cap_fit:
                result['vias'][cut]['c_ff'] = round(cap_fit[cut], 5)
        print('capacitance: R2 %.4f, median error %.1f%%; resistance: R2 %.4f, median error %.1f%% over %d nets'
              % (cap_r2, cap_error * 100, res_r2, res_error * 100, len(rows)))
        summary['corners'][corner] = result

    # TCL
    # With both corners in the session each takes its own values; a session of
    # one corner takes the slow corner's.
    both = 'fast' in corners
    fitted = 'slow and fast corners' if both else 'slow corner'
    with open(args.tcl, 'w') as out:
        out.write('# %s\n' % stamp)
        out.write('# Capacitance per um of %s length, resistance per um of routed length, fitted over %d nets\n'
                  % (summary['capacitance_lengths'], len(rows)))
        out.write("# for the %s (the kit's maximum and minimum rules).\n\n" % fitted)
        out.write('# LAYERS\n')
        out.write('set rc_corners [lmap scene [sta::scenes] { $scene name }]\n')
        condition = '"slow" in $rc_corners && "fast" in $rc_corners' if both else '"slow" in $rc_corners'
        out.write('if { %s } {\n' % condition)
        for corner in corners:
            out.write(''.join('  %s\n' % line for line in layer_lines[corner]))
        out.write('} else {\n')
        out.write(''.join('  %s\n' % line.replace(' -corner slow', '') for line in layer_lines['slow']))
        out.write('}\n')
        if args.placement:
            out.write('\n# PLACEMENT WIRES\n')
            out.write('if { %s } {\n' % condition)
            out.write(''.join('  %s\n' % wire_lines[corner] for corner in corners))
            out.write('} else {\n  %s\n}\n' % wire_lines['slow'].replace(' -corner slow', ''))
    json.dump(summary, open(args.summary, 'w'), indent=1)

    if args.data:
        with gzip.open(args.data, 'wt', newline='') as out:
            out.write('# %s\n' % stamp)
            writer = csv.writer(out)
            writer.writerow(['net'] + ['%s_global_um' % layer for layer in LAYERS]
                            + ['%s_routed_um' % layer for layer in LAYERS] + list(CUT_LAYERS)
                            + ['placement_%s_um' % direction for direction in DIRECTIONS]
                            + ['%s_%s' % (corner, kind) for corner in corners for kind in ('c_ff', 'r_ohm')])
            for index, name in enumerate(names):
                writer.writerow([name] + ['%.2f' % cap_rows[index].get(layer, 0.0) for layer in LAYERS]
                                + ['%.2f' % rows[index][layer] for layer in LAYERS]
                                + ['%d' % rows[index][cut] for cut in CUT_LAYERS]
                                + ['%.2f' % place_rows[index].get(direction, 0.0) for direction in DIRECTIONS]
                                + [value for corner in corners
                                   for value in ('%.4f' % targets[corner]['c'][index],
                                                 '%.3f' % targets[corner]['r'][index])])
    return 0


if __name__ == '__main__':
    sys.exit(main())
