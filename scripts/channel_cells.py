#!/usr/bin/env python3
"""Cells in the read channels by unit"""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from region_picture import PHYSICAL, assign_regions, read_def, read_sizes  # noqa: E402

NAMED_UNITS = ('u_solver', 'u_synth', 'u_buffer', 'u_gram', 'u_ingest', 'u_regs', 'u_status')
COLOURS = ('north_east', 'east', 'channel', 'west', 'north_west', 'none')


def say(text):
    print(f'channel cells: {text}', flush=True)


# Unit of a cell by its name, or the kind of cell that synthesis and the layout stages name
def name_class(name):
    unit = name.split('.', 1)[0]
    if unit in NAMED_UNITS:
        return unit
    if name.startswith('hold'):
        return 'hold'
    if name.startswith(('clkbuf', 'clk_reg_delay')):
        return 'clock'
    return 'unnamed'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True, help='floorplan.json written by the floorplan stage')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--halo', type=float, required=True, help='macro halo in um, taken off each side of a channel')
    parser.add_argument('--report', required=True)
    parser.add_argument('--passes', type=int, default=12)
    args = parser.parse_args()

    # Read the layout and colour the cells as the README picture does
    floorplan = json.load(open(args.floorplan))
    sizes = read_sizes(args.lef)
    say(f'reading {args.def_file}')
    _, cells, nets = read_def(args.def_file, want_nets=True)
    logic = {name: entry for name, entry in cells.items() if not PHYSICAL.match(entry[0])}
    missing = sorted({master for master, x, y in logic.values() if master not in sizes})
    if missing:
        raise SystemExit(f'channel cells: no LEF size for {missing[:5]}')
    region_of, named = assign_regions(logic, nets, floorplan['regions'], args.passes)
    say(f'{len(logic)} logic cells, {named} in a region by name, {len(region_of) - named} by their nets')

    channels = sorted(region for region in floorplan['regions'] if region.startswith('channel_'))
    if len(channels) != 3:
        raise SystemExit(f'channel cells: {len(channels)} channels in {args.floorplan}, 3 expected')

    # Sort the cells into channel halves by their centre
    counts = defaultdict(Counter)
    colours = defaultdict(Counter)
    areas = defaultdict(Counter)
    boxes = {}
    for channel in channels:
        x0, y0, x1, y1 = floorplan['regions'][channel]['box']
        middle = (y0 + y1) / 2
        boxes[channel, 'lower'] = (x0, y0, x1, middle)
        boxes[channel, 'upper'] = (x0, middle, x1, y1)
    for name, (master, x, y) in logic.items():
        width, height = sizes[master]
        if height > 5:
            continue
        centre_x = x + width / 2
        centre_y = y + height / 2
        for key, (x0, y0, x1, y1) in boxes.items():
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                unit = name_class(name)
                colour = region_of.get(name) or 'none'
                counts[key][unit] += 1
                colours[key][colour] += 1
                areas[key]['all'] += width * height
                areas[key][colour] += width * height
                break

    # Find where the solver's cells stand, by region box or channel half
    solver_area = Counter()
    for name, (master, x, y) in logic.items():
        width, height = sizes[master]
        if height > 5 or region_of.get(name) != 'north_east':
            continue
        centre_x = x + width / 2
        centre_y = y + height / 2
        place = next((f'{channel}_{half}' for (channel, half), (x0, y0, x1, y1) in boxes.items()
                      if x0 <= centre_x < x1 and y0 <= centre_y < y1), None)
        if place is None:
            place = next((region for region, entry in floorplan['regions'].items()
                          if entry['box'][0] <= centre_x < entry['box'][2]
                          and entry['box'][1] <= centre_y < entry['box'][3]), 'outside')
        solver_area[place] += width * height

    # Find the read-data registers of each slot and word
    # Row bits 64 w to 64 w + 63 come from word w.
    read_registers = defaultdict(list)
    for name, (master, x, y) in logic.items():
        match = re.match(r'u_buffer\.channel_row\[(\d)\]\[(\d+)\]', name)
        if match:
            width, height = sizes[master]
            read_registers[int(match.group(1)), int(match.group(2)) // 64].append((x + width / 2, y + height / 2))
    if len(read_registers) != 9:
        raise SystemExit(f'channel cells: read-data registers of {len(read_registers)} slot and word pairs, 9 expected')

    # Write one line a channel half
    with open(args.report, 'w') as report:
        report.write(f'def {args.def_file}\n')
        for (slot, word), places in sorted(read_registers.items()):
            x0, y0, x1, y1 = floorplan['regions'][f'channel_{slot}']['box']
            middle = (y0 + y1) / 2
            own = sum(1 for x, y in places if x0 <= x < x1 and y0 <= y < y1)
            lower = sum(1 for x, y in places if y < middle)
            line = (f'read_registers slot {slot} word {word} count {len(places)} in_own_channel {own} '
                    f'lower_half {lower} median_x_um {statistics.median(x for x, y in places):.1f} '
                    f'median_y_um {statistics.median(y for x, y in places):.1f}')
            report.write(line + '\n')
            say(line)
        total = sum(solver_area.values())
        for place, area in sorted(solver_area.items()):
            line = f'solver_colour_in {place} area_um2 {area:.1f} share_pct {100 * area / total:.1f}'
            report.write(line + '\n')
            say(line)
        for (channel, half), (x0, y0, x1, y1) in sorted(boxes.items()):
            rows = (x1 - x0 - 2 * args.halo) * (y1 - y0)
            total = sum(counts[channel, half].values())
            by_name = ' '.join(f'{unit} {counts[channel, half][unit]}'
                               for unit in NAMED_UNITS + ('hold', 'clock', 'unnamed'))
            by_colour = ' '.join(f'{colour} {colours[channel, half][colour]}' for colour in COLOURS)
            area = areas[channel, half]
            line = (f'{channel} {half} box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} cells {total} '
                    f'area_um2 {area["all"]:.1f} density_pct {100 * area["all"] / rows:.1f} '
                    f'solver_colour_area_pct {100 * area["north_east"] / max(area["all"], 1e-9):.1f} '
                    f'name {by_name} colour {by_colour}')
            report.write(line + '\n')
            say(line)
        report.write('end\n')
    say(f'written {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
