import argparse
import math
import os
import random
import sys
import time

from numerics import float_to_bf16, fp8_to_float, quantize

from kve_model import (
    BANK_SLOTS,
    BANKS,
    DIMS,
    HEADS,
    KEY_BEATS,
    LIST_LENGTH,
    SLOTS,
    TILE_KEYS,
    Engine,
    StepConfig,
    pack,
)

DEFAULT_SCALE = 0x3E03
BF16_ONE = 0x3F80
CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

FP8_ZERO = 0x00
FP8_NEGATIVE_ZERO = 0x80
FP8_EXTREMES = (0x7E, 0xFE, 0x7F, 0xFF)
FP8_MAX_CODE = 0x7E

fp8_codes = {}


def fp8(x):
    element = float_to_bf16(x)
    code = fp8_codes.get(element)
    if code is None:
        code = quantize(element, BF16_ONE)
        fp8_codes[element] = code
    return code


class Cache:

    def __init__(self):
        self.keys = [[FP8_ZERO] * DIMS for _ in range(SLOTS)]
        self.values = [[FP8_ZERO] * DIMS for _ in range(SLOTS)]

    def kv_beats(self, bank, tiles):
        beats = []
        for tile in range(tiles):
            first = BANK_SLOTS * bank + TILE_KEYS * tile
            for beat in range(KEY_BEATS):
                key = self.keys[first + beat // 8]
                group = 16 * (beat % 8)
                beats.append(pack(key[group:group + 16], 8))
            for beat in range(KEY_BEATS):
                dim = beat // 2
                group = first + 16 * (beat % 2)
                beats.append(pack([self.values[slot][dim] for slot in range(group, group + 16)], 8))
        return beats


def query_beats(query):
    beats = []
    for beat in range(32):
        head = beat % 4
        group = 16 * (beat // 4)
        beats.append(pack(query[head][group:group + 16], 16))
    return beats


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.aligned_rng = random.Random(seed + 6)
        self.cache = Cache()
        self.steps = []

    def add_step(self, query, tiles, keys, recent, names, scale=DEFAULT_SCALE):
        registers = [tiles, *keys, recent, scale, len(names)]
        config = StepConfig.from_registers(tiles, keys, recent, scale)
        kv = [self.cache.kv_beats(bank, config.tiles) for bank in range(BANKS)]
        self.steps.append((registers, config, list(names), query_beats(query), kv))

    # realistic data

    def gaussian_query(self, sigma=1.0, previous=None, correlation=0.8):
        rng = self.rng
        floats = []
        for head in range(HEADS):
            row = []
            for dim in range(DIMS):
                x = rng.gauss(0.0, sigma)
                if previous is not None:
                    x = correlation * previous[head][dim] + math.sqrt(1 - correlation ** 2) * x
                row.append(x)
            floats.append(row)
        return floats

    def fill_slot(self, slot, query, preference=0.06, boost=0.5, value_sigma=1.0):
        rng = self.rng
        norm = math.exp(rng.gauss(0.0, 0.3))
        key = [rng.gauss(0.0, norm) for _ in range(DIMS)]
        if rng.random() < preference:
            head = rng.randrange(HEADS)
            key = [element + boost * query[head][dim] for dim, element in enumerate(key)]
        self.cache.keys[slot] = [fp8(element) for element in key]
        self.cache.values[slot] = [fp8(rng.gauss(0.0, value_sigma * (4.0 if dim % 16 == 5 else 1.0)))
                                   for dim in range(DIMS)]

    def fill(self, query, slots=range(SLOTS), **options):
        for slot in slots:
            self.fill_slot(slot, query, **options)

    def fill_aligned(self, slots, query, low, high, heads=range(HEADS), noise=0.05):
        # keys along the sum of the query heads: every head's score has the sign and rough size of
        # the factor, which reaches negative tile maxima and far spread corrections
        rng = self.aligned_rng
        direction = [sum(query[head][dim] for head in heads) for dim in range(DIMS)]
        for slot in slots:
            factor = rng.uniform(low, high)
            self.cache.keys[slot] = [fp8(factor * element + rng.gauss(0.0, noise)) for element in direction]

    def fill_masked(self, keys, tiles, query):
        # masked slots get keys that would win every tile maximum and extreme values
        for bank in range(BANKS):
            for index in range(keys[bank], TILE_KEYS * tiles):
                slot = BANK_SLOTS * bank + index
                head = index % HEADS
                self.cache.keys[slot] = [fp8(4.0 * x) for x in query[head]]
                self.cache.values[slot] = [FP8_EXTREMES[(index + dim) % 4] for dim in range(DIMS)]

    def names(self, count, candidates=None):
        rng = self.rng
        if candidates:
            chosen = rng.sample(candidates, min(count, len(candidates)))
            return chosen + [rng.randrange(SLOTS) for _ in range(count - len(chosen))]
        return [rng.randrange(SLOTS) for _ in range(count)]


def bf16_query(floats):
    return [[float_to_bf16(x) for x in row] for row in floats]


def slots_below(keys, tiles):
    return [BANK_SLOTS * bank + index for bank in range(BANKS)
            for index in range(min(keys[bank], TILE_KEYS * tiles))]


# cases

def case_workload(case):
    tiles = 16
    keys = (512,) * BANKS
    floats = case.gaussian_query()
    case.fill(floats)
    names = case.names(4, slots_below(keys, tiles))
    case.add_step(bf16_query(floats), tiles, keys, 16, names)

    floats = case.gaussian_query(previous=floats)
    case.fill(floats, names)
    names = case.names(4, slots_below(keys, tiles))
    case.add_step(bf16_query(floats), tiles, keys, 16, names)


def random_steps(case, layout, recent=4, name_count=3):
    floats = None
    names = []
    for tiles, keys in layout:
        floats = case.gaussian_query(previous=floats)
        case.fill(floats, names or range(SLOTS))
        names = case.names(name_count, slots_below(keys, tiles))
        case.add_step(bf16_query(floats), tiles, keys, recent, names)


def case_short(case):
    random_steps(case, [(2, (64, 64, 64, 64))] * 3)


def case_reset(case):
    random_steps(case, [(2, (64, 64, 64, 64))] * 2, recent=2)


# per step of case tiles1: small negative tile maxima, tiles far below the step maximum, one
# dominant key
ALIGNED_TILES = [
    [(0, 0, 32, -0.016, -0.008, (0, 1, 2, 3)), (3, 0, 32, -2.5, -2.0, (0, 1, 2, 3))],
    [(0, 0, 32, -0.016, -0.008, (0, 1, 2, 3)), (1, 9, 1, 3.0, 3.0, (0, 1, 2)), (1, 11, 1, 2.0, 2.0, (0, 1)),
     (3, 0, 32, -1.6, -0.4, (0, 1, 2, 3))],
    [(1, 5, 1, 1.5, 1.5, (0, 1, 2, 3)), (3, 0, 32, -1.0, -0.2, (0, 1, 2, 3))],
    [(0, 0, 32, 0.2, 0.2, (0, 1, 2, 3)), (1, 0, 32, 0.2, 0.2, (0, 1, 2, 3)), (2, 0, 17, 0.2, 0.2, (0, 1, 2, 3)),
     (3, 0, 1, -0.78, -0.78, (0, 1, 2, 3)), (3, 1, 31, -1.95, -1.5, (0, 1, 2, 3))],
]


def case_tiles1(case):
    keys = (32, 32, 17, 32)
    floats = None
    for step, (recent, name_count) in enumerate([(0, 20), (0, 24), (44, 24), (64, 10)]):
        floats = case.gaussian_query(previous=floats)
        case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 1))
        for bank, first, count, low, high, heads in ALIGNED_TILES[step]:
            first += BANK_SLOTS * bank
            case.fill_aligned(range(first, first + count), floats, low, high, heads)
        case.fill_masked(keys, 1, floats)

        # bank 3 gets no names, so that its tiny sums stay eligible in every list
        candidates = [slot for slot in slots_below(keys, 1) if slot < 3 * BANK_SLOTS]
        names = case.names(name_count, candidates)

        # repeated names and names of slots that hold no key
        names[3] = names[1]
        names[-1] = BANK_SLOTS * 2 + 20 + step
        names[-2] = BANK_SLOTS + 300
        case.add_step(bf16_query(floats), 1, keys, recent, names)


