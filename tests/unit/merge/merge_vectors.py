import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CASE_FOLDER = os.path.join(ROOT, "tests", "cases", "merge")
sys.path.insert(0, os.path.join(ROOT, "model"))

from numerics import (  # noqa: E402
    BF16_NEG_INF,
    bf16_max,
    exp2diff,
    float_to_bf16,
    float_to_fp32,
    fold,
    fp32_to_float,
    fp32_add,
    fp32_mul_to_bf16,
    recip,
)

STAT, PART, INCR, STAT_LAST = 0, 1, 2, 3
HEADS = 4
BANKS = 4
DIMS = 128
BANK_SLOTS = 512
SLOTS = 2048
WINDOW = 64
LIST_LENGTH = 32
ROUND = 2048

# bank 0 timing of one round: partial outputs in pairs every 8 cycles, statistics in a gap between them
PART_START = 1100
STAT_START = 1991
INCR_START = 2200

# Steps of the bench. The later ones stress what the top's cases reach only weakly: statistics
# over wide exponent ranges, a head masked in every bank, more names than the first 21 queue
# entries with slots in banks 2 and 3, recent names beside listed slots, and score sums that tie
# only when every addition rounds exactly as specified.
STEPS = [
    dict(tiles=2, keys=(64, 64, 64, 64), recent=4, before=6, after=1),
    dict(tiles=1, keys=(70, 33, 0, 96), recent=64, before=3, after=0),
    dict(tiles=3, keys=(96, 90, 96, 31), recent=2, before=2, after=0),
    dict(tiles=4, keys=(128, 128, 128, 128), recent=0, before=26, after=1, spread=True, masked_head=1,
         high_names=True),
    dict(tiles=4, keys=(128, 128, 128, 120), recent=6, before=3, after=0, spread=True, ties=True, neighbours=True),
    dict(tiles=1, keys=(32, 32, 32, 32), recent=64, before=64, after=0, repeated=True),
    dict(tiles=2, keys=(64, 0, 0, 0), recent=0, before=0, after=0, halfway="bank 0"),
    dict(tiles=1, keys=(32, 32, 32, 32), recent=0, before=0, after=0, halfway="every bank"),
]

def hex_line(value, digits):
    return "%0*x" % (digits, value)


def tile_statistics(rng, masked):
    if masked:
        return BF16_NEG_INF, 0, [0] * DIMS
    maximum = float_to_bf16(rng.uniform(-8.0, 8.0))
    total = float_to_fp32(rng.uniform(1.0, 32.0))
    partials = [0 if rng.random() < 0.05 else float_to_fp32(rng.uniform(-200.0, 200.0)) for _ in range(DIMS)]
    return maximum, total, partials


def wide(rng, low, high):
    return rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(low, high) * rng.uniform(1.0, 2.0)


def spread_statistics(rng, masked):
    # maxima below 2^12 in magnitude, sums and partial outputs over wide exponent ranges
    if masked:
        return BF16_NEG_INF, 0, [0] * DIMS
    maximum = float_to_bf16(wide(rng, -12.0, 10.9))
    total = float_to_fp32(abs(wide(rng, -30.0, 30.0)))
    partials = [0 if rng.random() < 0.05 else float_to_fp32(wide(rng, -60.0, 60.0)) for _ in range(DIMS)]
    return maximum, total, partials


def halfway_value(rng):
    # an FP32 value halfway between two BF16 codes, or one FP32 step to either side of it, with a
    # few more low bits set when above it
    code = rng.choice((0, 0x80000000)) | rng.randint(100, 150) << 23 | rng.randrange(128) << 16 | 0x8000
    low = rng.choice((0, 0x40, 0x7FFF, -1, 1))
    return code - 0x8000 + 0x7FFF if low == -1 else code + low


def halfway_statistics(rng, head, tile, mode):
    # Bank maxima are equal and L is 1, so the factors and 1/L are exactly 1 and every output
    # element is its partial output sum rounded once to BF16, from a value at or beside a halfway
    # point. With one bank the first tile's partial outputs pass alone, and the even dimensions sit
    # one low bit (2^-17 of the value) above a halfway point that rounds down. With four banks
    # each element is split into exact parts.
    maximum = float_to_bf16(1.0 + head)
    if mode == "bank 0":
        partials = [0] * DIMS
        if tile == 0:
            for d in range(DIMS):
                even = rng.choice((0, 0x80000000)) | rng.randint(100, 150) << 23 | rng.randrange(0, 128, 2) << 16
                partials[d] = halfway_value(rng) if d % 2 else even | 0x8040
        return [(maximum, 0x3F000000, partials)] + [(BF16_NEG_INF, 0, [0] * DIMS)] * (BANKS - 1)
    parts = [[], [], [], []]
    for _ in range(DIMS):
        target = halfway_value(rng) & ~0xFF
        for b, shift in enumerate((2, 3, 3, 1)):
            parts[b].append(target - (shift << 23) if target & 0x7F800000 else 0)
    return [(maximum, 0x3E800000, parts[b]) for b in range(BANKS)]


