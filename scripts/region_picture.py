#!/usr/bin/env python3
"""Floorplan picture with cells coloured by unit region"""

import argparse
import json
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import numpy

# Region colours
# Cells that belong to no region (clock tree, port buffers far from any unit) are grey.
COLOURS = {
    'west': (52, 101, 164),
    'north_west': (117, 80, 123),
    'north_east': (206, 92, 0),
    'north': (206, 92, 0),
    'west_solver': (245, 160, 60),
    'east': (78, 154, 6),
    'channel': (204, 0, 0),
    None: (150, 150, 150),
}
BACKGROUND = (255, 255, 255)
CORE = (244, 244, 244)
MACRO_FILL = (214, 214, 214)
MACRO_EDGE = (60, 60, 60)
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
LARGE_NET = 64
SUPERSAMPLE = 4


def say(text):
    print(f'picture: {text}', flush=True)


def plain(name):
    return name.replace('\\', '')


# Read cell sizes from the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
    return sizes


# Read the die, the placed cells and each cell's nets from the DEF
def read_def(path, want_nets):
    die = None
    units = 1000
    cells = {}
    nets = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                die = [number / units for number in numbers[:4]]
            elif words[0] == 'COMPONENTS':
                section = 'components'
            elif words[0] == 'NETS' and want_nets:
                section = 'nets'
            continue
        if words[0] == 'END':
            section = None
            continue
        if section == 'components':
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[plain(name)] = (master, int(x) / units, int(y) / units)
        elif section == 'nets':
            if words[0] == '-':
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and ('+' in words or line.rstrip().endswith(';')):
                text = ''.join(statement).split('+')[0]
                members = [plain(inst) for inst, pin in CONNECTION.findall(text) if inst != 'PIN']
                if 1 < len(members) <= LARGE_NET:
                    nets.append(members)
                statement = []
    if die is None:
        raise ValueError(f'{path} has no DIEAREA')
    return die, cells, nets


# Give each cell its unit's region, by name where synthesis kept the unit, else by the most common region of its nets
def assign_regions(cells, nets, regions, passes):
    prefixes = []
    for region, entry in regions.items():
        kind = 'channel' if region.startswith('channel') else region
        for unit in entry['units']:
            prefixes.append((unit, kind))
    prefixes.sort(key=lambda item: -len(item[0]))
    region_of = {}
    for name in cells:
        for unit, kind in prefixes:
            if name.startswith(unit) and name[len(unit):len(unit) + 1] in ('.', '[', '$', ''):
                region_of[name] = kind
                break
    named = len(region_of)
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].append(members)
    for number in range(passes):
        found = {}
        for name in cells:
            if name in region_of or name not in neighbours:
                continue
            votes = Counter(region_of[other] for members in neighbours[name] for other in members
                            if other != name and other in region_of)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        region_of.update(found)
        say(f'pass {number + 1} gave {len(found)} cells a region')
    return region_of, named


# Write an RGB array as PNG
def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows, 9))
                     + chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True, help='floorplan.json written by the floorplan stage')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=480)
    parser.add_argument('--passes', type=int, default=12)
    parser.add_argument('--spares', action='store_true', help='mark the spare clusters (cells named spare_*)')
    parser.add_argument('--used', help='metal-fix patch whose spare cells are marked as used')
    args = parser.parse_args()
    start = time.time()

    # Read the layout
    floorplan = json.load(open(args.floorplan))
    sizes = read_sizes(args.lef)
    say(f'reading {args.def_file}')
    die, cells, nets = read_def(args.def_file, want_nets=True)
    missing = sorted({master for master, x, y in cells.values() if master not in sizes})
    if missing:
        raise SystemExit(f'picture: no LEF size for {missing[:5]}')
    logic = {name: entry for name, entry in cells.items() if not PHYSICAL.match(entry[0])}
    say(f'{len(cells)} placed instances, {len(logic)} without fill, decap and tap cells, {len(nets)} nets read')

    # Colour the cells by region
    region_of, named = assign_regions(logic, nets, floorplan['regions'], args.passes)
    say(f'{named} cells placed in a region by name, {len(region_of) - named} by their nets, '
        f'{len(logic) - len(region_of)} left grey')

    # Draw at a finer scale, then average down
    width = args.width * SUPERSAMPLE
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.empty((height, width, 3), dtype=numpy.float32)
    image[:] = BACKGROUND

    def box(x0, y0, x1, y1):
        left = int(round((x0 - die[0]) * scale))
        right = max(left + 1, int(round((x1 - die[0]) * scale)))
        top = height - max(1, int(round((y1 - die[1]) * scale)))
        bottom = height - int(round((y0 - die[1]) * scale))
        return slice(max(top, 0), max(bottom, top + 1)), slice(max(left, 0), right)

    core = floorplan['core']
    image[box(*core)] = CORE
    macros = []
    for name, (master, x, y) in logic.items():
        width_um, height_um = sizes[master]
        if height_um > 5:
            macros.append((x, y, x + width_um, y + height_um))
            continue
        image[box(x, y, x + width_um, y + height_um)] = COLOURS[region_of.get(name)]
    for x0, y0, x1, y1 in macros:
        image[box(x0, y0, x1, y1)] = MACRO_FILL
    small = image.reshape(height // SUPERSAMPLE, SUPERSAMPLE, args.width, SUPERSAMPLE, 3).mean(axis=(1, 3)) \
        if height % SUPERSAMPLE == 0 else image[:height - height % SUPERSAMPLE].reshape(
            height // SUPERSAMPLE, SUPERSAMPLE, args.width, SUPERSAMPLE, 3).mean(axis=(1, 3))

    # Outline the macros, the regions and the die at the final scale
    scale /= SUPERSAMPLE
    height = small.shape[0]

    def outline(x0, y0, x1, y1, colour):
        left = int((x0 - die[0]) * scale)
        right = min(args.width - 1, int((x1 - die[0]) * scale))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
        small[top:bottom + 1, left] = colour
        small[top:bottom + 1, right] = colour
        small[top, left:right + 1] = colour
        small[bottom, left:right + 1] = colour

    for region, entry in floorplan['regions'].items():
        kind = 'channel' if region.startswith('channel') else region
        outline(*entry['box'], COLOURS[kind])
    for macro in macros:
        outline(*macro, MACRO_EDGE)
    outline(*die, (0, 0, 0))

    # Mark the spare clusters, and the clusters of a metal fix's spare cells
    def mark(x, y, half, colour):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        small[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = colour

    if args.spares:
        clusters = defaultdict(list)
        for name, (master, x, y) in logic.items():
            match = re.match(r'^spare_(\d+)_', name)
            if match:
                clusters[match.group(1)].append((x, y))
        used = set()
        if args.used:
            for line in open(args.used):
                match = re.match(r'^connect (spare_(\d+)_\w+) ', line)
                if match:
                    used.add(match.group(2))
        for cluster, points in sorted(clusters.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            mark(x, y, 2 if cluster in used else 1, (230, 0, 230) if cluster in used else (0, 0, 0))
        say(f'{len(clusters)} spare clusters marked, {len(used)} of them used')
    write_png(args.png, numpy.clip(small + 0.5, 0, 255).astype(numpy.uint8))
    say(f'written {args.png}, {args.width} x {height} pixels, {len(macros)} macros, in {time.time() - start:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
