#!/usr/bin/env python3
"""Copy of a Liberty view with the arcs of some timing types moved"""

import argparse
import re
import sys

TABLES = re.compile(r'\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(')


# Read the timing types and their shifts in ps
def read_case(path):
    shifts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f'{path}: expected a timing type and a shift: {line.strip()}')
            shifts[words[0]] = float(words[1])
    if not shifts:
        raise ValueError(f'{path}: no shift')
    return shifts


# Move every value of the delay and constraint tables in one timing group
def shift_group(lines, shifts):
    kind = next((found.group(1) for found in (re.search(r'timing_type\s*:\s*(\w+)', line) for line in lines)
                 if found), None)
    if kind not in shifts:
        return lines, False
    shift = shifts[kind]
    moved = []
    in_table = False
    for line in lines:
        if TABLES.match(line):
            in_table = True
        elif in_table and '}' in line:
            in_table = False
        elif in_table and 'index_' not in line:
            line = re.sub(r'"([^"]*)"',
                          lambda found: '"' + ','.join(f'{float(value) + shift:g}'
                                                       for value in found.group(1).split(',')) + '"', line)
        moved.append(line)
    return moved, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True)
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()
    shifts = read_case(args.case)

    # Collect each timing group whole, then move it if its type is listed
    output = []
    group = None
    depth = 0
    moved = 0
    with open(args.source) as handle:
        for line in handle:
            if group is None:
                if re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
                    group = [line]
                    depth = 1
                else:
                    output.append(line)
                continue
            group.append(line)
            depth += line.count('{') - line.count('}')
            if depth == 0:
                lines, changed = shift_group(group, shifts)
                output.extend(lines)
                moved += changed
                group = None
    if group is not None or not moved:
        print(f'liberty shift: FAIL, {"an open timing group" if group else "no timing group moved"} in {args.source}')
        return 1
    with open(args.target, 'w') as handle:
        handle.writelines(output)
    listed = ', '.join(f'{kind} by {shift:+g} ps' for kind, shift in shifts.items())
    print(f'liberty shift: moved {moved} timing groups ({listed}) into {args.target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
