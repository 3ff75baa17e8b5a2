#!/usr/bin/env python3
"""Congestion map of the macro field"""

import argparse
import csv
import json
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from region_picture import write_png  # noqa: E402

# Usage in steps of 10%, the last for full gcells
STEPS = numpy.array([
    (250, 250, 250), (222, 235, 247), (198, 219, 239), (158, 202, 225), (107, 174, 214),
    (253, 208, 162), (253, 174, 107), (253, 141, 60), (230, 85, 13), (166, 54, 3), (120, 0, 120),
], dtype=numpy.uint8)
MACRO_EDGE = (40, 40, 40)
CHANNEL_EDGE = (204, 0, 0)
GAP = 8


def say(text):
    print(f'congestion picture: {text}', flush=True)


# Read the gcell map written by channel_congestion.tcl
def read_map(path):
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        values = numpy.array([[float(value) for value in row] for row in rows])
    if not len(values):
        raise SystemExit(f'congestion picture: {path} has no gcell')
    layers = [name[:-len('_usage')] for name in header if name.endswith('_usage')]
    return header, values, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--map', required=True, help='congestion_map.csv')
    parser.add_argument('--floorplan', required=True, help='floorplan.json written by the floorplan stage')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF with the macros placed')
    parser.add_argument('--macro-size', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--panel', action='append', required=True, help='layers of one panel, such as M2,M3,M4')
    parser.add_argument('--bin', type=int, default=2, help='gcells a side of one pixel')
    parser.add_argument('--zoom', type=int, default=2, help='pixels a side of one square')
    parser.add_argument('--png', required=True)
    parser.add_argument('--max-kb', type=int, default=100)
    args = parser.parse_args()

    header, values, layers = read_map(args.map)
    floorplan = json.load(open(args.floorplan))
    say(f'{len(values)} gcells, layers {" ".join(layers)}')

    # Lay the gcells on a grid, summed over squares of --bin gcells and drawn --zoom pixels wide
    xs = numpy.unique(values[:, 0])
    ys = numpy.unique(values[:, 1])
    column = numpy.searchsorted(xs, values[:, 0])
    row = len(ys) - 1 - numpy.searchsorted(ys, values[:, 1])
    columns = len(xs) // args.bin
    rows = len(ys) // args.bin
    keep = (column < columns * args.bin) & (row < rows * args.bin)
    x0, x1 = values[:, 0].min(), values[keep, 2].max()
    y1 = values[:, 3].max()
    y0 = values[keep, 1].min()
    scale_x = args.zoom * columns / (x1 - x0)
    scale_y = args.zoom * rows / (y1 - y0)

    def to_pixel(x, y):
        return int((x - x0) * scale_x), int((y1 - y) * scale_y)

    def binned(numbers):
        grid = numpy.zeros((rows * args.bin, columns * args.bin))
        grid[row[keep], column[keep]] = numbers[keep]
        return grid.reshape(rows, args.bin, columns, args.bin).sum(axis=(1, 3))

    # Read the macro places from the DEF
    macros = []
    for line in open(args.def_file):
        words = line.split()
        if len(words) > 2 and words[0] == '-' and words[2].startswith('fakeram'):
            at = words.index('(')
            x, y = int(words[at + 1]) / 1000, int(words[at + 2]) / 1000
            macros.append((x, y, x + args.macro_size[0], y + args.macro_size[1]))
    if len(macros) != 18:
        raise SystemExit(f'congestion picture: {len(macros)} macros in {args.def_file}, 18 expected')

    def outline(image, box, colour):
        left, bottom = to_pixel(box[0], box[1])
        right, top = to_pixel(box[2], box[3])
        right = min(right, image.shape[1] - 1)
        bottom = min(bottom, image.shape[0] - 1)
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour

    # Draw one panel a layer group, side by side
    panels = []
    for panel in args.panel:
        names = panel.split(',')
        missing = [name for name in names if name not in layers]
        if missing:
            raise SystemExit(f'congestion picture: no layer {missing} in {args.map}')
        usage = binned(sum(values[:, header.index(f'{name}_usage')] for name in names))
        capacity = binned(sum(values[:, header.index(f'{name}_capacity')] for name in names))
        share = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), 1.0)
        say(f'panel {panel}: usage {100 * usage.sum() / capacity.sum():.1f}%, '
            f'{int((share >= 1).sum())} squares full')
        share = numpy.repeat(numpy.repeat(share, args.zoom, axis=0), args.zoom, axis=1)
        image = STEPS[numpy.minimum((share * 10).astype(int), 10)]
        for macro in macros:
            outline(image, macro, MACRO_EDGE)
        for region, entry in floorplan['regions'].items():
            if region.startswith('channel'):
                outline(image, entry['box'], CHANNEL_EDGE)
        panels.append(image)

    # Add a scale of the steps under the panels
    width = sum(panel.shape[1] for panel in panels) + GAP * (len(panels) - 1)
    height = panels[0].shape[0]
    picture = numpy.full((height + 3 * GAP, width, 3), 255, dtype=numpy.uint8)
    left = 0
    for panel in panels:
        picture[:height, left:left + panel.shape[1]] = panel
        left += panel.shape[1] + GAP
    box = width // (2 * len(STEPS))
    for number, colour in enumerate(STEPS):
        picture[height + GAP:height + 2 * GAP, number * box:(number + 1) * box] = colour
    write_png(args.png, picture)
    size = Path(args.png).stat().st_size // 1024
    say(f'written {args.png}, {width} x {picture.shape[0]} pixels, {size} KB')
    if size > args.max_kb:
        raise SystemExit(f'congestion picture: {args.png} is over {args.max_kb} KB')
    return 0


if __name__ == '__main__':
    sys.exit(main())
