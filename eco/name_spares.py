#!/usr/bin/env python3
# Give the spare flip-flops of a netlist the names of the registers that they hold

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spares', required=True, help='report of the spares taken')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    names = {}
    with open(arguments.spares) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith('#') or len(fields) < 3 or not fields[1].startswith('DFF'):
                continue
            names[fields[2]] = fields[0]
    with open(arguments.netlist) as handle:
        text = handle.read()
    for spare, register in names.items():
        text, count = re.subn(r'(?<![\w\\])' + re.escape(spare) + r'(?=\s*\()', lambda _: '\\' + register + ' ', text)
        if count != 1:
            sys.exit(f'name_spares: {spare} appears {count} times as an instance, not once')
    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(f'name_spares: {len(names)} spare flip-flops named after their registers')


if __name__ == '__main__':
    main()
