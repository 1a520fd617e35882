#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Writes a copy of a netlist with two scan links swapped.')
    parser.add_argument('netlist')
    parser.add_argument('--chains', required=True, help='chain list from scan_chains.py')
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--positions', type=int, nargs=2, default=(100, 500))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    chain = json.load(open(args.chains))['chains'][args.chain]['flops']
    names = [chain[position] for position in args.positions]
    text = open(args.netlist).read()
    statements = []
    for name in names:
        escaped = re.escape('\\' + name + ' ') if not re.fullmatch(r'[A-Za-z_]\w*', name) else re.escape(name) + r'\s'
        match = re.search(r'\s' + escaped + r'\s*\((.*?)\);', text, re.S)
        if not match:
            sys.exit('%s not found' % name)
        statements.append(match)
    links = [re.search(r'\.SCD\(([^()]*)\)', match.group(0)).group(1) for match in statements]
    pieces = []
    last = 0
    for match, link in sorted(zip(statements, reversed(links)), key=lambda pair: pair[0].start()):
        pieces.append(text[last:match.start()])
        pieces.append(re.sub(r'\.SCD\([^()]*\)', '.SCD(%s)' % link.replace('\\', '\\\\'), match.group(0)))
        last = match.end()
    pieces.append(text[last:])
    open(args.out, 'w').write(''.join(pieces))
    print('chain %d: SCD of %s and %s swapped' % (args.chain, names[0], names[1]))


if __name__ == '__main__':
    main()
