#!/usr/bin/env python3
"""Frozen except list of a functional ECO configuration"""

import argparse
import re
import sys
import tomllib

WIDTH = 118
GENERATED = [
    '# The names in the except list are written by scripts/frozen_except.py from removed.txt, the list of cells that',
    '# the functional ECO took out, and make peak fails when they differ from it. Only the patterns are kept by hand.',
]


def say(text):
    print(f'frozen except: {text}', flush=True)


def is_pattern(entry):
    return any(character in entry for character in '*?[')


# Read the ECO's list, one instance name a line
def read_removed(path):
    try:
        lines = open(path).read().split('\n')
    except FileNotFoundError:
        say(f'FAIL no list of removed cells at {path}')
        return None
    return [line.strip() for line in lines if line.strip()]


# Find the except array of the [frozen] table, and the generated comment above it
def find_except(lines, path):
    section = None
    for index, line in enumerate(lines):
        header = re.match(r'^\[(\w+)\]\s*$', line)
        if header:
            section = header.group(1)
        elif section == 'frozen' and re.match(r'^except\s*=\s*\[', line):
            end = index
            while not lines[end].rstrip().endswith(']'):
                end += 1
                if end == len(lines):
                    raise SystemExit(f'frozen except: the except list of {path} is not closed')
            start = index
            if lines[max(0, index - len(GENERATED)):index] == GENERATED:
                start = index - len(GENERATED)
            return start, end
    raise SystemExit(f'frozen except: {path} has no except list in [frozen]')


# Write the array as the configurations hold it, wrapped at the line width
def format_except(entries):
    rows = []
    row = '   '
    for position, entry in enumerate(entries):
        item = f' "{entry}"' + (',' if position < len(entries) - 1 else '')
        if len(row) + len(item) > WIDTH:
            rows.append(row)
            row = '   '
        row += item
    rows.append(row)
    return ['except = ['] + rows + [']']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--removed', required=True, help='removed.txt beside the ECO database')
    parser.add_argument('--config', required=True, help='the sign-off configuration of the ECO revision')
    parser.add_argument('--write', action='store_true', help='write the names into the configuration')
    args = parser.parse_args()

    removed = read_removed(args.removed)
    if removed is None:
        return 1
    with open(args.config, 'rb') as handle:
        frozen = tomllib.load(handle).get('frozen', {})
    listed = frozen.get('except', [])
    patterns = [entry for entry in listed if is_pattern(entry)]
    names = [entry for entry in listed if not is_pattern(entry)]
    say(f'{args.config}: {len(patterns)} patterns and {len(names)} names, {args.removed}: {len(removed)} cells')

    # Rewrite the names and keep the patterns
    if args.write:
        lines = open(args.config).read().split('\n')
        start, end = find_except(lines, args.config)
        lines[start:end + 1] = GENERATED + format_except(patterns + sorted(set(removed)))
        with open(args.config, 'w') as handle:
            handle.write('\n'.join(lines))
        say(f'written {len(set(removed))} names into {args.config}')
        return 0

    # Compare the names with the ECO's list
    failed = False
    lines = open(args.config).read().split('\n')
    start, end = find_except(lines, args.config)
    if lines[start:start + len(GENERATED)] != GENERATED:
        say(f'FAIL {args.config} lacks the comment that marks its except list as generated')
        failed = True
    unmatched = sorted(set(removed) - set(names))
    stale = sorted(set(names) - set(removed))
    doubled = sorted({name for name in names if names.count(name) > 1})
    if unmatched:
        say(f'FAIL removed but not listed: {" ".join(unmatched)}')
    if stale:
        say(f'FAIL listed but not removed: {" ".join(stale)}')
    if doubled:
        say(f'FAIL listed twice: {" ".join(doubled)}')
    if names != sorted(names):
        say('FAIL the names are not in the order that the generator writes')
        failed = True
    if unmatched or stale or doubled or failed:
        say(f'{args.config} differs from {args.removed}, write it again with --write')
        return 1
    say(f'PASS the {len(names)} names of {args.config} are the cells that the ECO removed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
