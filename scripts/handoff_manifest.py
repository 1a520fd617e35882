#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', nargs=3, action='append', required=True, metavar=('NAME', 'FILE', 'SOURCE'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rows = []
    faults = 0
    for name, path, source in args.view:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print('FAIL: view %s (%s) is missing or empty' % (name, path))
            faults += 1
            continue
        rows.append([name, os.path.basename(path), source, os.path.getsize(path), digest(path)])
    if faults:
        return 1
    with open(args.out + '.new', 'w', newline='') as out:
        writer = csv.writer(out, lineterminator='\n')
        writer.writerow(['view', 'file', 'source', 'bytes', 'sha256'])
        writer.writerows(rows)
    os.replace(args.out + '.new', args.out)
    print('%d views in %s' % (len(rows), args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