def case_masked(case):
    floats = None
    # two tiles a step: partly and wholly masked tiles in some banks, then a step with every key masked
    layout = [(38, 1, 0, 64), (0, 0, 0, 0), (1, 63, 32, 40)]
    for keys in layout:
        floats = case.gaussian_query(previous=floats)
        case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 2))
        case.fill_masked(keys, 2, floats)
        names = case.names(3, slots_below(keys, 2))
        case.add_step(bf16_query(floats), 2, keys, 2, names)


def case_backtoback(case):
    # bank 0 keeps 96 keys in the step with one tile, so slots 32 to 95 keep their sums and stay eligible
    floats = None
    layout = [(3, (96, 96, 96, 96), DEFAULT_SCALE),
              (1, (96, 32, 32, 20), DEFAULT_SCALE),
              (2, (64, 64, 50, 64), 0x3E80),
              (3, (96, 96, 96, 96), DEFAULT_SCALE)]
    for step, (tiles, keys, scale) in enumerate(layout):
        floats = case.gaussian_query(previous=floats)
        case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, tiles))
        case.fill_masked(keys, tiles, floats)
        names = case.names(3, slots_below(keys, tiles))
        case.add_step(bf16_query(floats), tiles, keys, 8, names, scale)


def case_ahead(case):
    # Both steps' queries go in before any tile, so each step's TILES is written ahead of its rounds.
    # The seed gives lists without slots 0 to 3, so the case also holds with the first-token change.
    random_steps(case, [(2, (512,) * BANKS), (1, (512,) * BANKS)], recent=0, name_count=0)


