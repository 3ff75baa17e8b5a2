#!/usr/bin/env python3
"""Failing ends by unit and cause"""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ['slack_ps', 'start', 'end', 'unit', 'cause', 'stages', 'cell_ps', 'wire_ps', 'worst_fanout',
           'worst_stage_ps']
CAUSES = ('cell', 'wire', 'fanout', 'port')


# Read the ends that the path script wrote
def read_ends(path):
    ends = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != COLUMNS:
            raise ValueError(f'{path}: header is not {" ".join(COLUMNS)}')
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if len(words) != len(COLUMNS) or words[4] not in CAUSES:
                raise ValueError(f'{path}:{number}: unparsed line: {line.strip()}')
            ends.append(dict(zip(COLUMNS, words)))
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('paths', help='ends written by eco/paths.tcl')
    parser.add_argument('--report', help='file for the table')
    args = parser.parse_args()
    try:
        ends = read_ends(args.paths)
    except (OSError, ValueError) as error:
        print(f'path groups: {error}')
        return 1

    # Group the ends by unit, with lane, slot and pair indices taken out, and by cause
    groups = defaultdict(list)
    for end in ends:
        unit = re.sub(r'\[\d+\]', '[*]', end['unit'])
        groups[(unit, end['cause'])].append(float(end['slack_ps']))
    rows = sorted(groups.items(), key=lambda item: (min(item[1]), item[0]))
    width = max([len(unit) for unit, _ in groups] + [4])
    lines = [f'{"unit":<{width}}  cause   failing  listed  worst (ps)']
    for (unit, cause), slacks in rows:
        failing = sum(1 for slack in slacks if slack < 0)
        lines.append(f'{unit:<{width}}  {cause:<6}  {failing:>7}  {len(slacks):>6}  {min(slacks):>10.1f}')
    failing = sum(1 for end in ends if float(end['slack_ps']) < 0)
    worst = f'{min(float(end["slack_ps"]) for end in ends):>10.1f}' if ends else f'{"none":>10}'
    lines.append(f'{"all":<{width}}  {"":<6}  {failing:>7}  {len(ends):>6}  {worst}')
    print('\n'.join(lines))
    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
