#!/usr/bin/env python3
# Liberty of the spare gates, with areas that count cells

import argparse
import gzip
import re

# Every spare costs one cell, the scarce XOR gates cost two, and inverters half.
COSTS = {'XOR2x1': 2.0, 'XNOR2x1': 2.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', nargs='+', required=True, help='spare gate masters')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    header = None
    bodies = {}
    for path in arguments.liberty:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        first = re.search(r'\n\s*cell\s*\(', text)
        if header is None:
            header = text[:first.start()].replace('library (', 'library (eco_spares_', 1)
            header = re.sub(r'library \(eco_spares_\s*', 'library (eco_spares_', header)
        for match in re.finditer(r'\n(\s*)cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(2)
            if name not in arguments.cells or name in bodies:
                continue
            depth = 1
            position = match.end()
            while depth:
                open_at = text.find('{', position)
                close_at = text.find('}', position)
                if open_at != -1 and open_at < close_at:
                    depth += 1
                    position = open_at + 1
                else:
                    depth -= 1
                    position = close_at + 1
            body = text[match.start():position]
            base = name.rsplit('_ASAP7', 1)[0]
            body = re.sub(r'(\n\s*area\s*:\s*)[0-9.eE+-]+', lambda found: found.group(1) + str(COSTS.get(base, 1.0)), body, count=1)
            bodies[name] = body
    missing = set(arguments.cells) - set(bodies)
    if missing:
        raise SystemExit('spare_library: no Liberty for ' + ', '.join(sorted(missing)))
    with open(arguments.out, 'w') as handle:
        handle.write(header)
        for name in arguments.cells:
            handle.write(bodies[name] + '\n')
        handle.write('}\n')
    print(f'spare_library: {len(bodies)} cells written to {arguments.out}')


if __name__ == '__main__':
    main()
