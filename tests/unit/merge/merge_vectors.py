import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from numerics import (  # noqa: E402
    BF16_NEG_INF,
    bf16_max,
    exp2diff,
    float_to_bf16,
    float_to_fp32,
    fold,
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

STEPS = [
    dict(tiles=2, keys=(64, 64, 64, 64), recent=4, before=6, after=1),
    dict(tiles=1, keys=(70, 33, 0, 96), recent=64, before=3, after=0),
    dict(tiles=3, keys=(96, 90, 96, 31), recent=2, before=2, after=0),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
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
        statistics = [[[tile_statistics(rng, rng.random() < 0.1) for _ in range(HEADS)] for _ in range(tiles)]
                      for _ in range(BANKS)]
        if tiles > 2:
            for head in range(HEADS):
                statistics[1][1][head] = tile_statistics(rng, True)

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
        cycle = base + ROUND * tiles + INCR_START
        for w in range(16 * tiles):
            data = 0
            for b in range(BANKS):
                pair = []
                for k in range(2):
                    increment = 0 if rng.random() < 0.03 else float_to_fp32(rng.uniform(0.0, 4.0))
                    slot = BANK_SLOTS * b + 2 * w + k
                    sums[slot] = fp32_add(sums[slot], increment)
                    pair.append(increment)
                data |= (pair[1] << 32 | pair[0]) << (64 * b)
            events.append((cycle, INCR, data))
            cycle += 2 + (w % 3 == 2)
        incr_end = cycle

        # names of this step, well before its boundary
        slots_before = [rng.randrange(SLOTS) for _ in range(step["before"])]
        for i, slot in enumerate(slots_before):
            names.append(hex_line(base + 3000 + 60 * i, 8) + hex_line(slot, 4))

        # boundary and scan
        for slot in pending + slots_before:
            sums[slot] = 0
            window.append(slot)
        del window[:-WINDOW]
        recent = set(window[len(window) - step["recent"]:]) if step["recent"] else set()
        keys = step["keys"]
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
