#!/usr/bin/env python3
"""Write tile vectors and expected streams for the read-side unit test."""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import cre_model as model


def random_tile(generator, index):
    # choose a scene: fitted, wild weights, or flat
    kind = index % 4
    references = generator.integers(0, 1024, size=(1024, 6))
    if kind == 0:
        weights = [int(value) for value in generator.integers(-20000, 20000, size=6)]
        offset = int(generator.integers(-3000, 3000))
    elif kind == 1:
        weights = [int(value) for value in generator.integers(model.FIXED_MIN, model.FIXED_MAX + 1, size=6)]
        offset = int(generator.integers(model.FIXED_MIN, model.FIXED_MAX + 1))
    elif kind == 2:
        weights = [model.FIXED_MIN, model.FIXED_MAX, 0, 1, -1, model.FIXED_MAX]
        offset = model.FIXED_MAX if index % 8 == 2 else model.FIXED_MIN
    else:
        weights = [5461] * 6
        offset = int(generator.integers(-200, 200))

    # fit the test die to the scene, with noise and a few defects
    prediction = references @ np.asarray(weights, dtype=np.int64) / (1 << 15) + offset / 16.0
    test = np.clip(np.rint(prediction + generator.normal(0, 3, size=1024)), 0, 1023).astype(np.int64)
    defects = generator.integers(0, 1024, size=5)
    test[defects] = generator.integers(0, 1024, size=5)
    pixels = np.column_stack([test, references])

    config = model.Config(thresh_pos=int(generator.integers(0, 1024)), thresh_neg=int(generator.integers(0, 1024)))
    if index % 5 == 0:
        config = model.Config(thresh_pos=8, thresh_neg=8)
    return model_tile(generator, pixels, weights, offset, config)


def model_tile(generator, pixels, weights, offset, config):
    """A tile with a random number and solver status, and the model's outputs for it."""
    status = int(generator.integers(0, 8))
    tile = model.Tile(int(generator.integers(0, 1 << 32)), config)
    tile.pixels = pixels
    tile.solution = model.Solution(weights, offset, status)
    residuals, flags_pos, flags_neg, energy, flagged, saturated = model.synthesize(pixels, weights, offset, config)
    tile.residuals = residuals
    tile.flags_pos = flags_pos
    tile.flags_neg = flags_neg
    tile.energy = energy
    tile.flagged = flagged
    tile.status = status | (model.STATUS_RESIDUAL_SATURATED if saturated else 0)
    return tile


# Errors before rounding are in 2^-15 DN. References 1 and 2 set an error's
# fraction and references 3 and 4 its whole DN, so that every pixel can be
# given any error while references 5 and 6 stay random.
DN = 1 << 15
HALF = 1 << 14
EDGE_WEIGHTS = [1, 32, DN, -DN, 7919, -3001]
EDGE_OFFSETS = (97 * 16, 773 * 16)

# Errors that round to the saturation bounds, and errors one step beyond them
INSIDE_BOUNDS = [1023 * DN, 1023 * DN + HALF - 1, 1022 * DN + HALF,
                 -1024 * DN, -1024 * DN - HALF, -1023 * DN - HALF - 1]
BEYOND_BOUNDS = [1024 * DN, 1023 * DN + HALF, -1025 * DN, -1024 * DN - HALF - 1]

# Thresholds of the flag tiles, positive then negative
FLAG_THRESHOLDS = [(0, 0), (1, 1), (64, 37), (511, 512), (1022, 1023), (1023, 1022), (1023, 1023)]


def rounded(error):
    return (error + HALF) >> 15


