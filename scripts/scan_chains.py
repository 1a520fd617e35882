#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import Netlist

CORE_CHAINS = 15
CHAINS = 16
SCAN_FLOP = re.compile(r'__se?df\w*_\d+$')
REPEATER = re.compile(r'__(clk)?(buf|bufbuf|dlygate\w*|dlymetal\w*|dlybuf\w*)_\d+$')
INVERTER = re.compile(r'__(clk)?(inv|invlp|bufinv)_\d+$')
CLOCK_GATE = re.compile(r'__s?dlclkp_\d+$')


def driver(netlist, net):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return None, None
    return drivers[0]


# CLOCK DOMAIN
def clock_port(netlist, net, depth=0, inversions=0, gated=False):
    """Clock port behind a clock pin, whether it arrives inverted, and whether through a gate."""
    if netlist.ports.get(net) == 'input':
        return net, inversions % 2, gated
    if depth > 64:
        return None, None, gated
    name, pin = driver(netlist, net)
    if name is None:
        return None, None, gated
    master, connections = netlist.instances[name]
    if CLOCK_GATE.search(master):
        return clock_port(netlist, connections['CLK'], depth + 1, inversions, True)
    if INVERTER.search(master):
        return clock_port(netlist, connections['A'], depth + 1, inversions + 1, gated)
    if REPEATER.search(master):
        return clock_port(netlist, connections['A'], depth + 1, inversions, gated)
    return None, None, gated


def source_port(netlist, net, depth=0, inversions=0):
    """Input port behind a net through repeaters, and whether it arrives inverted."""
    if netlist.ports.get(net) == 'input':
        return net, inversions % 2
    if depth > 64:
        return None, None
    name, pin = driver(netlist, net)
    if name is None:
        return None, None
    master, connections = netlist.instances[name]
    if INVERTER.search(master):
        inversions += 1
    elif not REPEATER.search(master):
        return None, None
    return source_port(netlist, connections['A'], depth + 1, inversions)


# CHAIN TRACE
# Each chain is followed back from its scan_out port through repeaters and
# each flop's SCD until scan_in of the same number is reached. The inverters
# between each flop and scan_out are counted, so that an unloaded bit can be
# traced to the value its flop held.
def trace(netlist, index):
    net = netlist.resolve('scan_out[%d]' % index)
    target = 'scan_in[%d]' % index
    flops = []
    behind = []
    inversions = 0
    seen = set()
    while net != target:
        if netlist.ports.get(net) == 'input':
            return flops[::-1], behind[::-1], inversions, 'reaches %s, not %s' % (net, target)
        name, pin = driver(netlist, net)
        if name is None:
            return flops[::-1], behind[::-1], inversions, 'net %s has no single driver' % net
        if name in seen:
            return flops[::-1], behind[::-1], inversions, 'loops at %s' % name
        seen.add(name)
        master, connections = netlist.instances[name]
        if SCAN_FLOP.search(master) and pin == 'Q':
            flops.append(name)
            behind.append(inversions)
            net = connections.get('SCD')
        elif REPEATER.search(master):
            net = connections.get('A')
        elif INVERTER.search(master):
            inversions += 1
            net = connections.get('A')
        else:
            return flops[::-1], behind[::-1], inversions, 'passes %s (%s) pin %s' % (name, master, pin)
        if net is None:
            return flops[::-1], behind[::-1], inversions, '%s has no input net' % name
    return flops[::-1], behind[::-1], inversions, None


def flow_counts(log):
    counts = {}
    for line in open(log):
        match = re.search(r'Chain\s+(\d+):\s+(\d+) registers on (\w+)', line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--flow-log', help='placement log with the stitch counts')
    parser.add_argument('--out', required=True, help='chain list to write (JSON)')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    faults = []
    flops = {name: connections for name, (master, connections) in netlist.instances.items()
             if SCAN_FLOP.search(master)}
    if not flops:
        faults.append('no scan flops in the netlist')

    # SCAN ENABLE AND CLOCKS
    domain = {}
    behind_gate = set()
    for name, connections in flops.items():
        if source_port(netlist, connections.get('SCE')) != ('scan_en', 0):
            faults.append('%s: SCE is not driven from scan_en' % name)
        clock = connections.get('CLK') or connections.get('CLK_N')
        domain[name], inverted, gated = clock_port(netlist, clock)
        if domain[name] not in ('core_clk', 'ring_clk'):
            faults.append('%s: clocked from %s' % (name, domain[name]))
        elif inverted:
            faults.append('%s: clocked on the falling edge of %s' % (name, domain[name]))
        if gated:
            behind_gate.add(name)
    gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.search(master)]
    for name in gates:
        if source_port(netlist, netlist.instances[name][1].get('SCE')) != ('scan_en', 0):
            faults.append('%s: clock gate test enable is not scan_en' % name)

    # CHAINS
    chains = []
    owner = {}
    for index in range(CHAINS):
        members, behind, inversions, fault = trace(netlist, index)
        if fault:
            faults.append('chain %d: %s' % (index, fault))
        clock = 'ring_clk' if index >= CORE_CHAINS else 'core_clk'
        for position, name in enumerate(members):
            if name in owner:
                faults.append('%s is in chains %d and %d' % (name, owner[name], index))
            owner[name] = index
            if domain.get(name) != clock:
                faults.append('chain %d position %d: %s is on %s' % (index, position, name, domain.get(name)))
            if 'CLK_N' in flops[name]:
                faults.append('chain %d: falling-edge flop %s' % (index, name))
        if members and re.search(r'(^|[./])meta($|[^A-Za-z0-9])', members[-1]):
            faults.append('chain %d ends on a synchronizer first stage %s' % (index, members[-1]))
        gated = sum(1 for name in members if name in behind_gate)
        chains.append({'index': index, 'clock': clock, 'length': len(members),
                       'inversions': inversions, 'gated': gated, 'flops': members,
                       'unload_inversions': behind})
    stray = sorted(set(flops) - set(owner))
    if stray:
        faults.append('%d scan flops are in no chain, %s first' % (len(stray), stray[0]))

    # FLOW FIGURES
    if args.flow_log:
        counts = flow_counts(args.flow_log)
        if len(counts) != CHAINS:
            faults.append('the flow log gives %d chain counts, not %d' % (len(counts), CHAINS))
        for chain in chains:
            expected = counts.get(chain['index'])
            if expected is not None and expected != chain['length']:
                faults.append('chain %d: %d flops, the stitch reported %d'
                              % (chain['index'], chain['length'], expected))
            chain['stitched'] = expected

    json.dump({'netlist': args.netlist, 'scan_flops': len(flops), 'clock_gates': len(gates),
               'chains': chains, 'faults': faults}, open(args.out, 'w'), indent=1)
    print('chain  clock     length  gated  inverted')
    for chain in chains:
        print('%5d  %-8s  %6d  %5d  %d' % (chain['index'], chain['clock'], chain['length'],
                                            chain['gated'], chain['inversions']))
    print('%d scan flops, %d in chains, %d clock gates' % (len(flops), len(owner), len(gates)))
    for fault in faults[:40]:
        print('FAULT', fault)
    if len(faults) > 40:
        print('FAULT ... %d more' % (len(faults) - 40))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
