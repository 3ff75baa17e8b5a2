"""Engine model self-test"""

import filecmp
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cre_fp as fp
import cre_model as model
import gen_cases

passed = 0
failed = 0


def check(condition, message):
    global passed
    global failed
    if condition:
        passed += 1
        return
    failed += 1
    print("FAIL", message)


def random_tile(rng):
    references = gen_cases.references_for(rng, 100, 900)
    test = gen_cases.combine(rng, references, gen_cases.unit_weights(rng), 10.0, defects=3)
    return gen_cases.tile_of(test, references)


rng = np.random.default_rng(7)

# beat packing
print("beat packing")
for lanes in (1, 2):
    for trial in range(50):
        pixels = [[int(value) for value in rng.integers(0, 1024, 7)] for lane in range(lanes)]
        beat = model.Beat(bool(rng.integers(2)), bool(rng.integers(2)), pixels)
        back = model.unpack_beat(model.pack_beat(beat, lanes), lanes)
        check(back == beat, "pack and unpack at %d lanes" % lanes)

# Gram sums against a direct sum
print("Gram snapshot")
pixels = random_tile(rng)
words = model.gram_snapshot(pixels)
check(len(words) == model.GRAM_WORDS, "34 words")
check(words[6] == int(pixels[:, 0].sum()), "S_t")
check(words[7] == int((pixels[:, 1] * pixels[:, 1]).sum()), "S_11 follows S_t")
check(words[12] == int((pixels[:, 1] * pixels[:, 6]).sum()), "S_16")
check(words[13] == int((pixels[:, 2] * pixels[:, 2]).sum()), "S_22 follows S_16")
check(words[27] == int((pixels[:, 6] * pixels[:, 6]).sum()), "S_66")
check(words[33] == int((pixels[:, 6] * pixels[:, 0]).sum()), "S_6t last")
check(max(words) < 1 << 30, "sums fit 30 bits")

# one and two lanes give the same tiles
print("lanes")
tiles = [random_tile(rng) for index in range(3)]
engines = {}
for lanes in (1, 2):
    beats = []
    for pixels in tiles:
        beats.extend(model.tile_beats(pixels, lanes))
    engines[lanes] = model.run(beats, [model.Config()] * len(tiles), lanes)
check(engines[1].record_beats == engines[2].record_beats, "records equal at one and two lanes")
check(len(engines[1].residual_beats) == 2 * len(engines[2].residual_beats), "twice the residual beats at one lane")
for index, (last, data) in enumerate(engines[2].residual_beats):
    low_last, low = engines[1].residual_beats[2 * index]
    high_last, high = engines[1].residual_beats[2 * index + 1]
    if data != low | (high << 16) or last != high_last or low_last:
        check(False, "lane packing at beat %d" % index)
        break
else:
    check(True, "lane packing")
check(all(data >> 16 == 0 for last, data in engines[1].residual_beats), "upper lane zero at one lane")

# framing at one lane
print("framing at one lane")
pixels = random_tile(rng)
beats = model.tile_beats(pixels, 1)
beats[31].eol = False
beats[40].sot = False
stray = model.tile_beats(pixels, 1)[5:9]
for beat in stray:
    beat.sot = False
engine = model.run(beats[:100] + stray + model.tile_beats(pixels, 1), [model.Config()] * 2, 1)
check(engine.counters.framing_errors == 1, "missing px_eol at beat 31 abandons the tile")
check(engine.counters.dropped_beats == 100 - 32 + 4, "beats after the abandon and stray beats are dropped")
check(engine.counters.tiles_in == 2 and engine.counters.tiles_out == 1, "second tile completes")
check(engine.record_beats[0][1] & 0xFFFFFFFF == 1, "record carries tile number 1")
weights, offset, status = model.solver_outputs(engine.tiles[1].solution)
check(weights & 0x3FFFF == engine.tiles[1].solution.weights[0] & 0x3FFFF, "weight 1 in the low bits")

# flat tiles from the review, at the default ridge
print("flat tiles")
for value in (0, 100, 512, 1000, 1023):
    solution = model.solve_snapshot(model.gram_snapshot(gen_cases.flat_tile(value)))
    check(solution.status == 0, "flat %d not singular" % value)
    check(solution.weights == [0] * 6, "flat %d weights zero" % value)
    check(solution.offset == 16 * value, "flat %d offset" % value)
    check(all(fp.greater(pivot, fp.FLOOR) for pivot in solution.pivots), "flat %d pivots above the floor" % value)
    print("  flat %4d pivots %s" % (value, " ".join("%08x" % pivot for pivot in solution.pivots)))