def edge_pixel(generator, error, offset):
    """Test and reference pixels whose error is exactly error."""
    for _ in range(100):
        reference_5, reference_6 = (int(value) for value in generator.integers(0, 1024, size=2))
        target = error + reference_5 * EDGE_WEIGHTS[4] + reference_6 * EDGE_WEIGHTS[5] + offset * (1 << 11)
        whole = -(-target // DN)
        if -1023 <= whole <= 2046:
            break
    else:
        raise RuntimeError(f"no pixel for error {error} at offset {offset}")

    # split the fraction over references 1 and 2
    fraction = whole * DN - target
    reference_2 = int(generator.integers(max(0, -(-(fraction - 1023) // 32)), fraction // 32 + 1))
    reference_1 = fraction - 32 * reference_2

    # split the whole DN over the test and references 3 and 4
    test = int(generator.integers(max(0, whole - 1023), min(1023, whole + 1023) + 1))
    difference = whole - test
    reference_3 = int(generator.integers(max(0, -difference), min(1023, 1023 - difference) + 1))
    reference_4 = reference_3 + difference

    pixel = [test, reference_1, reference_2, reference_3, reference_4, reference_5, reference_6]
    prediction = sum(value * weight for value, weight in zip(pixel[1:], EDGE_WEIGHTS)) + offset * (1 << 11)
    if test * DN - prediction != error or min(pixel) < 0 or max(pixel) > model.PIXEL_MAX:
        raise RuntimeError(f"pixel {pixel} misses error {error}")
    return pixel


def edge_tile(generator, targets, thresholds, fill):
    """A tile with the given errors at the given pixels and random errors in fill elsewhere."""
    offset = int(generator.integers(EDGE_OFFSETS[0], EDGE_OFFSETS[1] + 1))
    errors = [int(value) for value in generator.integers(fill[0], fill[1] + 1, size=model.TILE_PIXELS)]
    for pixel, error in targets.items():
        errors[pixel] = error
    pixels = np.asarray([edge_pixel(generator, error, offset) for error in errors], dtype=np.int64)
    config = model.Config(thresh_pos=thresholds[0], thresh_neg=thresholds[1])
    tile = model_tile(generator, pixels, EDGE_WEIGHTS, offset, config)

    # check the model against the errors placed
    expected = [min(max(rounded(error), model.RESIDUAL_MIN), model.RESIDUAL_MAX) for error in errors]
    clipped = any(rounded(error) != value for error, value in zip(errors, expected))
    if tile.residuals != expected or bool(tile.status & model.STATUS_RESIDUAL_SATURATED) != clipped:
        raise RuntimeError(f"model residuals differ from the errors placed at {sorted(targets)}")
    return tile


def spread(generator, errors, used):
    """Each error at a free even and a free odd pixel, so in both lanes at two lanes."""
    targets = {}
    for error in errors:
        for parity in (0, 1):
            while True:
                pixel = 2 * int(generator.integers(1, 511)) + parity
                if pixel not in used:
                    break
            used.add(pixel)
            targets[pixel] = error
    return targets


def edge_tiles(generator):
    """Tiles at the saturation bounds and the flag thresholds."""
    tiles = []
    inside_fill = (-200 * DN, 200 * DN)

    def bounds_tile(extra):
        targets = spread(generator, INSIDE_BOUNDS, set(extra))
        targets.update(extra)
        tiles.append(edge_tile(generator, targets, (1023, 1023), inside_fill))

    # in-range bounds on the first and last beats too, then one error beyond a
    # bound per tile, on the first beat, the last beat or mid-tile, with a tile
    # inside the bounds after each pair
    bounds_tile({0: INSIDE_BOUNDS[0], 1: INSIDE_BOUNDS[3], 1022: INSIDE_BOUNDS[4], 1023: INSIDE_BOUNDS[1]})
    places = [(0, 1023), (1, 1022), (511, 512), (1023, 0)]
    for error, pixels in zip(BEYOND_BOUNDS, places):
        for pixel in pixels:
            bounds_tile({pixel: error})
        bounds_tile({0: INSIDE_BOUNDS[2], 1023: INSIDE_BOUNDS[5]})

    # each flag at its threshold and one above, also by rounding half up
    for positive, negative in FLAG_THRESHOLDS:
        errors = [positive * DN, (positive + 1) * DN, positive * DN + HALF - 1, positive * DN + HALF,
                  -negative * DN, -(negative + 1) * DN, -negative * DN - HALF, -negative * DN - HALF - 1]
        tiles.append(edge_tile(generator, spread(generator, errors, set()), (positive, negative),
                               (-100 * DN, 100 * DN)))

    # every pixel clipped, which fills the energy and flagged count
    tiles.append(edge_tile(generator, {}, (1023, 1023), (-1026 * DN, -1024 * DN - HALF - 1)))
    tiles.append(edge_tile(generator, {}, (1022, 0), (1023 * DN + HALF, 1025 * DN)))
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edges", action="store_true", help="write the edge tiles in place of random ones")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    if arguments.edges:
        tiles = edge_tiles(generator)
    else:
        tiles = [random_tile(generator, index) for index in range(arguments.tiles)]

    # rows hold a pixel pair of every die
    with open(out / "rows.hex", "w") as rows:
        for tile in tiles:
            for row in range(512):
                word = 0
                for lane in range(2):
                    for die in range(7):
                        word |= int(tile.pixels[2 * row + lane][die]) << ((7 * lane + die) * 10)
                rows.write(f"{word:035x}\n")

    # slot table fields of each tile
    with open(out / "weights.hex", "w") as weights, open(out / "fields.hex", "w") as fields:
        for tile in tiles:
            packed = 0
            for k, value in enumerate(tile.solution.weights):
                packed |= (value & 0x3FFFF) << (18 * k)
            weights.write(f"{packed:027x}\n")
            word = tile.solution.offset & 0x3FFFF
            word |= tile.config.thresh_pos << 18
            word |= tile.config.thresh_neg << 28
            word |= tile.solution.status << 38
            word |= tile.number << 41
            fields.write(f"{word:019x}\n")

    # expected streams
    saturated = 0
    with open(out / "residuals.hex", "w") as residuals, open(out / "records.hex", "w") as records:
        for tile in tiles:
            for last, data in model.residual_stream(tile, arguments.lanes):
                residuals.write(f"{(int(last) << 32) | data:09x}\n")
            for last, data in model.record_stream(tile):
                records.write(f"{(int(last) << 64) | data:017x}\n")
            if tile.status & model.STATUS_RESIDUAL_SATURATED:
                saturated += 1
    print(f"wrote {len(tiles)} tiles at {arguments.lanes} lanes into {out}, {saturated} with clipped residuals")


if __name__ == "__main__":
    main()
