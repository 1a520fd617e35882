#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import Netlist
from scan_chains import clock_port
from scan_capture import unknown_lists

CELLS = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), os.environ.get('PDK', 'sky130A'),
                     'libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v')
POSITIVE = {'and2': 'nand2', 'and3': 'nand3', 'or2': 'nor2', 'or3': 'nor3', 'xor2': 'xnor2',
            'a21o': 'a21oi', 'o21a': 'o21ai', 'a22o': 'a22oi', 'o22a': 'o22ai', 'mux2': 'mux2i'}
COMPLEMENT = dict(POSITIVE)
COMPLEMENT.update({negative: positive for positive, negative in POSITIVE.items()})
CELL = re.compile(r'^sky130_fd_sc_hd__([a-z0-9]+?)_(\d+)$')


def main():
    parser = argparse.ArgumentParser(description='Writes a copy of a netlist with the gate before one '
                                     'compared register D replaced by its complement.')
    parser.add_argument('netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    _, _, unknown = unknown_lists(netlist)
    kit = set(re.findall(r'^module sky130_fd_sc_hd__(\w+)\s*\(', open(CELLS).read(), re.M))

    # A register clocked by core_clk without a clock gate captures on every
    # core pulse, so the complement reaches the unload in any such pattern.
    for name in sorted(netlist.instances):
        master, connections = netlist.instances[name]
        if not master.startswith('sky130_fd_sc_hd__sdf') or name in unknown:
            continue
        if clock_port(netlist, connections.get('CLK')) != ('core_clk', 0, False):
            continue
        drivers = netlist.drivers.get(connections.get('D'), [])
        if len(drivers) != 1:
            continue
        gate, _ = drivers[0]
        match = CELL.match(netlist.instances[gate][0])
        if not match or match.group(1) not in COMPLEMENT:
            continue
        other = COMPLEMENT[match.group(1)]
        size = match.group(2) if '%s_%s' % (other, match.group(2)) in kit else '1'
        if '%s_%s' % (other, size) not in kit:
            continue
        break
    else:
        sys.exit('no gate before a compared register has a complement in the kit')

    text = open(args.netlist).read()
    escaped = re.escape('\\' + gate + ' ') if not re.fullmatch(r'[A-Za-z_]\w*', gate) else re.escape(gate) + r'\s'
    statement = re.search(r'(sky130_fd_sc_hd__\w+)(\s+)' + escaped + r'\s*\((.*?)\);', text, re.S)
    if not statement:
        sys.exit('%s not found' % gate)
    pins = statement.group(3)
    pins = re.sub(r'\.([XY])\(', lambda pin: '.%s(' % ('Y' if other in POSITIVE.values() else 'X'), pins)
    replaced = (text[:statement.start(1)] + 'sky130_fd_sc_hd__%s_%s' % (other, size)
                + text[statement.end(1):statement.start(3)] + pins + text[statement.end(3):])
    open(args.out, 'w').write(replaced)
    print('%s (%s) before %s is now sky130_fd_sc_hd__%s_%s'
          % (gate, netlist.instances[gate][0], name, other, size))


if __name__ == '__main__':
    main()
