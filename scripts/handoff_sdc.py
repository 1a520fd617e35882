#!/usr/bin/env python3
import argparse
import os
import re
import sys

HELPER_CALL = re.compile(r'^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]\s*$')
PORT_DELAY = re.compile(r'^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\[[^\]]*\]|\S+)\s+(.*)$')
MODE_GUARD = re.compile(r'^\s*if\s*\{\s*!\[info exists ::env\(\w+\)\]\s*\}\s*\{\s*$')
OVERRIDE_START = re.compile(r'^\s*if\s*\{\s*\[info exists ::env\((\w+)\)\]\s*\}\s*\{\s*$')
OVERRIDE_SET = re.compile(r'^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$')


def fail(message):
    print('FAIL: ' + message)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    try:
        for line in open(path):
            fields = line.split()
            if len(fields) != 2:
                fail('%s: unparsed line %r' % (path, line.rstrip()))
            arrivals[fields[0]] = float(fields[1])
    except OSError as error:
        fail(str(error))
    if not arrivals:
        fail('%s gives no clock arrival' % path)
    return arrivals


def expand(path, root, depth=0):
    """The SDC's lines with every project file that it sources put in place."""
    if depth > 4:
        fail('%s: sources nest too deep' % path)
    lines = []
    for line in open(path):
        match = re.match(r'^\s*source\s+(\S+)\s*$', line)
        if match and not os.path.isabs(match.group(1)):
            lines.extend(expand(os.path.join(root, match.group(1)), root, depth + 1))
        else:
            lines.append(line.rstrip('\n'))
    return lines


def drop_comment_above(output):
    while output and output[-1].lstrip().startswith('#') and not output[-1].lstrip('# ').isupper():
        output.pop()


def convert(lines, arrivals, args):
    helpers = {}
    output = []
    guard_depth = 0
    override = None
    for line in lines:
        stripped = line.strip()

        # product setting from the environment, written as its value
        match = OVERRIDE_START.match(line)
        if match:
            override = match.group(1)
            continue
        if override:
            match = OVERRIDE_SET.match(line)
            if match and match.group(2) == override:
                if override in os.environ:
                    output.append('set %s {%s}' % (match.group(1), os.environ[override]))
                continue
            if stripped == '}':
                override = None
                continue
            fail('unexpected line in the setting of %s: %r' % (override, line))

        # helper of the sign-off command
        if re.match(r'^source\s+/', stripped):
            drop_comment_above(output)
            output.append('# Port delays count from the mean arrival of each clock at its registers in the')
            output.append('# routed block at %s (ns). It is added to every input delay below and' % args.corner)
            output.append('# subtracted from every output delay.')
            for clock in sorted(arrivals):
                output.append('set %s_arrival %.3f' % (clock, arrivals[clock]))
            continue
        match = HELPER_CALL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail('no arrival measured for %s' % clock)
            helpers[variable] = clock
            continue

        # flow-only mode switch
        if MODE_GUARD.match(line):
            drop_comment_above(output)
            guard_depth += 1
            continue
        if guard_depth and stripped == '}':
            guard_depth -= 1
            continue
        if guard_depth:
            line = line[2:] if line.startswith('  ') else line

        # port budgets
        match = PORT_DELAY.match(line)
        if match:
            indent, command, variable, side, delay, rest = match.groups()
            if variable not in helpers:
                fail('unknown budget variable $%s' % variable)
            clock = helpers[variable]
            sign = '+' if command == 'set_input_delay' else '-'
            line = '%s%s -clock %s %s [expr {%s %s $%s_arrival}] %s' % (
                indent, command, clock, side, delay, sign, clock, rest)

        output.append(line)

    text = '\n'.join(output).rstrip() + '\n'
    for word in ('at_mean_arrival', 'mean_clock_arrival', '::env(', '{*}$'):
        if word in text:
            fail('%s is left in the SDC' % word)
    if re.search(r'^\s*source\s', text, re.M):
        fail('a source command is left in the SDC')
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('sdc', help="the mode's SDC in constraints/")
    parser.add_argument('--arrivals', required=True, help='mean clock arrivals, one "clock ns" a line')
    parser.add_argument('--corner', required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--root', default='.')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        fail('%s is missing' % args.sdc)
    arrivals = read_arrivals(args.arrivals)
    body = convert(expand(args.sdc, args.root), arrivals, args)
    header = ('# Generated by scripts/handoff_sdc.py from %s for the %s mode at %s. Do not edit.\n'
              % (args.sdc, args.mode, args.corner))
    with open(args.out + '.new', 'w') as out:
        out.write(header + body)
    os.replace(args.out + '.new', args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