def case_ahead_list(case):
    # Step B's KEYS and RECENT differ from step A's, and the bench writes them before A's boundary.
    # A's list holds the named slots 0, 2 and 3, which the first-token change leaves out.
    floats = case.gaussian_query()
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 1))
    case.add_step(bf16_query(floats), 1, (14, 19, 18, 21), 0, [1540, 513, 0, 2, 3, 1539, 514, 4, 1027, 1027])

    floats = case.gaussian_query(previous=floats)
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 1))
    case.add_step(bf16_query(floats), 1, (32,) * BANKS, 8, [])


def case_ahead_boundary(case):
    # Step B's round 0 waits until merge has sent A's output, about 735 cycles after A's drain
    # round, and A's increments end about 40 cycles per tile after that round. A's 64 names hold
    # its boundary 192 cycles more, so with 13 tiles B's round 0 starts before merge freezes A's
    # RECENT and KEYS.
    tiles = 13
    keys = (404, 416, 396, 410)
    floats = case.gaussian_query()
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, tiles))
    case.add_step(bf16_query(floats), tiles, keys, 0, case.names(64, slots_below(keys, tiles)))

    floats = case.gaussian_query(previous=floats)
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 1))
    case.add_step(bf16_query(floats), 1, (32,) * BANKS, 8, [])


def case_many_names(case):
    # more names than the window holds: the first two are cleared at the boundary and stay eligible
    keys = (512,) * BANKS
    floats = case.gaussian_query()
    case.fill(floats, slots_below(keys, 1))
    names = case.names(66, slots_below(keys, 1))
    case.add_step(bf16_query(floats), 1, keys, 64, names, scale=0x3E10)


