import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from numerics import (BF16_NEG_INF, bf16_max, bf16_to_float, exp2diff, fix_to_bf16, fix_to_fp32,  # noqa: E402
                      float_to_bf16, fp32_add, fp32_mul_bf16, fp32_mul_to_bf16, increment, recip,
                      score_product, unpack, value_product)

HEADS = 4
DIMS = 128
KEYS_PER_TILE = 32
RES_STAT, RES_PART, RES_INCR, RES_STAT_LAST = 0, 1, 2, 3

# Steps of the bench: tiles, this bank's key count, and whether merge's values come from a bank
# elsewhere whose maximum lies 15 above this bank's, with L between 1,024 and 2,048.
# That step brings increments down to 2^-40 and picks reciprocals whose correction factor
# products are one carry from 2^-12 of the product away from a set guard bit.
STEPS = [(2, 45, False), (3, 64, False), (1, 20, False), (16, 500, False), (2, 64, True)]
FAR_ABOVE = 15.0
RECIPROCAL_FIELD = 116
CASE_FOLDER = os.path.join(ROOT, "tests", "cases", "bank")


def fp8_code(rng, low_field, high_field):
    return rng.randrange(2) << 7 | rng.randint(low_field, high_field) << 3 | rng.randrange(8)


def probability_units(p_bf16):
    # exact probability in units of 2^-23
    _, significand, exponent = unpack(p_bf16, 7)
    return significand << (exponent + 23) if significand else 0


def carrying_reciprocal(rng, factor):
    # a reciprocal in [2^-11, 2^-10), so L up to 2,048, whose significand has bit 6 clear and whose
    # significand product with the BF16 factor has a clear guard bit (22 or 23) above ones down to
    # bit 11, where one exists
    factor_significand = 128 | factor & 0x7F
    for _ in range(1 << 16):
        mantissa = rng.getrandbits(23) & ~(1 << 6)
        product = factor_significand * (1 << 23 | mantissa)
        guard = 22 + (product >> 31)
        if product >> 11 & ((2 << (guard - 11)) - 1) == (1 << (guard - 11)) - 1:
            break
    return RECIPROCAL_FIELD << 23 | mantissa


def step_data(rng, tiles, keys, far=False):
    query = [[fp8_code(rng, 3, 7) for _ in range(DIMS)] for _ in range(HEADS)]
    key_codes = [[[fp8_code(rng, 0, 7) for _ in range(DIMS)] for _ in range(KEYS_PER_TILE)] for _ in range(tiles)]
    value_codes = [[[rng.randrange(256) for _ in range(KEYS_PER_TILE)] for _ in range(DIMS)] for _ in range(tiles)]

    # a strongly preferred key per tile, a quarter of head 0's query, and two equal keys
    for t in range(tiles):
        favourite = rng.randrange(KEYS_PER_TILE)
        key_codes[t][favourite] = [query[0][d] - (2 << 3) for d in range(DIMS)]
    key_codes[0][3] = list(key_codes[0][2])

    scores, maxima, probabilities, sums, partials = [], [], [], [], []
    for t in range(tiles):
        tile_scores = []
        for k in range(KEYS_PER_TILE):
            tile_scores.append([fix_to_bf16(sum(score_product(query[h][d], key_codes[t][k][d]) for d in range(DIMS)), -18)
                                for h in range(HEADS)])
        masked = [KEYS_PER_TILE * t + k >= keys for k in range(KEYS_PER_TILE)]
        tile_maxima = []
        for h in range(HEADS):
            maximum = BF16_NEG_INF
            for k in range(KEYS_PER_TILE):
                if not masked[k]:
                    maximum = bf16_max(maximum, tile_scores[k][h])
            tile_maxima.append(maximum)
        tile_probabilities = [[0 if masked[k] else exp2diff(tile_scores[k][h], tile_maxima[h]) for h in range(HEADS)]
                              for k in range(KEYS_PER_TILE)]
        tile_sums = [fix_to_fp32(sum(probability_units(tile_probabilities[k][h]) for k in range(KEYS_PER_TILE)), -23)
                     for h in range(HEADS)]
        tile_partials = [[fix_to_fp32(sum(value_product(tile_probabilities[k][h], value_codes[t][d][k])
                                          for k in range(KEYS_PER_TILE)), -32) for d in range(DIMS)]
                         for h in range(HEADS)]
        scores.append(tile_scores)
        maxima.append(tile_maxima)
        probabilities.append(tile_probabilities)
        sums.append(tile_sums)
        partials.append(tile_partials)

    # normalization values as merge would return them for this bank alone
    final_maxima = []
    reciprocals = []
    for h in range(HEADS):
        maximum = BF16_NEG_INF
        for t in range(tiles):
            maximum = bf16_max(maximum, maxima[t][h])
        total = 0
        for t in range(tiles):
            total = fp32_add(total, fp32_mul_bf16(sums[t][h], exp2diff(maxima[t][h], maximum)))
        if far:
            maximum = float_to_bf16(bf16_to_float(maximum) + FAR_ABOVE)
            reciprocals.append(carrying_reciprocal(rng, exp2diff(maxima[0][h], maximum)))
        else:
            reciprocals.append(recip(total))
        final_maxima.append(maximum)

    increments = []
    for t in range(tiles):
        factors = [fp32_mul_to_bf16(exp2diff(maxima[t][h], final_maxima[h]) << 16, reciprocals[h]) for h in range(HEADS)]
        increments.append([increment(probabilities[t][k], factors) for k in range(KEYS_PER_TILE)])

    return dict(query=query, key_codes=key_codes, value_codes=value_codes, scores=scores, maxima=maxima,
                probabilities=probabilities, sums=sums, partials=partials, final_maxima=final_maxima,
                reciprocals=reciprocals, increments=increments)


