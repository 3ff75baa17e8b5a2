#!/usr/bin/env python3
"""SLVT share of a layout"""

import argparse
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r'^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$')
FLAVOURS = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT', 'SRAM': 'SRAM'}
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')


# Count the masters in the COMPONENTS section
def read_components(path):
    masters = Counter()
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                declared = int(line.split()[1])
                break
        else:
            raise ValueError('no COMPONENTS section')
        for line in handle:
            if line.startswith('END COMPONENTS'):
                break
            words = line.split()
            if words and words[0] == '-':
                if len(words) < 3:
                    raise ValueError(f'unparsed component line: {line.strip()}')
                masters[words[2]] += 1
        else:
            raise ValueError('COMPONENTS section has no end')
    if sum(masters.values()) != declared:
        raise ValueError(f'COMPONENTS declares {declared} instances, {sum(masters.values())} read')
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--limit', type=float, default=35.0, help='largest SLVT share in percent')
    parser.add_argument('--macro', action='append', default=[], help='master that is no standard cell')
    parser.add_argument('--report', help='file for the figures')
    args = parser.parse_args()

    # Read the layout
    print(f'vt share: reading {args.def_file}', flush=True)
    try:
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f'vt share: {error}')
        print('FAIL vt share: the layout could not be read')
        return 1
    print(f'vt share: {sum(masters.values())} instances of {len(masters)} masters', flush=True)

    # Sort the instances by flavour
    logic = Counter()
    physical = Counter()
    macros = 0
    unknown = []
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if match:
            flavour = FLAVOURS[match.group(2)]
            if match.group(1).startswith(PHYSICAL):
                physical[flavour] += count
            else:
                logic[flavour] += count
        elif master in args.macro:
            macros += count
        else:
            unknown.append(master)
    if unknown:
        print(f'vt share: masters of no known flavour: {" ".join(sorted(unknown)[:8])}')
        print('FAIL vt share: unknown masters in the layout')
        return 1

    # Share of the logic cells
    # Fill, decap and tap cells carry no function, so they are counted apart and left out of the share.
    total = sum(logic.values())
    if total == 0:
        print('FAIL vt share: no standard cells in the layout')
        return 1
    share = 100.0 * logic['SLVT'] / total
    all_cells = total + sum(physical.values())
    share_all = 100.0 * (logic['SLVT'] + physical['SLVT']) / all_cells
    lines = [
        f'def {args.def_file}',
        f'logic_cells {total}',
    ]
    lines += [f'logic_cells_{flavour} {logic[flavour]}' for flavour in sorted(logic)]
    lines += [
        f'physical_cells {sum(physical.values())}',
        f'macros {macros}',
        f'slvt_share_pct {share:.2f}',
        f'slvt_share_with_physical_pct {share_all:.2f}',
        f'slvt_share_limit_pct {args.limit:.2f}',
    ]
    for line in lines:
        print(f'vt share: {line}')
    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')

    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'{verdict} vt share: SLVT {share:.2f}% of {total} logic cells, limit {args.limit:.0f}%')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