def fp8_sum(x):
    # FP8 codes, largest first, that add up to x exactly
    codes = []
    rest = abs(x)
    while rest:
        code = max(code for code in range(1, FP8_MAX_CODE + 1) if fp8_to_float(code) <= rest)
        codes.append(code | (0x80 if x < 0 else 0))
        rest -= fp8_to_float(code)
    return codes


# Head h reads only dims 32h to 32h + 7, so a key's four scores are set apart, in log2 units.
# Slot 4's scores give heads 0 and 1 products that add up to 0x797fffe00 units of 2^-40, whose
# rounding to FP32 carries through 16 ones of the kept significand into a zero. Slot 6 brings the
# sum of head 1 to where the corrections of heads 0 and 1 are 0x3df1 and 0x3ddd.
# Slot 5 is bank 0's head 3 maximum, 15.5 below the step maximum, so the exponent fields of its
# correction factor and of the reciprocal (111 and 126) add with a carry from bit 3 across bit 4.
# Bank 1 repeats bank 0, so slot k and 512 + k tie, except that slot 517 is lower on head 3.
# Slots 0 to 3 hold the maxima of heads 0 to 2 and the largest sums. The list is full without
# them, with 26 slots of zero sum, so the case also holds with the first-token change.
CARRY_TOP = (0.0, 0.0, 0.0, -16.0)
CARRY_ZERO = (-16.0, -16.0, -16.0, -16.0)
CARRY_SCORES = [
    [CARRY_TOP] * 4 + [(-1.984375, -12.875, -16.0, -16.0), (-16.0, -16.0, -16.0, 0.5),
                       (-16.0, -0.671875, -16.0, -16.0)] + [CARRY_ZERO] * 13,
    [CARRY_TOP] * 4 + [(-1.984375, -12.875, -16.0, -16.0), (-16.0, -16.0, -16.0, 0.375),
                       (-16.0, -0.671875, -16.0, -16.0)] + [CARRY_ZERO] * 13,
    [(-16.0, -16.0, -16.0, 16.0), (-16.0, -16.0, -16.0, 6.0)],
    [],
]


def fine_score_codes(score):
    # eight codes read at weight 1 and one read at weight 1/8, adding up to score in units of 2^-12
    units = round(score * 4096)
    fine = int(math.copysign(abs(units) % 8, units))
    codes = fp8_sum((units - fine) / 4096)
    if units / 4096 != score or len(codes) > 8:
        raise ValueError("score %r needs more than nine key elements" % score)
    return codes + [FP8_ZERO] * (8 - len(codes)), abs(fine) | (0x80 if fine < 0 else 0)


def set_fine_scores(case, slot, scores):
    key = case.cache.keys[slot]
    for head, score in enumerate(scores):
        codes, fine = fine_score_codes(score)
        key[32 * head:32 * head + 8] = codes
        key[32 * head + 8] = fine


# The second step of case carries drives merge's fold, reciprocal and score sums into rare carries.
# A key scores CARRY_STEP_FLOOR on every head not listed, which flushes its probability, and a bank
# whose tile holds no listed key gets a factor of 0.
# Head 0: bank 2 holds the step maximum -(2^-4 + 2^-11), whose last bit lies just below the 2^-10
# steps of the exponent unit, so the floor of a negative maximum takes the inexact carry. Bank 3
# ties it, and banks 0 and 1 lie below it by fractions.
# Head 1: probabilities of 1 and three small ones make a sum whose reciprocal has a carry in bit 17
# of the error tree.
# Head 2: bank 2 lies 0.40625 below bank 0, so its factor is not a power of two.
# Head 3: tile 1 raises the maximum from 0 to 1.375, so the accumulators are scaled.
# Slots 9 to 30 are pairs of equal keys whose sums tie, and bit 6 of each sum is set, so that a lost
# low bit swaps the two slots of a pair in the list. Slots 0 to 3 keep sums above the 32 lowest, so
# the list is the same with the first-token change.
CARRY_STEP_FLOOR = -20.0
CARRY_STEP_MAXIMUM = -(2.0 ** -4 + 2.0 ** -11)
CARRY_STEP_PAIRS = [(-1.75, -11.1875), (-1.875, -11.59375), (-2.0, -11.59375), (-2.125, -11.75),
                    (-2.25, -12.1875), (-2.375, -12.59375), (-2.5, -12.59375), (-2.625, -12.84375),
                    (-2.75, -13.1875), (-2.875, -13.25), (-3.0, -13.5)]
