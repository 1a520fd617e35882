#!/usr/bin/env python3
import argparse
import os
import re
import sys

OBSTRUCTED_LAYERS = ('li1', 'met1', 'met2', 'met3', 'met4')
SUPPLY_LAYER = 'met5'
TOOL_AREAS = ('ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAMODEL')
TOOL_RATIOS = ('ANTENNAMAXAREACAR', 'ANTENNAMAXSIDEAREACAR', 'ANTENNAMAXCUTCAR')


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def read_cell_antennas(paths):
    """{(cell, pin): [gate area, diffusion area]} from the cell and SRAM LEFs."""
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            fail('%s is missing' % path)
        cell = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                cell, pin = fields[1], None
            elif fields[0] == 'PIN' and cell:
                pin = fields[1]
                areas.setdefault((cell, pin), [0.0, 0.0])
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif pin and fields[0] in ('ANTENNAGATEAREA', 'ANTENNADIFFAREA'):
                index = 0 if fields[0] == 'ANTENNAGATEAREA' else 1
                # A figure given for several layers is the same device seen from each.
                areas[(cell, pin)][index] = max(areas[(cell, pin)][index], float(fields[1]))
    return areas


def read_ports(path):
    """{port: (direction, [(cell, pin, direction)])} from the router's dump."""
    ports = {}
    port = None
    for number, line in enumerate(open(path), 1):
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == 'port' and len(words) == 5:
            port = words[1]
            ports[port] = (words[2], words[3], [])
        elif words[0] == 'pin' and len(words) == 5 and port:
            ports[port][2].append((words[2], words[3], words[4]))
        else:
            fail('%s:%d: unparsed line' % (path, number))
    if not ports:
        fail('%s lists no port' % path)
    return ports


def tcl_words(line):
    return [braced or bare for braced, bare in re.findall(r'\{([^}]*)\}|(\S+)', line)]


def antenna_lines(ports, areas):
    """The antenna statements of every signal port, in LEF syntax."""
    lines = {}
    for port, (direction, kind, pins) in ports.items():
        if kind in ('POWER', 'GROUND'):
            continue
        gate = diffusion = 0.0
        for cell, pin, pin_direction in pins:
            if (cell, pin) not in areas:
                fail('no LEF pin %s/%s on the net of %s' % (cell, pin, port))
            cell_gate, cell_diffusion = areas[(cell, pin)]
            if pin_direction == 'OUTPUT' or cell_diffusion > 0.0:
                diffusion += cell_diffusion
            if pin_direction == 'INPUT':
                gate += cell_gate
        statements = []
        if gate > 0.0:
            statements += ['ANTENNAMODEL OXIDE1 ;', 'ANTENNAGATEAREA %.6f ;' % gate]
        if diffusion > 0.0:
            statements.append('ANTENNADIFFAREA %.6f ;' % diffusion)
        if direction == 'INPUT' and gate == 0.0 and pins:
            fail('input %s reaches no gate' % port)
        if direction == 'OUTPUT' and diffusion == 0.0:
            fail('output %s has no driver with a diffusion area' % port)
        lines[port] = statements
    return lines


def rewrite(text, statements, header):
    output = [header]
    pin = None
    in_obstruction = False
    keep_layer = True
    supply_pins = {}
    pins_seen = set()
    tool_gate = {}
    ratios = []
    for line in text.splitlines():
        stripped = line.strip()
        fields = stripped.split()
        if stripped.startswith('#'):
            continue
        if fields[:1] == ['PIN']:
            pin = fields[1]
            pins_seen.add(pin)
            output.append(line)
            continue
        if pin and fields[:1] == ['END'] and fields[1:2] == [pin]:
            pin = None
            output.append(line)
            continue
        if pin and fields[:1] == ['USE'] and fields[1] in ('POWER', 'GROUND'):
            supply_pins[pin] = fields[1]
        if pin and fields and fields[0] == 'ANTENNAGATEAREA':
            tool_gate[pin] = float(fields[1])
        if pin and fields and fields[0] in TOOL_AREAS:
            continue
        if pin and fields and fields[0] in TOOL_RATIOS:
            ratios.append(line)
            continue
        if pin and fields[:1] == ['PORT'] and pin in statements:
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(indent + statement for statement in statements[pin])
            # The abstract's area ratios stand only where its gate area is the one written here.
            gate = [float(item.split()[1]) for item in statements[pin] if item.startswith('ANTENNAGATEAREA')]
            if gate and pin in tool_gate and abs(gate[0] - tool_gate[pin]) <= 1e-6 * max(1.0, gate[0]):
                output.extend(ratios)
        if pin and fields[:1] == ['PORT']:
            ratios = []
        if pin and pin in supply_pins and fields[:1] == ['LAYER'] and fields[1] != SUPPLY_LAYER:
            fail('supply pin %s has a shape on %s' % (pin, fields[1]))

        # obstructions
        if fields == ['OBS']:
            in_obstruction = True
        elif in_obstruction and fields == ['END']:
            in_obstruction = False
        elif in_obstruction and fields[:1] == ['LAYER']:
            keep_layer = fields[1] in OBSTRUCTED_LAYERS
            if not keep_layer:
                continue
        elif in_obstruction and not keep_layer:
            continue
        output.append(line)

    missing = set(statements) - pins_seen
    if missing:
        fail('the abstract lacks pins %s' % ', '.join(sorted(missing)))
    if sorted(supply_pins.values()) != ['GROUND', 'POWER']:
        fail('the abstract has supply pins %s, not one power and one ground' % supply_pins)
    return '\n'.join(output) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('abstract', help="the router's abstract")
    parser.add_argument('--ports', required=True, help='port nets dumped from the database')
    parser.add_argument('--cell-lef', nargs='+', required=True, help='cell and SRAM LEFs with antenna figures')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    for path in (args.abstract, args.ports):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail('%s is missing or empty' % path)
    areas = read_cell_antennas(args.cell_lef)
    statements = antenna_lines(read_ports(args.ports), areas)
    header = '# Generated by scripts/handoff_lef.py from the abstract of the routed database. Do not edit.'
    text = rewrite(open(args.abstract).read(), statements, header)
    if re.search(r'(^|\s)/(work|var|tmp|opt|home|root)/', text):
        fail('an absolute path is left in the LEF')
    with open(args.out + '.new', 'w') as out:
        out.write(text)
    os.replace(args.out + '.new', args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