def tied_increment(old_sum, target):
    # the smallest increment whose sum with old_sum rounds to target, if one exists
    guess = float_to_fp32(fp32_to_float(target) - fp32_to_float(old_sum))
    for offset in range(-8, 9):
        increment = guess + offset
        if 0 < increment < 0x7F800000 and fp32_add(old_sum, increment) == target:
            return increment
    return None


def main():
    parser = argparse.ArgumentParser(description="write stimulus and expected results for the merge bench")
    parser.add_argument("folder", nargs="?", default=CASE_FOLDER)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    events = []
    names = []
    configs = []
    nrm = []
    out = []
    evict = []
    sums = [0] * SLOTS
    window = []
    pending = []
    base = 400

    for step in STEPS:
        tiles = step["tiles"]
        configs.append(hex_line(base, 8) + hex_line(sum(k << (10 * b) for b, k in enumerate(step["keys"])), 10)
                       + hex_line(step["recent"], 2))

        # bank statistics and partial outputs of every tile
        make = spread_statistics if step.get("spread") else tile_statistics
        statistics = [[[make(rng, rng.random() < 0.1 or head == step.get("masked_head")) for head in range(HEADS)]
                       for _ in range(tiles)] for _ in range(BANKS)]
        if step.get("halfway"):
            for tile in range(tiles):
                for head in range(HEADS):
                    for b, entry in enumerate(halfway_statistics(rng, head, tile, step["halfway"])):
                        statistics[b][tile][head] = entry
        if tiles > 2:
            for head in range(HEADS):
                statistics[1][1][head] = make(rng, True)

        for r in range(tiles + 1):
            start = base + ROUND * r
            if r >= 1:
                for j in range(256):
                    head = j // 64
                    w = j % 64
                    data = 0
                    for b in range(BANKS):
                        partials = statistics[b][r - 1][head][2]
                        data |= (partials[2 * w + 1] << 32 | partials[2 * w]) << (64 * b)
                    events.append((start + PART_START + 8 * (j // 2) + 2 * (j % 2), PART, data))
            if r < tiles:
                kind = STAT_LAST if r == tiles - 1 else STAT
                for head in range(HEADS):
                    data = 0
                    for b in range(BANKS):
                        maximum, total, _ = statistics[b][r][head]
                        data |= (maximum << 48 | total) << (64 * b)
                    events.append((start + STAT_START + head, kind, data))

        # merge reference: running maximum, sums and accumulators
        maxima = [BF16_NEG_INF] * HEADS
        totals = [0] * HEADS
        accumulators = [[0] * DIMS for _ in range(HEADS)]
        for t in range(tiles):
            for head in range(HEADS):
                tile_maxima = [statistics[b][t][head][0] for b in range(BANKS)]
                tile_totals = [statistics[b][t][head][1] for b in range(BANKS)]
                running = maxima[head]
                for maximum in tile_maxima:
                    running = bf16_max(running, maximum)
                old_factor = exp2diff(maxima[head], running)
                factors = [exp2diff(maximum, running) for maximum in tile_maxima]
                totals[head] = fold(totals[head], old_factor, tile_totals, factors)
                for d in range(DIMS):
                    partials = [statistics[b][t][head][2][d] for b in range(BANKS)]
                    accumulators[head][d] = fold(accumulators[head][d], old_factor, partials, factors)
                maxima[head] = running
        reciprocals = [recip(total) for total in totals]
        nrm.append(hex_line(sum((maxima[h] << 16) << (32 * h) for h in range(HEADS)), 32))
        nrm.append(hex_line(sum(reciprocals[h] << (32 * h) for h in range(HEADS)), 32))
        for beat in range(32):
            head = beat // 8
            value = 0
            for n in range(16):
                element = fp32_mul_to_bf16(accumulators[head][16 * (beat % 8) + n], reciprocals[head])
                value |= element << (16 * n)
            out.append(hex_line(value, 64))

        # increments, spaced two or three cycles apart
        increments = {}
        for w in range(16 * tiles):
            for b in range(BANKS):
                for k in range(2):
                    slot = BANK_SLOTS * b + 2 * w + k
                    if step.get("ties"):
                        increments[slot] = float_to_fp32(rng.uniform(1.0, 4.0))
                    else:
                        increments[slot] = 0 if rng.random() < 0.03 else float_to_fp32(rng.uniform(0.0, 4.0))
        candidates = [BANK_SLOTS * b + k for b in range(BANKS) for k in range(96, 112)]
        if step.get("high_names"):
            # slots 96 to 111 are fresh here and take small sums with 0 to 23 trailing zeros
            for slot in candidates:
                zeros = rng.randrange(24)
                significand = (rng.getrandbits(23 - zeros) << zeros) | 1 << 23
                increments[slot] = rng.randint(87, 103) << 23 | significand & 0x7FFFFF
        if step.get("ties"):
            # The candidates end lowest, in pairs of neighbours in sum order whose sums tie after
            # rounding. The increments lie 0 to 22 binades above the old sums, so the old sum is
            # the smaller operand and its trailing zeros decide the sticky bit.
            for slot in increments:
                if slot not in candidates:
                    increments[slot] = float_to_fp32(rng.uniform(3.0, 4.0))
            candidates.sort(key=lambda slot: (sums[slot], slot))
            for low, high in zip(candidates[0::2], candidates[1::2]):
                field = max(sums[high] >> 23 & 0xFF, 80) + rng.randrange(23)
                increments[high] = min(field, 126) << 23 | rng.getrandbits(23)
                target = fp32_add(sums[high], increments[high])
                tied = tied_increment(sums[low], target)
                increments[low] = tied if tied is not None else increments[high]
        cycle = base + ROUND * tiles + INCR_START
        for w in range(16 * tiles):
            data = 0
            for b in range(BANKS):
                pair = []
                for k in range(2):
                    slot = BANK_SLOTS * b + 2 * w + k
                    sums[slot] = fp32_add(sums[slot], increments[slot])
                    pair.append(increments[slot])
                data |= (pair[1] << 32 | pair[0]) << (64 * b)
            events.append((cycle, INCR, data))
            cycle += 2 + (w % 3 == 2)
        incr_end = cycle

        # names of this step, well before its boundary
        keys = step["keys"]
        if step.get("high_names"):
            slots_before = [BANK_SLOTS * rng.randrange(2, BANKS) + rng.randrange(min(keys[2], keys[3], 32 * tiles))
                            for _ in range(step["before"])]
        elif step.get("neighbours"):
            # even slots whose odd neighbours end lowest, so that a name must not hide its neighbour
            order = sorted((slot for slot in increments if slot % 2 and 96 < slot % BANK_SLOTS < 112),
                           key=lambda slot: (sums[slot], slot))
            slots_before = [slot - 1 for slot in order[:step["before"]]]
        elif step.get("repeated"):
            # one even slot fills the whole window, beside the odd slot that ends lowest
            lowest = min((slot for slot in range(1, SLOTS, 2) if slot % BANK_SLOTS < 32),
                         key=lambda slot: (sums[slot], slot))
            slots_before = [lowest - 1] * step["before"]
        else:
            slots_before = [rng.randrange(SLOTS) for _ in range(step["before"])]
        for i, slot in enumerate(slots_before):
            names.append(hex_line(base + 3000 + 12 * i, 8) + hex_line(slot, 4))

        # boundary and scan
        for slot in pending + slots_before:
            sums[slot] = 0
            window.append(slot)
        del window[:-WINDOW]
        recent = set(window[len(window) - step["recent"]:]) if step["recent"] else set()
        eligible = [s for s in range(SLOTS)
                    if s % BANK_SLOTS < min(keys[s // BANK_SLOTS], 32 * tiles) and s not in recent]
        eligible.sort(key=lambda s: (sums[s], s))
        listed = eligible[:LIST_LENGTH]

        # names during the scan: listed slots, so the emitted list leaves them out
        pending = [listed[rng.randrange(len(listed))] for _ in range(step["after"])] if listed else []
        for i, slot in enumerate(pending):
            names.append(hex_line(incr_end + 600 + 60 * i, 8) + hex_line(slot, 4))
        emitted = [s for s in listed if s not in pending]
        evict.append(hex_line(len(emitted), 3))
        evict.extend(hex_line(s, 3) for s in emitted + [0] * (LIST_LENGTH - len(emitted)))

        base = incr_end + 1200

    events.sort()
    with open(os.path.join(arguments.folder, "events.hex"), "w") as handle:
        handle.write("// generated by tests/unit/merge/merge_vectors.py (seed %d)\n" % arguments.seed)
        for cycle, kind, data in events:
            handle.write(hex_line(cycle, 8) + hex_line(kind, 1) + hex_line(data, 64) + "\n")
    for name, lines in (("names", names), ("config", configs), ("nrm", nrm), ("out", out), ("evict", evict)):
        with open(os.path.join(arguments.folder, name + ".hex"), "w") as handle:
            handle.write("// generated by tests/unit/merge/merge_vectors.py (seed %d)\n" % arguments.seed)
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.folder, "meta.hex"), "w") as handle:
        handle.write("// generated by tests/unit/merge/merge_vectors.py (seed %d)\n" % arguments.seed)
        for value in (len(STEPS), len(events), len(names), base):
            handle.write(hex_line(value, 8) + "\n")


if __name__ == "__main__":
    main()
