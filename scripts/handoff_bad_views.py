#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text, edge):
    """The first signal pin on the west edge, moved to the east or north edge."""
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    lines = text.splitlines()
    pin = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ['PIN']:
            pin = fields[1]
        if pin and fields[:1] == ['RECT'] and float(fields[1]) == 0.0:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            if edge == 'east':
                x0, x1 = width - (x1 - x0), width
            else:
                x0, y0, x1, y1 = y0, height - (x1 - x0), y1, height
            lines[index] = line[:line.index('RECT')] + 'RECT  %g %g %g %g ;' % (x0, y0, x1, y1)
            print('moved %s to the %s edge' % (pin, edge))
            return '\n'.join(lines) + '\n'
    sys.exit('no west pin found')


def drop_port(text):
    """The first scalar output pin of the model, taken out."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        match = re.match(r'^(\s*)pin\("(\w+)"\)\s*\{', line)
        if match and re.match(r'^\s*direction\s*:\s*output', lines[index + 1]):
            indent = match.group(1)
            end = next(number for number in range(index + 1, len(lines)) if lines[number] == indent + '}')
            print('dropped %s' % match.group(2))
            return '\n'.join(lines[:index] + lines[end + 1:]) + '\n'
    sys.exit('no scalar output found')


def shift_arc(text, pattern, timing_type, shift):
    """Every value of one arc of the first matching pin, shifted by the given time."""
    lines = text.splitlines()
    pin = None
    in_arc = False
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            if changed:
                break
            pin = match.group(1) if re.match(pattern, match.group(1)) else None
        if pin and re.match(r'^\s*timing_type\s*:\s*%s\s*;' % timing_type, line):
            in_arc = True
        elif pin and in_arc and re.match(r'^\s*timing\(\)', line):
            in_arc = False
        if pin and in_arc and (line.lstrip().startswith('values(') or line.startswith(' "')):
            lines[index] = re.sub(r'-?\d+\.?\d*(?:e-?\d+)?', lambda number: '%g' % (float(number.group(0)) + shift), line)
            changed += 1
    if not changed:
        sys.exit('no %s arc found on a pin like %s' % (timing_type, pattern))
    print('shifted %d rows of %s on %s by %g ns' % (changed, timing_type, pin or 'the pin', shift))
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=('move-pin', 'drop-port', 'shift-arc'))
    parser.add_argument('source')
    parser.add_argument('--out', required=True)
    parser.add_argument('--edge', default='east')
    parser.add_argument('--pin', default=r'adc_')
    parser.add_argument('--arc', default='setup_rising')
    parser.add_argument('--shift', type=float, default=1.0)
    args = parser.parse_args()

    text = open(args.source).read()
    if args.kind == 'move-pin':
        text = move_pin(text, args.edge)
    elif args.kind == 'drop-port':
        text = drop_port(text)
    else:
        text = shift_arc(text, args.pin, args.arc, args.shift)
    with open(args.out, 'w') as out:
        out.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
