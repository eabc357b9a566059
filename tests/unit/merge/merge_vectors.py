import argparse
import math
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CASE_FOLDER = os.path.join(ROOT, "tests", "cases", "merge")
sys.path.insert(0, os.path.join(ROOT, "model"))

from numerics import (  # noqa: E402
    BF16_NEG_INF,
    bf16_max,
    bf16_to_float,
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
# (at 1991 as a bank sends them, or earlier in the stream where a step says so, which holds more
# partial output beats in merge's queue while the statistics are folded)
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
    dict(tiles=2, keys=(64, 0, 0, 0), recent=0, before=0, after=0, halfway="bank 0", stat_start=1600),
    dict(tiles=1, keys=(32, 32, 32, 32), recent=0, before=0, after=0, halfway="every bank"),
    dict(tiles=2, keys=(64, 0, 64, 0), recent=0, before=0, after=0, carry=True),
    dict(tiles=4, keys=(128, 128, 128, 128), recent=0, before=0, after=0, binades=True),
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


def carrying_total(factor):
    # an FP32 total whose product with the BF16 factor rounds up from a kept significand of all
    # ones, so that the rounding carry runs through every place
    factor_significand = 128 | factor & 0x7F
    for low, high in ((0xFFFFFF80, 0xFFFFFFFF), (0x7FFFFFC0, 0x7FFFFFFF)):
        significand = -(-low // factor_significand)
        if significand < 1 << 24 and significand * factor_significand <= high:
            return 137 << 23 | significand & 0x7FFFFF
    return None


def halfway_total(rng, factor):
    # an FP32 total whose product with the BF16 factor lies exactly halfway between two FP32
    # values with an even lower neighbour, so that it rounds down only with a clear sticky bit
    factor_significand = 128 | factor & 0x7F
    for _ in range(1 << 12):
        significand = 1 << 23 | rng.getrandbits(23)
        product = significand * factor_significand
        place = 7 + (product >> 31)
        if product & ((2 << place) - 1) == 1 << (place - 1):
            return 137 << 23 | significand & 0x7FFFFF
    return None


def carry_statistics(rng, head):
    # Tile 1 raises the maximum, so the running sum and bank 2's tile sum are scaled by factors
    # below 1. The running sum's product rounds up from a kept significand of all ones. Bank 2's
    # does the same for heads 0 and 1 and lies exactly halfway for heads 2 and 3.
    first = float_to_bf16(2.0 + head)
    while True:
        raised = float_to_bf16(bf16_to_float(first) + rng.uniform(0.05, 0.95))
        lower = float_to_bf16(bf16_to_float(raised) - rng.uniform(0.05, 0.95))
        old_total = carrying_total(exp2diff(first, raised))
        factor = exp2diff(lower, raised)
        bank_total = carrying_total(factor) if head < 2 else halfway_total(rng, factor)
        if old_total is not None and bank_total is not None:
            break
    masked = (BF16_NEG_INF, 0, [0] * DIMS)
    partials = [float_to_fp32(rng.uniform(-4.0, 4.0)) for _ in range(DIMS)]
    tile0 = [(first, fp32_add(old_total, 0xBF800000), partials), masked, (first, 0x3F800000, partials), masked]
    tile1 = [(raised, 0x3F800000, partials), masked, (lower, bank_total, partials), masked]
    return tile0, tile1


def rounding_increment(rng, old_sum, lost):
    # A larger increment whose sum with old_sum lies exactly halfway, or just above halfway
    # through the sticky bit alone, with an even kept significand, so that only the old sum's
    # trailing zeros decide the rounding.
    significand = 1 << 23 | old_sum & 0x7FFFFF
    zeros = (significand & -significand).bit_length() - 1
    distance = zeros + 1
    for place in range(zeros + 4, min(zeros + 12, 25)) if lost else ():
        if significand >> (place - 3) & 7 == 4:
            distance = place
            break
    increment = 1 << 23 | rng.getrandbits(22)
    if (increment + (significand >> distance)) % 2:
        increment ^= 1
    return ((old_sum >> 23 & 0xFF) + distance) << 23 | increment & 0x7FFFFF


def binade_maxima(rng, head):
    # rising maxima, equal in every bank, near -2^-6 to -2^-17 for heads 0 and 2 (bits below
    # 2^-10 dropped from a negative value) and 512 to 4,000 for heads 1 and 3, exact powers of two
    # for heads 0 and 1
    if head % 2 == 0:
        values = [-(2.0 ** -(6 + 3.7 * tile)) for tile in range(4)]
    else:
        values = [600.0 * 1.85 ** tile for tile in range(4)]
    if head < 2:
        values = [2.0 ** round(math.log2(abs(value))) * (1 if value > 0 else -1) for value in values]
    else:
        values = [value * rng.uniform(0.97, 1.0) for value in values]
    return [float_to_bf16(value) for value in values]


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
        if step.get("binades"):
            # every factor is exactly 1, so any error in the fixed-point maximum changes L
            for head in range(HEADS):
                for tile, maximum in enumerate(binade_maxima(rng, head)):
                    for b in range(BANKS):
                        statistics[b][tile][head] = (maximum, 0x3F800000, statistics[b][tile][head][2])
        if step.get("carry"):
            for head in range(HEADS):
                for tile, entries in enumerate(carry_statistics(rng, head)):
                    for b, entry in enumerate(entries):
                        statistics[b][tile][head] = entry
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
                    events.append((start + step.get("stat_start", STAT_START) + head, kind, data))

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
            # Slots 96 to 111 are fresh here and take small sums with 0 to 23 trailing zeros. In
            # bank 2 the sum has at most two more set bits, the lowest one and seven places above,
            # and is larger than every other bank's.
            for index, slot in enumerate(candidates):
                zeros = rng.randrange(24)
                significand = (rng.getrandbits(23 - zeros) << zeros) | 1 << 23
                field = rng.randint(87, 95)
                if slot // BANK_SLOTS == 2:
                    zeros = (4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 20)[index % 13]
                    significand = 1 << 23 | (1 << zeros + 7 if zeros < 16 else 0) | 1 << zeros
                    field = rng.randint(96, 100)
                increments[slot] = field << 23 | significand & 0x7FFFFF
        if step.get("ties"):
            # The candidates end lowest, in pairs whose sums tie after rounding. Each bank 2 slot
            # pairs with a lower slot of bank 0 or 1 and ends lowest, with a sum that rounds at or
            # just above a halfway point. The other pairs are neighbours in sum order. The
            # increments lie above the old sums, so the old sum is the smaller operand and its
            # trailing zeros decide the sticky bit.
            for slot in increments:
                if slot not in candidates:
                    increments[slot] = float_to_fp32(rng.uniform(3.0, 4.0))
            candidates.sort(key=lambda slot: (sums[slot], slot))
            pairs = []
            for high in [slot for slot in candidates if slot // BANK_SLOTS == 2 and sums[slot]]:
                low = next((slot for slot in candidates if slot < BANK_SLOTS * 2 and sums[slot] <= sums[high]
                            and all(slot not in pair for pair in pairs)), None)
                if low is not None:
                    pairs.append((low, high))
            rest = [slot for slot in candidates if all(slot not in pair for pair in pairs)]
            for index, (low, high) in enumerate(pairs + list(zip(rest[0::2], rest[1::2]))):
                if index < len(pairs):
                    increments[high] = rounding_increment(rng, sums[high], index % 4 != 3)
                else:
                    increments[high] = rng.randint(123, 126) << 23 | rng.getrandbits(23)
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
