#!/usr/bin/env python3
"""Cells touched by ECO rounds"""

import argparse
import re
import sys

CELL_NAME = re.compile(r'^(\w+?)_ASAP7_75t_(L|SL|R)$')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', re.S | re.M)
PLACEMENT = re.compile(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')


# Read the logic cells and macros of a layout
def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise ValueError(f'{path}: no COMPONENTS section')
    cells = {}
    count = 0
    for match in COMPONENT.finditer(section.group(2)):
        count += 1
        name, master, rest = match.groups()
        if master.startswith(PHYSICAL):
            continue
        place = PLACEMENT.search(rest)
        if not place:
            raise ValueError(f'{path}: {name} has no placement')
        cells[name] = (master, place.groups())
    if count != int(section.group(1)):
        raise ValueError(f'{path}: COMPONENTS declares {section.group(1)} instances, {count} read')
    return cells


# Strip the threshold from a master's name
def size_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


# Sort the differences between two layouts
def compare(old, new):
    kinds = {'added': 0, 'removed': 0, 'resized': 0, 'vt_swapped': 0, 'moved': 0}
    for name, (master, place) in new.items():
        if name not in old:
            kinds['added'] += 1
            continue
        old_master, old_place = old[name]
        if old_master != master:
            kinds['resized' if size_of(old_master) != size_of(master) else 'vt_swapped'] += 1
        elif old_place != place:
            kinds['moved'] += 1
    kinds['removed'] = sum(1 for name in old if name not in new)
    kinds['touched'] = sum(kinds.values())
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--step', nargs=4, action='append', required=True,
                        metavar=('NAME', 'KIND', 'START_DEF', 'END_DEF'),
                        help='a step from START_DEF to END_DEF, of KIND timing or functional')
    parser.add_argument('--base-instances', type=int, required=True, help='instances that the limit is a share of')
    parser.add_argument('--limit', type=float, default=3.0, help='largest share of the timing steps in percent')
    parser.add_argument('--report', help='file for the figures')
    args = parser.parse_args()

    # Compare each step's layouts
    layouts = {}
    lines = []
    timing_total = 0
    for name, kind, start, end in args.step:
        if kind not in ('timing', 'functional'):
            print(f'touched: step {name} has kind {kind}, not timing or functional')
            print('FAIL touched: the steps could not be read')
            return 1
        try:
            for path in (start, end):
                if path not in layouts:
                    print(f'touched: reading {path}', flush=True)
                    layouts[path] = read_cells(path)
        except (OSError, ValueError) as error:
            print(f'touched: {error}')
            print('FAIL touched: a layout could not be read')
            return 1
        kinds = compare(layouts[start], layouts[end])
        if kind == 'timing':
            timing_total += kinds['touched']
        figures = ' '.join(f'{key} {value}' for key, value in kinds.items())
        lines.append(f'step {name} {kind} {figures}')

    # Hold the timing steps to their share of the base
    share = 100.0 * timing_total / args.base_instances
    lines += [
        f'timing_touched {timing_total}',
        f'base_instances {args.base_instances}',
        f'timing_touched_pct {share:.2f}',
        f'limit_pct {args.limit:.2f}',
    ]
    for line in lines:
        print(f'touched: {line}')
    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'{verdict} touched: timing rounds {timing_total} cells, {share:.2f}% of {args.base_instances},'
          f' limit {args.limit:.1f}%')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