def pack_elements(elements, bits):
    word = 0
    for i, element in enumerate(elements):
        word |= element << (bits * i)
    return word


def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/bank/gen_bank.py\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="write stimulus and expected results for the bank unit bench")
    parser.add_argument("--output", default=CASE_FOLDER)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.output, exist_ok=True)

    params, query_words, beats, normalization = [len(STEPS)], [], [], []
    statistics, partials, increments = [], [], []
    for tiles, keys, far in STEPS:
        data = step_data(rng, tiles, keys, far)
        params += [tiles, keys]

        # query words 2c + h/2: chunk c of heads h and h + 1
        for word in range(16):
            chunk, pair = word // 2, word % 2
            low = pack_elements([data["query"][2 * pair][16 * chunk + i] for i in range(16)], 8)
            high = pack_elements([data["query"][2 * pair + 1][16 * chunk + i] for i in range(16)], 8)
            query_words.append(high << 128 | low)

        # ingress: keys of a tile, then its values
        for t in range(tiles):
            for j in range(256):
                beats.append(pack_elements(data["key_codes"][t][j // 8][16 * (j % 8):16 * (j % 8) + 16], 8))
            for j in range(256):
                beats.append(pack_elements(data["value_codes"][t][j // 2][16 * (j % 2):16 * (j % 2) + 16], 8))

        normalization.append(pack_elements([m << 16 for m in data["final_maxima"]], 32))
        normalization.append(pack_elements(data["reciprocals"], 32))

        # result streams of each kind, in order
        for t in range(tiles):
            kind = RES_STAT_LAST if t == tiles - 1 else RES_STAT
            for h in range(HEADS):
                statistics.append(kind << 64 | data["maxima"][t][h] << 48 | data["sums"][t][h])
            for h in range(HEADS):
                for w in range(64):
                    partials.append(RES_PART << 64 | data["partials"][t][h][2 * w + 1] << 32 | data["partials"][t][h][2 * w])
            for w in range(16):
                increments.append(RES_INCR << 64 | data["increments"][t][2 * w + 1] << 32 | data["increments"][t][2 * w])

    write_hex(os.path.join(arguments.output, "params.hex"), 4, params)
    write_hex(os.path.join(arguments.output, "query.hex"), 64, query_words)
    write_hex(os.path.join(arguments.output, "kv.hex"), 32, beats)
    write_hex(os.path.join(arguments.output, "nrm.hex"), 32, normalization)
    write_hex(os.path.join(arguments.output, "statistics.hex"), 17, statistics)
    write_hex(os.path.join(arguments.output, "partials.hex"), 17, partials)
    write_hex(os.path.join(arguments.output, "increments.hex"), 17, increments)
    write_hex(os.path.join(arguments.output, "counts.hex"), 8, [len(beats), len(statistics), len(partials), len(increments)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