pixels = gen_cases.flat_tile(1000)
pixels[517, 1] = 1001
solution = model.solve_snapshot(model.gram_snapshot(pixels))
check(solution.status == 0, "one pixel at 1001 not singular")
print("  one pixel at 1001, pivots %s" % " ".join("%.6g" % fp.to_float(pivot) for pivot in solution.pivots))
check(fp.to_fraction(solution.pivots[0]) > fp.to_fraction(fp.DEFAULT_RIDGE), "first pivot above the ridge")

# singular tiles
print("singular tiles")
solution = model.solve_snapshot(model.gram_snapshot(gen_cases.flat_tile(512)), fp.ZERO)
check(solution.status == model.STATUS_SINGULAR, "flat tile with ridge 0 is singular")
check(solution.offset == 16 * 512, "singular offset is the mean")
solution = model.solve_snapshot(model.gram_snapshot(gen_cases.flat_tile(512)), fp.NAN)
check(solution.status == model.STATUS_SINGULAR, "NaN ridge is singular")
solution = model.solve_snapshot(model.gram_snapshot(random_tile(rng)), fp.POS_INF)
check(solution.status == 0 and solution.weights == [0] * 6, "infinite ridge gives zero weights")

# offset bias and agreement with a double-precision solve
print("cases against a double-precision solve")
scratch = Path(tempfile.mkdtemp(prefix="cre_cases_"))
cases = gen_cases.main(scratch / "first")
worst_all = 0.0
for case_name, (case, engine) in cases.items():
    worst_rounded = 0.0
    worst_unrounded = 0.0
    worst_mean = 0.0
    for tile in engine.tiles:
        if tile.abandoned:
            continue
        error = model.residual_error(tile)
        if error is not None:
            worst_rounded = max(worst_rounded, error[0])
            worst_unrounded = max(worst_unrounded, error[1])
        if not tile.status & model.STATUS_OFFSET_SATURATED:
            mean = model.unrounded_mean_residual(tile.pixels, tile.solution.weights, tile.solution.offset)
            worst_mean = max(worst_mean, abs(mean))
            check(abs(mean) <= 1 / 32, "%s tile %d mean residual %.5f" % (case_name, tile.number, mean))
    worst_all = max(worst_all, worst_rounded)
    print("  %-9s worst difference %.4f DN rounded, %.4f DN before rounding, worst tile mean %.4f DN" % (
        case_name, worst_rounded, worst_unrounded, worst_mean))
check(worst_all <= 0.6, "residual within 0.6 DN of the double solve")

# intended statuses of the numerics case
print("numerics case")
numerics = cases["numerics"][1]
statuses = [tile.status for tile in numerics.tiles]
check(statuses[:10] == [0] * 10, "flat, one-pixel, saturated reference and bright tiles are clean")
check(statuses[10] == model.STATUS_WEIGHT_SATURATED, "weight saturation")
check(statuses[11] == model.STATUS_OFFSET_SATURATED, "offset saturation")
check(statuses[12] == model.STATUS_RESIDUAL_SATURATED, "residual saturation")
check(statuses[13] == model.STATUS_SINGULAR, "singular flat tile")
check(statuses[14] == model.STATUS_SINGULAR, "singular equal references")
check(statuses[15] == 0, "last tile clean")
check(statuses[19:22] == [0, 0, model.STATUS_RESIDUAL_SATURATED], "residuals at +1023 and -1024 unclipped, +1024 and -1025 clipped")

# framing case
print("framing case")
framing = cases["framing"][1]
abandoned = [tile.number for tile in framing.tiles if tile.abandoned]
check(abandoned == [3, 5, 6, 7, 8], "abandoned tiles %s" % abandoned)
numbers = [data & 0xFFFFFFFF for index, (last, data) in enumerate(framing.record_beats) if index % 4 == 0]
check(numbers == [0, 1, 2, 4, 9, 10], "record tile numbers skip abandoned tiles %s" % numbers)
check(framing.counters.framing_errors == 5, "five framing errors")
check(framing.counters.dropped_beats == 474 + 10 + 7 + 2, "dropped beats")

# config case shows the thresholds
print("config case")
flagged = [tile.flagged for tile in cases["config"][1].tiles]
check(flagged[3] > flagged[1] > flagged[0], "lower thresholds flag more pixels")
check(flagged[4] == 0, "threshold 1023 flags nothing")

# generated files are reproducible and match the checked-in cases
print("case files")
first = scratch / "second"
gen_cases.main(first)
for case_name in cases:
    for name in ("beats.hex", "tiles.hex", "residuals.hex", "records.hex", "counts.hex"):
        fresh = first / case_name / name
        kept = gen_cases.CASES / case_name / name
        check(kept.exists() and filecmp.cmp(fresh, kept, shallow=False), "tests/cases/%s/%s is current" % (case_name, name))
        check(fresh.read_text().splitlines()[0].startswith("// generated by model/gen_cases.py"), "%s header" % name)

shutil.rmtree(scratch)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