CARRY_STEP_SCORES = {
    0: {0: -0.75}, 7: {0: -5.75}, 512: {0: -1.25}, 1024: {0: CARRY_STEP_MAXIMUM},
    1536: {0: CARRY_STEP_MAXIMUM}, 1537: {0: -5.0625}, 1538: {0: -10.0625}, 1539: {0: -15.0},
    1: {1: 0.0}, 4: {1: -13.44580078125}, 5: {1: -7.4501953125}, 6: {1: -12.41552734375},
    2: {2: 0.0}, 1025: {2: -0.40625}, 1026: {2: -3.6875}, 1027: {2: -9.3125},
    3: {3: 0.0}, 515: {3: -0.3125}, 35: {3: 1.375}, 36: {3: -3.625}, 37: {3: -8.625},
}
for pair, (first, second) in enumerate(CARRY_STEP_PAIRS):
    CARRY_STEP_SCORES[9 + 2 * pair] = CARRY_STEP_SCORES[10 + 2 * pair] = {0: first, 3: second}

# Values of one element per head whose output moves when a rounding in merge goes wrong:
# head 1 in dim 10 sits near a rounding boundary of its output, head 2 in dim 20 puts a product of
# bank 2 where its significand carry decides the rounding, and in dim 20 of head 0 and dim 30 of
# head 3 the other banks cancel a sum that needed the sticky bit or the carry of a rounding, so
# that the output is zero or a few units of the sum. The pairs read 0 in dims 20 and 30.
CARRY_STEP_VALUES = {
    (1, 10): 174, (4, 10): 129, (5, 10): 20, (6, 10): 91,
    (2, 20): 129, (1025, 20): 216, (1026, 20): 178, (1027, 20): 175,
    (0, 20): 132, (7, 20): 149, (512, 20): 253, (1024, 20): 151,
    (1536, 20): 115, (1537, 20): 116, (1538, 20): 104, (1539, 20): 103,
    (3, 30): 141, (515, 30): 124, (35, 30): 239, (36, 30): 97, (37, 30): 208,
}
for slot in range(9, 31):
    CARRY_STEP_VALUES[slot, 20] = CARRY_STEP_VALUES[slot, 30] = FP8_ZERO


def case_carries(case):
    keys = tuple(len(scores) for scores in CARRY_SCORES)
    floats = [[1.0 if 32 * head <= dim < 32 * head + 8 else 0.0 for dim in range(DIMS)]
              for head in range(HEADS)]
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 1))
    for bank, rows in enumerate(CARRY_SCORES):
        for index, scores in enumerate(rows):
            slot = BANK_SLOTS * bank + index
            key = case.cache.keys[slot]
            for head, score in enumerate(scores):
                codes = fp8_sum(score)
                key[32 * head:32 * head + 8] = codes + [FP8_ZERO] * (8 - len(codes))
            case.cache.values[slot][DIMS - 1] = FP8_ZERO

    # Bank 2 holds head 3's step maximum, so its factor is 1, and a key 10 below it. With values
    # 256 and -2^-6 in dim 127, its partial there is 2^8 - 2^-16, an FP32 significand of all ones.
    case.cache.values[2 * BANK_SLOTS][DIMS - 1] = fp8(256.0)
    case.cache.values[2 * BANK_SLOTS + 1][DIMS - 1] = fp8(-2.0 ** -6)
    case.fill_masked(keys, 1, floats)
    case.add_step(bf16_query(floats), 1, keys, 0, [], scale=BF16_ONE)

    # second step: two tiles, head h reading dims 32h to 32h + 7 and, at 1/8, dim 32h + 8
    keys = (38, 4, 4, 4)
    floats = [[0.0] * DIMS for _ in range(HEADS)]
    for head in range(HEADS):
        floats[head][32 * head:32 * head + 8] = [1.0] * 8
        floats[head][32 * head + 8] = 0.125
    case.fill(floats, slots_below((BANK_SLOTS,) * BANKS, 2))
    for slot in slots_below(keys, 2):
        listed = CARRY_STEP_SCORES.get(slot, {})
        set_fine_scores(case, slot, [listed.get(head, CARRY_STEP_FLOOR) for head in range(HEADS)])
    for (slot, dim), code in CARRY_STEP_VALUES.items():
        case.cache.values[slot][dim] = code
    case.fill_masked(keys, 2, floats)
    case.add_step(bf16_query(floats), 2, keys, 0, [], scale=BF16_ONE)


