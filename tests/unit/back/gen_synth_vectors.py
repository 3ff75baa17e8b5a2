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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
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
