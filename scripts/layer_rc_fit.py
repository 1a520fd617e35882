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


def platform_values(path):
    """Slow-corner layer values of the platform's set-up, in its units."""
    values = {}
    for line in open(path):
        match = re.search(r'set_layer_rc -corner slow -layer (\S+) -capacitance (\S+) -resistance (\S+)', line)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--extracted', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--platform-rc', required=True, help="the platform's setRC.tcl, for comparison")
    parser.add_argument('--lengths', help='folder of length_LAYER.spef, the global-route lengths')
    parser.add_argument('--min-length', type=float, default=20.0)
    parser.add_argument('--tcl', required=True, help='set_layer_rc lines to write')
    parser.add_argument('--summary', required=True, help='fit summary to write (JSON)')
    parser.add_argument('--data', help="the fit's rows to write (gzip CSV): lengths, vias, extracted C and R")
    parser.add_argument('--source', default='', help='what was extracted, for the header of --tcl')
    args = parser.parse_args()
    for path in (args.extracted, args.def_file, args.platform_rc):
        if not os.path.isfile(path):
            print('FAIL: %s is missing' % path)
            return 1

    extracted = read_spef(args.extracted)
    wires, clock_nets = read_def_wires(args.def_file)

    # GLOBAL-ROUTE LENGTHS
    # Capacitance is fitted against the lengths that the estimate sees, so
    # that the fitted values make the estimate meet extraction; resistance
    # against the routed lengths and vias.
    estimated = {}
    if args.lengths:
        for layer in LAYERS:
            path = os.path.join(args.lengths, 'length_%s.spef' % layer)
            if not os.path.isfile(path):
                print('FAIL: %s is missing' % path)
                return 1
            for name, (capacitance_ff, _, _) in read_spef(path).items():
                estimated.setdefault(name, {})[layer] = capacitance_ff

    # NETS
    # Each net is a row: its length on each layer and its vias on each cut
    # layer against the capacitance and the resistor sum that extraction gave.
    rows = []
    cap_rows = []
    capacitance = []
    resistance = []
    names = []
    for name, (layers, cuts) in wires.items():
        if name not in extracted or name in clock_nets or sum(layers.values()) < args.min_length:
            continue
        if any(layer not in LAYERS for layer in layers if layers[layer] > 0):
            continue
        if args.lengths and name not in estimated:
            continue
        row = {layer: layers.get(layer, 0.0) for layer in LAYERS}
        row.update({cut: float(cuts.get(cut, 0)) for cut in CUT_LAYERS})
        rows.append(row)
        cap_rows.append({layer: estimated[name].get(layer, 0.0) for layer in LAYERS} if args.lengths else row)
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
        names.append(name)
    if len(rows) < 100:
        print('FAIL: only %d nets to fit' % len(rows))
        return 1
    used_cuts = [cut for cut in CUT_LAYERS if any(row[cut] for row in rows)]
    columns = list(LAYERS) + used_cuts

    # LEAST SQUARES
    cap_columns = list(LAYERS) if args.lengths else columns
    cap_fit, cap_rank, cap_r2, cap_error = fit(cap_rows, cap_columns, capacitance)
    res_fit, res_rank, res_r2, res_error = fit(rows, columns, resistance)
    if cap_rank < len(cap_columns) or res_rank < len(columns):
        print('FAIL: the nets do not determine every layer (rank %d and %d of %d)'
              % (cap_rank, res_rank, len(columns)))
        return 1
    bad = [layer for layer in LAYERS if cap_fit[layer] <= 0 or res_fit[layer] <= 0]
    if bad:
        print('FAIL: no positive fit for %s' % ', '.join(bad))
        return 1

    # LONG NETS
    # What one figure a layer can reach on the nets over 200 um: with the
    # global-route lengths that the flow sees, and with the routed lengths
    # themselves, each fitted to those nets alone.
    long_rows = [index for index, row in enumerate(rows) if sum(row[layer] for layer in LAYERS) > 200.0]
    long_nets = {'nets': len(long_rows)}
    if len(long_rows) >= 100:
        target = numpy.array([capacitance[index] for index in long_rows])
        per_um = target / numpy.array([sum(rows[index][layer] for layer in LAYERS) for index in long_rows])
        long_nets['c_ff_per_routed_um_p10_p50_p90'] = [round(float(value), 4)
                                                       for value in numpy.percentile(per_um, [10, 50, 90])]
        for label, source in (('global_route', cap_rows), ('routed', rows)):
            matrix = numpy.array([[source[index][layer] for layer in LAYERS] for index in long_rows])
            solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
            ratio = matrix @ solution / target
            long_nets['within_10pct_' + label] = round(float(numpy.mean(numpy.abs(ratio - 1.0) <= 0.1)), 4)
        print('nets over 200 um: %d, C per routed um %s fF (10%%, 50%%, 90%%); best share within 10%% with '
              'one figure a layer: %.1f%% on global-route lengths, %.1f%% on routed lengths'
              % (len(long_rows), long_nets['c_ff_per_routed_um_p10_p50_p90'],
                 long_nets['within_10pct_global_route'] * 100, long_nets['within_10pct_routed'] * 100))

    # OUTPUT
    # Liberty units of the session: pF and kohm, per um.
    platform = platform_values(args.platform_rc)
    lengths = {layer: sum(row[layer] for row in rows) for layer in LAYERS}
    estimated_lengths = {layer: sum(row[layer] for row in cap_rows) for layer in LAYERS}
    summary = {'nets': len(rows), 'min_length_um': args.min_length,
               'capacitance_r2': round(cap_r2, 4), 'capacitance_median_error': round(cap_error, 4),
               'resistance_r2': round(res_r2, 4), 'resistance_median_error': round(res_error, 4),
               'layers': {}, 'vias': {}}
    lines = []
    print('layer  length_mm  C_fF/um  platform  R_ohm/um  platform')
    for layer in LAYERS:
        cap_ff = cap_fit[layer]
        res_ohm = res_fit[layer]
        old_cap, old_res = platform.get(layer, (float('nan'), float('nan')))
        summary['layers'][layer] = {'length_mm': round(lengths[layer] / 1000, 1),
                                    'estimated_length_mm': round(estimated_lengths[layer] / 1000, 1),
                                    'c_ff_per_um': round(cap_ff, 5), 'r_ohm_per_um': round(res_ohm, 5),
                                    'platform_c_ff_per_um': round(old_cap * 1000, 5),
                                    'platform_r_ohm_per_um': round(old_res * 1000, 5)}
        print('%-5s  %9.1f  %7.4f  %8.4f  %8.4f  %8.4f' % (layer, lengths[layer] / 1000, cap_ff,
                                                          old_cap * 1000, res_ohm, old_res * 1000))
        lines.append('  set_layer_rc -corner slow -layer %s -capacitance %.5e -resistance %.5e'
                     % (layer, cap_ff * 1e-3, res_ohm * 1e-3))
    summary['capacitance_lengths'] = 'global route' if args.lengths else 'detailed route'
    summary['long_nets'] = long_nets
    for cut in used_cuts:
        summary['vias'][cut] = {'r_ohm': round(res_fit[cut], 4)}
        if cut in cap_fit:
            summary['vias'][cut]['c_ff'] = round(cap_fit[cut], 5)
    print('capacitance: R2 %.4f, median error %.1f%%; resistance: R2 %.4f, median error %.1f%% over %d nets'
          % (cap_r2, cap_error * 100, res_r2, res_error * 100, len(rows)))
    with open(args.tcl, 'w') as out:
        out.write('# generated by scripts/layer_rc_fit.py (make layer-rc) from %s; edits are lost\n'
                  % (args.source or args.extracted))
        out.write('# Capacitance per um of %s length, resistance per um of routed length, fitted over %d nets;\n'
                  % (summary['capacitance_lengths'], len(rows)))
        out.write('# capacitance R2 %.4f, median error %.1f%%. Only the slow corner, whose extraction uses the\n'
                  % (cap_r2, cap_error * 100))
        out.write("# kit's maximum rules, is fitted.\n\n")
        out.write('# LAYERS\n')
        out.write('set rc_corners [lmap scene [sta::scenes] { $scene name }]\n')
        out.write('if { "slow" in $rc_corners } {\n')
        out.write('\n'.join(lines) + '\n} else {\n')
        out.write('\n'.join(line.replace(' -corner slow', '') for line in lines) + '\n}\n')
    json.dump(summary, open(args.summary, 'w'), indent=1)
    if args.data:
        with gzip.open(args.data, 'wt', newline='') as out:
            writer = csv.writer(out)
            writer.writerow(['net'] + ['%s_global_um' % layer for layer in LAYERS]
                            + ['%s_routed_um' % layer for layer in LAYERS] + list(CUT_LAYERS)
                            + ['extracted_c_ff', 'extracted_r_ohm'])
            for name, row, cap_row, cap, res in zip(names, rows, cap_rows, capacitance, resistance):
                writer.writerow([name] + ['%.2f' % cap_row.get(layer, 0.0) for layer in LAYERS]
                                + ['%.2f' % row[layer] for layer in LAYERS]
                                + ['%d' % row[cut] for cut in CUT_LAYERS] + ['%.4f' % cap, '%.3f' % res])
    return 0


if __name__ == '__main__':
    sys.exit(main())