def case_extremes(case):
    rng = case.rng
    keys = (64, 64, 64, 64)
    slots = slots_below(keys, 2)

    # zero, saturating, moderate and tiny query heads
    special = [0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F7F, 0xFF7F, 0x4F00, 0xC61C]
    query = [[], [], [], []]
    for dim in range(DIMS):
        query[0].append(rng.choice([0x0000, 0x8000, 0x0001, 0x807F, 0x0040]))
        query[1].append(special[dim % len(special)] if dim % 3 == 0 else float_to_bf16(rng.gauss(0.0, 3000.0)))
        query[2].append(float_to_bf16(rng.gauss(0.0, 2.0)))
        query[3].append(float_to_bf16(rng.choice([1, -1]) * 2.0 ** rng.uniform(-13.0, -5.0)))
    floats = [[rng.gauss(0.0, 1.0) for _ in range(DIMS)] for _ in range(HEADS)]

    # equal keys, zero keys, extreme codes, wide magnitudes
    case.fill(floats, slots)
    same = [fp8(rng.gauss(0.0, 1.0)) for _ in range(DIMS)]
    for key in range(TILE_KEYS):
        case.cache.keys[key] = list(same)
        case.cache.keys[BANK_SLOTS + key] = [rng.choice([FP8_ZERO, FP8_NEGATIVE_ZERO]) for _ in range(DIMS)]
        case.cache.keys[BANK_SLOTS + TILE_KEYS + key] = [rng.choice(FP8_EXTREMES) for _ in range(DIMS)]
        case.cache.keys[2 * BANK_SLOTS + TILE_KEYS + key] = [rng.randrange(0, 8) | rng.choice([0, 0x80])
                                                              for _ in range(DIMS)]
        for tile in range(2):
            slot = 3 * BANK_SLOTS + TILE_KEYS * tile + key
            case.cache.keys[slot] = [fp8(rng.gauss(0.0, 1.0) * 2.0 ** rng.uniform(-6.0, 8.0))
                                     for _ in range(DIMS)]
    for slot in range(TILE_KEYS):
        case.cache.values[BANK_SLOTS + slot] = [FP8_ZERO] * DIMS
    for slot in range(2 * TILE_KEYS):
        case.cache.values[slot] = [rng.choice(FP8_EXTREMES) for _ in range(DIMS)]
        case.cache.values[2 * BANK_SLOTS + slot] = [
            rng.choice(FP8_EXTREMES + (0x01, 0x81, 0x07, FP8_ZERO, fp8(rng.gauss(0.0, 1.0))))
            for _ in range(DIMS)]
    case.add_step(query, 2, keys, 0, case.names(2, slots))

    # large scale: many query elements saturate and scores spread far
    floats = case.gaussian_query(sigma=60.0)
    query = bf16_query(floats)
    query[0] = [float_to_bf16(0.75)] * DIMS
    case.fill(floats, range(BANK_SLOTS, BANK_SLOTS + 2 * TILE_KEYS))
    case.fill(floats, range(3 * BANK_SLOTS, 3 * BANK_SLOTS + 2 * TILE_KEYS))
    case.add_step(query, 2, keys, 4, case.names(3, slots), scale=0x4100)


