#!/usr/bin/env python3
import argparse
import os
import re
import sys

SUPPLY_USES = ('POWER', 'GROUND')


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError('%s is missing or empty' % path)
    return open(path).read()


def bit_name(name, index):
    return name if index is None else '%s[%d]' % (name, index)


# VIEW READERS
def lef_pins(path):
    """{pin: (direction, {(edge, layer)})} of the signal pins, and the outline."""
    text = read_text(path)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        raise ViewError('%s gives no SIZE' % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    pin = direction = use = layer = None
    shapes = set()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.replace(';', ' ').split()
        if not fields:
            continue
        if fields[0] == 'PIN':
            pin, direction, use, layer, shapes = fields[1], None, 'SIGNAL', None, set()
        elif pin and fields[0] == 'DIRECTION':
            direction = fields[1].lower()
        elif pin and fields[0] == 'USE':
            use = fields[1]
        elif pin and fields[0] == 'LAYER':
            layer = fields[1]
        elif pin and fields[0] == 'RECT':
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            except ValueError:
                raise ViewError('%s:%d: unparsed RECT' % (path, number))
            edges = [edge for edge, touches in (('west', x0 <= 0.0), ('east', x1 >= width),
                                                ('south', y0 <= 0.0), ('north', y1 >= height)) if touches]
            shapes.add((edges[0] if len(edges) == 1 else 'inside', layer))
        elif pin and fields == ['END', pin]:
            if use not in SUPPLY_USES:
                if direction is None or not shapes:
                    raise ViewError('%s: pin %s has no direction or no shape' % (path, pin))
                pins[pin] = (direction, shapes)
            pin = None
    if not pins:
        raise ViewError('%s has no signal pin' % path)
    return pins


def liberty_pins(path):
    """{bit: direction} of the model's signal pins, with the buses' declared widths checked."""
    text = read_text(path)
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bounds = dict(re.findall(r'(bit_from|bit_to|bit_width)\s*:\s*(\d+)', body))
        if len(bounds) != 3:
            raise ViewError('%s: bus type %s is incomplete' % (path, name))
        types[name] = {int(bounds['bit_from']), int(bounds['bit_to'])}, int(bounds['bit_width'])
    pins = {}
    buses = {}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        opened = re.match(r'^\s*(cell|bus|pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if opened:
            stack.append([opened.group(1), opened.group(2), None, line.count('{') - line.count('}')])
            continue
        if stack:
            direction = re.match(r'^\s*direction\s*:\s*(\w+)\s*;', line)
            if direction:
                stack[-1][2] = direction.group(1)
            bus_type = re.match(r'^\s*bus_type\s*:\s*"?(\w+)"?\s*;', line)
            if bus_type and stack[-1][0] == 'bus':
                buses[stack[-1][1]] = bus_type.group(1)
            stack[-1][3] += line.count('{') - line.count('}')
            while stack and stack[-1][3] <= 0:
                kind, name, direction, _ = stack.pop()
                if kind == 'pin':
                    if direction is None and stack and stack[-1][0] == 'bus':
                        direction = stack[-1][2]
                    if direction is None:
                        raise ViewError('%s:%d: pin %s has no direction' % (path, number, name))
                    pins[name] = direction
    if not pins:
        raise ViewError('%s has no pin' % path)
    for bus, kind in buses.items():
        if kind not in types:
            raise ViewError('%s: bus %s has no type %s' % (path, bus, kind))
        bounds, width = types[kind]
        bits = sorted(int(name[len(bus) + 1:-1]) for name in pins if re.match(re.escape(bus) + r'\[\d+\]$', name))
        if len(bits) != width or {bits[0], bits[-1]} != bounds:
            raise ViewError('%s: bus %s holds bits %s, its type %d' % (path, bus, bits, width))
    return pins


def netlist_ports(path):
    """{bit: direction} from the top module's declarations."""
    text = read_text(path)
    ports = {}
    for direction, low, high, names in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text, re.M):
        for name in names.replace(',', ' ').split():
            if low == '':
                ports[name] = direction
            else:
                first, last = sorted((int(low), int(high)))
                for index in range(first, last + 1):
                    ports[bit_name(name, index)] = direction
    if not ports:
        raise ViewError('%s declares no port' % path)
    return ports


def sdc_patterns(path):
    text = read_text(path)
    patterns = []
    for argument in re.findall(r'\[\s*get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]', text, re.S):
        patterns.extend(argument.strip('{}').split())
    if not patterns:
        raise ViewError('%s names no port' % path)
    return patterns


def port_pattern(pattern):
    return re.compile('^' + re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.') + '$')


# CHECKS
def same_ports(views, faults):
    reference_name, reference = views[0]
    for name, ports in views[1:]:
        for bit in sorted(set(reference) - set(ports)):
            faults.append('%s lacks port %s of %s' % (name, bit, reference_name))
        for bit in sorted(set(ports) - set(reference)):
            faults.append('%s has port %s, which %s lacks' % (name, bit, reference_name))
        for bit in sorted(set(ports) & set(reference)):
            if ports[bit] != reference[bit]:
                faults.append('%s is %s in %s but %s in %s' % (bit, ports[bit], name, reference[bit], reference_name))


def sdc_ports(path, ports, faults):
    covered = set()
    for pattern in sdc_patterns(path):
        expression = port_pattern(pattern)
        matched = {bit for bit in ports if expression.match(bit) or expression.match(bit.split('[')[0])}
        if not matched:
            faults.append('%s: get_ports %s matches no port' % (path, pattern))
        covered |= matched
    for bit in sorted(set(ports) - covered):
        faults.append('%s leaves port %s unconstrained' % (path, bit))


def pin_sides(lef, expected_path, faults):
    expected = {}
    for number, line in enumerate(read_text(expected_path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ViewError('%s:%d: unparsed line' % (expected_path, number))
        expected[fields[0]] = (fields[1], fields[2])
    for pin, (direction, shapes) in sorted(lef.items()):
        if pin not in expected:
            faults.append('LEF pin %s has no place in the pin script' % pin)
        elif shapes != {expected[pin]}:
            faults.append('LEF pin %s lies on %s, the pin script gives %s on %s'
                          % (pin, ', '.join('%s on %s' % shape for shape in sorted(shapes)), *expected[pin]))
    for pin in sorted(set(expected) - set(lef)):
        faults.append('the pin script places %s, which the LEF lacks' % pin)


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ViewError('%s:%d: unparsed line' % (path, number))
        slacks[fields[0]] = None if fields[2] == 'none' else float(fields[2])
    return slacks


def timing(corner, flat_path, model_path, tolerance, faults):
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    worst = 0.0
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            faults.append('%s: port %s is timed on one side only' % (corner, port))
            continue
        if flat[port] is None or model[port] is None:
            faults.append('%s: port %s has no timed path (flat %s, model %s)' % (corner, port, flat[port], model[port]))
            continue
        difference = model[port] - flat[port]
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            faults.append('%s: port %s slack %.4f ns in the model against %.4f ns flat (%+.4f ns)'
                          % (corner, port, model[port], flat[port], difference))
    print('%s: %d ports timed, model within %.4f ns of flat timing' % (corner, len(flat), worst))


# WRAPPER
def write_wrapper(liberty, top, out):
    """A top that holds the model once, with every port wired through."""
    pins = liberty_pins(liberty)
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', read_text(liberty), re.M).group(1)
    ports = {}
    for bit, direction in pins.items():
        match = re.match(r'^(\w+)\[(\d+)\]$', bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        ports.setdefault(name, [direction, []])[1].append(index)
    lines = ['module %s (%s);' % (top, ', '.join(sorted(ports)))]
    for name, (direction, indices) in sorted(ports.items()):
        width = '' if indices == [None] else '[%d:%d] ' % (max(indices), min(indices))
        lines.append('  %s %s%s;' % (direction, width, name))
    connections = ',\n    '.join('.%s(%s)' % (name, name) for name in sorted(ports))
    lines += ['  %s block (\n    %s);' % (cell, connections), 'endmodule', '']
    with open(out, 'w') as stream:
        stream.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('liberty')
    wrapper.add_argument('--top', required=True)
    wrapper.add_argument('--out', required=True)
    check = commands.add_parser('check')
    check.add_argument('--lef', required=True)
    check.add_argument('--liberty', nargs='+', required=True)
    check.add_argument('--netlist', required=True)
    check.add_argument('--sdc', nargs='+', required=True)
    check.add_argument('--pins', required=True, help='where the pin script puts each pin')
    check.add_argument('--timing', nargs=3, action='append', default=[], metavar=('CORNER', 'FLAT', 'MODEL'))
    check.add_argument('--tolerance', type=float, required=True, help='ns')
    args = parser.parse_args()

    try:
        if args.command == 'wrapper':
            write_wrapper(args.liberty, args.top, args.out)
            return 0

        faults = []
        lef = lef_pins(args.lef)
        netlist = netlist_ports(args.netlist)
        views = [(args.netlist, netlist), (args.lef, {pin: entry[0] for pin, entry in lef.items()})]
        views += [(path, liberty_pins(path)) for path in args.liberty]
        same_ports(views, faults)
        for path in args.sdc:
            sdc_ports(path, netlist, faults)
        pin_sides(lef, args.pins, faults)
        if not args.timing:
            raise ViewError('no timing to compare')
        for corner, flat, model in args.timing:
            timing(corner, flat, model, args.tolerance, faults)
    except ViewError as error:
        print('FAIL: %s' % error)
        return 1

    for fault in faults:
        print(fault)
    if faults:
        print('FAIL: %d faults' % len(faults))
        return 1
    print('PASS: %d ports agree in %d views, %d SDC files, pin sides and %d timing corners'
          % (len(netlist), len(views), len(args.sdc), len(args.timing)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
