#!/usr/bin/env python3
"""Bad spare set for the spare check"""

import argparse
import json
import math
import re
import sys

MISSING = 'spare_12_nand1'
SWAPPED = ('spare_23_nand0', 'NAND2x1_ASAP7_75t_L', 'NAND2x2_ASAP7_75t_L')
CONNECTED = ('spare_34_low', 'spare_34_inv0', 'Y')
PLACED = re.compile(r'(    - (spare_(\d\d)_\w+) \S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    lines = open(args.def_file).read().split('\n')
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;$', '\n'.join(lines[:20]), re.M).group(1))
    channel = json.load(open(args.floorplan))['regions']['channel_1']['box']
    target = ((channel[0] + channel[2]) / 2 * units, (channel[1] + channel[3]) / 2 * units)

    # Find the cluster nearest to channel_1
    cells = {}
    for line in lines:
        match = PLACED.match(line)
        if match:
            cells.setdefault(match.group(3), []).append((int(match.group(4)), int(match.group(5))))
    if not cells:
        sys.exit('bad spares: no placed spare cells in ' + args.def_file)
    centres = {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for index, points in cells.items()}
    moved = min(centres, key=lambda index: math.dist(centres[index], target))
    if moved in (MISSING[6:8], SWAPPED[0][6:8], CONNECTED[0][6:8]):
        sys.exit(f'bad spares: cluster {moved} is nearest to channel_1 and already has a change')

    # Shift it whole into the channel by whole sites and pairs of rows, so that each cell keeps its orientation
    shift_x = round((target[0] - centres[moved][0]) / (0.054 * units)) * round(0.054 * units)
    shift_y = round((target[1] - centres[moved][1]) / (0.54 * units)) * round(0.54 * units)

    done = {'moved': 0, 'removed': 0, 'swapped': 0, 'unhooked': 0, 'connected': 0, 'count': 0}
    result = []
    section = None
    for line in lines:
        if re.match(r'(COMPONENTS|NETS) \d+ ;$', line):
            section = line.split()[0]
        match = PLACED.match(line)

        # Drop one cell and its pins from the tie net, keeping the component count true
        if match and match.group(2) == MISSING:
            done['removed'] += 1
            continue
        if section == 'COMPONENTS' and line.startswith('COMPONENTS '):
            line = f'COMPONENTS {int(line.split()[1]) - 1} ;'
            done['count'] += 1
        if section == 'NETS' and f'( {MISSING} ' in line:
            line, count = re.subn(r' ?\( ' + MISSING + r' \S+ \)', '', line)
            done['unhooked'] += count
            if not line.strip():
                continue

        # Move the cluster nearest to channel_1 into it
        if match and match.group(3) == moved:
            line = f'{match.group(1)}{int(match.group(4)) + shift_x} {int(match.group(5)) + shift_y}{match.group(6)}'
            done['moved'] += 1

        # Put a NAND2x2 in place of a NAND2x1
        if match and match.group(2) == SWAPPED[0] and f' {SWAPPED[1]} ' in line:
            line = line.replace(f' {SWAPPED[1]} ', f' {SWAPPED[2]} ', 1)
            done['swapped'] += 1

        # Connect a gate output to its cluster's tie net
        if section == 'NETS' and line.startswith(f'    - {CONNECTED[0]} '):
            line = line.replace(f'- {CONNECTED[0]} ', f'- {CONNECTED[0]} ( {CONNECTED[1]} {CONNECTED[2]} ) ', 1)
            done['connected'] += 1
        result.append(line)

    wanted = {'moved': 14, 'removed': 1, 'swapped': 1, 'connected': 1, 'count': 1}
    short = [f'{key} {done[key]} of {count}' for key, count in wanted.items() if done[key] != count]
    if short or done['unhooked'] < 1:
        sys.exit(f'bad spares: the case did not apply to {args.def_file}: {", ".join(short) or "no pin unhooked"}')
    open(args.out, 'w').write('\n'.join(result))
    print(f'bad spares: moved cluster {moved} by ({shift_x / units:.3f}, {shift_y / units:.3f}) um into channel_1')
    print(f'bad spares: removed {MISSING} and its {done["unhooked"]} pins on the tie net')
    print(f'bad spares: {SWAPPED[0]} made a {SWAPPED[2]}')
    print(f'bad spares: {CONNECTED[1]} {CONNECTED[2]} put on {CONNECTED[0]}')
    print(f'bad spares: wrote {args.out}')


if __name__ == '__main__':
    main()