CASES = {
    "workload": (case_workload, 1101),
    "short": (case_short, 2202),
    "tiles1": (case_tiles1, 3303),
    "masked": (case_masked, 4404),
    "extremes": (case_extremes, 5505),
    "backtoback": (case_backtoback, 6606),
    "reset_a": (case_reset, 7707),
    "reset_b": (case_reset, 8808),
    "ahead": (case_ahead, 9919),
    "ahead_list": (case_ahead_list, 3434),
    "ahead_boundary": (case_ahead_boundary, 4545),
    "many_names": (case_many_names, 1212),
    "carries": (case_carries, 2323),
}


# files

def write_hex(folder, file_name, header, values, digits):
    with open(os.path.join(folder, file_name), "w") as handle:
        handle.write(header + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate(name, root):
    builder, seed = CASES[name]
    case = Case(name, seed)
    builder(case)
    if len(case.steps) > 4:
        raise ValueError("case %s has more than four steps" % name)

    engine = Engine()
    results = []
    for registers, config, names, query, kv in case.steps:
        for slot in names:
            engine.name(slot)
        results.append(engine.step(config, query, kv))

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/gen_vectors.py (case %s, seed %d)" % (name, seed)
    newest = [slot for step in case.steps for slot in step[2]] or [0]
    evict = []
    for result in results:
        evict.append(len(result.evictions))
        evict.extend(result.evictions + [0] * (LIST_LENGTH - len(result.evictions)))
    write_hex(folder, "meta.hex", header, [len(case.steps)], 8)
    write_hex(folder, "config.hex", header, [word for step in case.steps for word in step[0]], 8)
    write_hex(folder, "newest.hex", header, newest, 3)
    write_hex(folder, "query.hex", header, [beat for step in case.steps for beat in step[3]], 64)
    for bank in range(BANKS):
        write_hex(folder, "kv%d.hex" % bank, header,
                  [beat for step in case.steps for beat in step[4][bank]], 32)
    write_hex(folder, "out.hex", header, [beat for result in results for beat in result.output], 64)
    write_hex(folder, "evict.hex", header, evict, 3)

    size = sum(os.path.getsize(os.path.join(folder, file_name)) for file_name in os.listdir(folder))
    print("%s: %d steps, seed %d, %d bytes" % (name, len(case.steps), seed, size))
    for step, ((registers, config, names, query, kv), result) in enumerate(zip(case.steps, results)):
        print("  step %d: TILES %d, KEYS %s, RECENT %d, SCALE %04x, %d names, %d evictions" % (
            step, config.tiles, "/".join(str(count) for count in config.keys), config.recent,
            config.scale, len(names), len(result.evictions)))
        for line in result.statistics.summary():
            print("    " + line)
    return size


def main():
    parser = argparse.ArgumentParser(description="Write the test vector folders from fixed seeds.")
    parser.add_argument("cases", nargs="*", help="case names: %s" % ", ".join(CASES))
    parser.add_argument("--all", action="store_true", help="write every case")
    parser.add_argument("--output", default=CASE_FOLDER, help="folder of the case folders")
    arguments = parser.parse_args()

    names = list(CASES) if arguments.all else arguments.cases
    unknown = [name for name in names if name not in CASES]
    if unknown or not names:
        parser.error("name cases or give --all (unknown: %s)" % ", ".join(unknown))

    start = time.time()
    total = sum(generate(name, arguments.output) for name in names)
    print("%d cases, %d bytes, %.1f s" % (len(names), total, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
