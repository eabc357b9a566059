import argparse
import os
import sys
from dataclasses import dataclass, field
from operator import getitem

from numerics import (
    bf16_max,
    bf16_to_float,
    exp2diff,
    fix_to_bf16,
    fix_to_fp32,
    fold,
    fp32_add,
    fp32_mul_to_bf16,
    fp32_to_float,
    increment,
    quantize,
    recip,
    score_product,
    value_product,
)

BANKS = 4
BANK_SLOTS = 512
SLOTS = BANKS * BANK_SLOTS
TILE_KEYS = 32
MAX_TILES = 16
HEADS = 4
DIMS = 128
WINDOW = 64
LIST_LENGTH = 32
TILE_BEATS = 512
KEY_BEATS = 256
QUERY_BEATS = 32
OUTPUT_BEATS = 32
BF16_NEG_INF = 0xFF80

# exact sums must fit the signed 48-bit score and value registers
SUM_LIMIT = 1 << 47


@dataclass
class StepConfig:
    tiles: int = MAX_TILES
    keys: tuple = (BANK_SLOTS,) * BANKS
    recent: int = 0
    scale: int = 0x3E03

    @classmethod
    def from_registers(cls, tiles, keys, recent, scale):
        tiles &= 0x1F
        tiles = min(max(tiles, 1), MAX_TILES)
        keys = tuple(min(count & 0x3FF, BANK_SLOTS) for count in keys)
        recent = min(recent & 0x7F, WINDOW)
        return cls(tiles, keys, recent, scale & 0xFFFF)


@dataclass
class StepResult:
    output: list
    evictions: list
    maxima: list
    reciprocals: list
    sums: list
    statistics: dict = field(default_factory=dict)


@dataclass
class TileResult:
    maxima: list
    sums: list
    partials: list
    probabilities: list


def probability_units(code):
    # a probability is 2^(n - 7) * sig8 with n >= -16, so units of 2^-23 are exact
    if code & 0x7FFF == 0:
        return 0
    return (0x80 | (code & 0x7F)) << (((code >> 7) & 0xFF) - 111)


class ProductTables:

    def __init__(self):
        self.score_rows = {}
        self.value_rows = {}

    def score(self, query_code):
        row = self.score_rows.get(query_code)
        if row is None:
            row = [score_product(query_code, key_code) for key_code in range(256)]
            self.score_rows[query_code] = row
        return row

    def value(self, probability):
        row = self.value_rows.get(probability)
        if row is None:
            row = [value_product(probability, value_code) for value_code in range(256)]
            self.value_rows[probability] = row
        return row


class Statistics:

    def __init__(self):
        self.counts = {}
        self.score_min = None
        self.score_max = None
        self.spreads = []
        self.output_max = 0.0

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def score(self, code):
        value = bf16_to_float(code)
        if self.score_min is None or value < self.score_min:
            self.score_min = value
        if self.score_max is None or value > self.score_max:
            self.score_max = value

    def summary(self):
        count = self.counts.get
        unmasked = count("probabilities", 0)
        lines = []
        lines.append("query codes: %d saturated to 448, %d zero of %d" % (
            count("query_saturated", 0), count("query_zero", 0), HEADS * DIMS))
        if self.score_min is not None:
            largest = max(abs(self.score_min), abs(self.score_max))
            lines.append("scores: %.4g to %.4g, max |score| %.4g" % (
                self.score_min, self.score_max, largest))
        if self.spreads:
            spreads = sorted(self.spreads)
            lines.append("tile score spread (max - min, log2 units): median %.3g, max %.3g" % (
                spreads[len(spreads) // 2], spreads[-1]))
        lines.append("keys: %d unmasked, %d masked, %d bank tiles fully masked" % (
            unmasked // HEADS, count("masked", 0), count("masked_tiles", 0)))
        if unmasked:
            lines.append("probabilities: %.1f%% flushed to 0, %.1f%% equal to 1, %.1f%% below 2^-8" % (
                100.0 * count("flushed", 0) / unmasked,
                100.0 * count("ones", 0) / unmasked,
                100.0 * count("small", 0) / unmasked))
        lines.append("output: %d zero elements of %d, max |element| %.4g" % (
            count("output_zero", 0), HEADS * DIMS, self.output_max))
        lines.append("increments: %d nonzero" % count("increments", 0))
        return lines


class Engine:

    def __init__(self):
        self.tables = ProductTables()
        self.reset()

    def reset(self):
        self.sums = [0] * SLOTS
        self.window = []
        self.pending = []

    def name(self, slot):
        self.pending.append(slot & (SLOTS - 1))

    def step(self, config, query_beats, kv_beats):
        statistics = Statistics()
        query = self.quantize_query(config.scale, query_beats, statistics)

        # banks: scores, tile statistics, partial outputs
        banks = []
        for bank in range(BANKS):
            beats = kv_beats[bank]
            if len(beats) != config.tiles * TILE_BEATS:
                raise ValueError("bank %d has %d beats, expected %d" % (
                    bank, len(beats), config.tiles * TILE_BEATS))
            tiles = []
            for tile in range(config.tiles):
                tile_beats = beats[tile * TILE_BEATS:(tile + 1) * TILE_BEATS]
                tiles.append(self.bank_tile(query, tile_beats, tile, config.keys[bank], statistics))
            banks.append(tiles)

        # merge: statistics and accumulator fold
        maxima = [BF16_NEG_INF] * HEADS
        totals = [0] * HEADS
        accumulators = [[0] * DIMS for _ in range(HEADS)]
        for tile in range(config.tiles):
            for head in range(HEADS):
                tile_maxima = [banks[bank][tile].maxima[head] for bank in range(BANKS)]
                tile_sums = [banks[bank][tile].sums[head] for bank in range(BANKS)]
                running = maxima[head]
                for tile_maximum in tile_maxima:
                    running = bf16_max(running, tile_maximum)
                old_factor = exp2diff(maxima[head], running)
                factors = [exp2diff(tile_maximum, running) for tile_maximum in tile_maxima]
                totals[head] = fold(totals[head], old_factor, tile_sums, factors)
                row = accumulators[head]
                partials = [banks[bank][tile].partials[head] for bank in range(BANKS)]
                for dim in range(DIMS):
                    bank_partials = [partial[dim] for partial in partials]
                    row[dim] = fold(row[dim], old_factor, bank_partials, factors)
                maxima[head] = running

        # output normalization
        reciprocals = [recip(total) for total in totals]
        output = []
        for beat in range(OUTPUT_BEATS):
            head = beat // 8
            first = 16 * (beat % 8)
            elements = [fp32_mul_to_bf16(accumulators[head][first + n], reciprocals[head])
                        for n in range(16)]
            for element in elements:
                if element & 0x7FFF == 0:
                    statistics.add("output_zero")
                statistics.output_max = max(statistics.output_max, abs(bf16_to_float(element)))
            output.append(pack(elements, 16))

        # correction and score sums
        for bank in range(BANKS):
            for tile in range(config.tiles):
                result = banks[bank][tile]
                corrections = [
                    fp32_mul_to_bf16(exp2diff(result.maxima[head], maxima[head]) << 16,
                                     reciprocals[head])
                    for head in range(HEADS)]
                for key in range(TILE_KEYS):
                    slot = BANK_SLOTS * bank + TILE_KEYS * tile + key
                    amount = increment(result.probabilities[key], corrections)
                    if amount:
                        statistics.add("increments")
                    self.sums[slot] = fp32_add(self.sums[slot], amount)

        # step boundary
        for slot in self.pending:
            self.sums[slot] = 0
            self.window.append(slot)
        self.pending = []
        del self.window[:-WINDOW]
        recent = set(self.window[-config.recent:]) if config.recent else set()

        # eviction scan
        eligible = [slot for slot in range(SLOTS)
                    if slot % BANK_SLOTS < min(config.keys[slot // BANK_SLOTS], TILE_KEYS * config.tiles)
                    and slot not in recent]
        eligible.sort(key=lambda slot: (self.sums[slot], slot))
        evictions = eligible[:LIST_LENGTH]

        return StepResult(
            output=output,
            evictions=evictions,
            maxima=[maximum << 16 for maximum in maxima],
            reciprocals=reciprocals,
            sums=list(self.sums),
            statistics=statistics)

    def quantize_query(self, scale, query_beats, statistics):
        if len(query_beats) != QUERY_BEATS:
            raise ValueError("a step has %d query beats, expected %d" % (len(query_beats), QUERY_BEATS))
        query = [[0] * DIMS for _ in range(HEADS)]
        for beat, word in enumerate(query_beats):
            head = beat % 4
            first = 16 * (beat // 4)
            for n, element in enumerate(unpack(word, 16, 16)):
                code = quantize(element, scale)
                if code & 0x7F == 0x7E:
                    statistics.add("query_saturated")
                if code & 0x7F == 0:
                    statistics.add("query_zero")
                query[head][first + n] = code
        return query

    def bank_tile(self, query, beats, tile, key_count, statistics):
        keys = [[] for _ in range(TILE_KEYS)]
        for beat in range(KEY_BEATS):
            keys[beat // 8].extend(unpack(beats[beat], 8, 16))
        values = [[] for _ in range(DIMS)]
        for beat in range(KEY_BEATS, TILE_BEATS):
            values[(beat - KEY_BEATS) // 2].extend(unpack(beats[beat], 8, 16))
        unmasked = max(0, min(TILE_KEYS, key_count - TILE_KEYS * tile))
        statistics.add("masked", TILE_KEYS - unmasked)
        if unmasked == 0:
            statistics.add("masked_tiles")

        # scores and tile maxima
        rows = [[self.tables.score(code) for code in query[head]] for head in range(HEADS)]
        scores = []
        maxima = [BF16_NEG_INF] * HEADS
        for key in range(unmasked):
            key_scores = []
            for head in range(HEADS):
                total = sum(map(getitem, rows[head], keys[key]))
                if abs(total) >= SUM_LIMIT:
                    raise OverflowError("score sum %d exceeds 48 bits" % total)
                score = fix_to_bf16(total, -18)
                statistics.score(score)
                maxima[head] = bf16_max(maxima[head], score)
                key_scores.append(score)
            scores.append(key_scores)
        if unmasked:
            for head in range(HEADS):
                head_scores = [bf16_to_float(key_scores[head]) for key_scores in scores]
                statistics.spreads.append(max(head_scores) - min(head_scores))

        # probabilities and tile sums
        probabilities = [[0] * HEADS for _ in range(TILE_KEYS)]
        units = [0] * HEADS
        for key in range(unmasked):
            for head in range(HEADS):
                probability = exp2diff(scores[key][head], maxima[head])
                probabilities[key][head] = probability
                units[head] += probability_units(probability)
                statistics.add("probabilities")
                if probability == 0:
                    statistics.add("flushed")
                elif probability == 0x3F80:
                    statistics.add("ones")
                elif probability < 0x3B80:
                    statistics.add("small")
        sums = [fix_to_fp32(total, -23) for total in units]

        # partial outputs
        partials = []
        for head in range(HEADS):
            rows = [self.tables.value(probabilities[key][head]) for key in range(TILE_KEYS)]
            partial = []
            for dim in range(DIMS):
                total = sum(map(getitem, rows, values[dim]))
                if abs(total) >= SUM_LIMIT:
                    raise OverflowError("value sum %d exceeds 48 bits" % total)
                partial.append(fix_to_fp32(total, -32))
            partials.append(partial)

        return TileResult(maxima, sums, partials, probabilities)


def pack(elements, width):
    word = 0
    for n, element in enumerate(elements):
        word |= element << (width * n)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * n)) & mask for n in range(count)]


# vector files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


@dataclass
class StepInput:
    config: StepConfig
    registers: list
    names: list
    query: list
    kv: list


def read_case(folder):
    steps = read_hex(os.path.join(folder, "meta.hex"))[0]
    config = read_hex(os.path.join(folder, "config.hex"))
    newest = read_hex(os.path.join(folder, "newest.hex"))
    query = read_hex(os.path.join(folder, "query.hex"))
    kv = [read_hex(os.path.join(folder, "kv%d.hex" % bank)) for bank in range(BANKS)]
    inputs = []
    name_position = 0
    kv_position = 0
    for step in range(steps):
        registers = config[8 * step:8 * step + 8]
        tiles, keys0, keys1, keys2, keys3, recent, scale, name_count = registers
        step_config = StepConfig.from_registers(tiles, (keys0, keys1, keys2, keys3), recent, scale)
        names = newest[name_position:name_position + name_count]
        name_position += name_count
        beats = step_config.tiles * TILE_BEATS
        step_kv = [kv[bank][kv_position:kv_position + beats] for bank in range(BANKS)]
        kv_position += beats
        step_query = query[QUERY_BEATS * step:QUERY_BEATS * (step + 1)]
        inputs.append(StepInput(step_config, registers, names, step_query, step_kv))
    return inputs


def run_case(inputs, engine=None):
    engine = engine or Engine()
    results = []
    for step_input in inputs:
        for slot in step_input.names:
            engine.name(slot)
        results.append(engine.step(step_input.config, step_input.query, step_input.kv))
    return results


def compare(folder, results):
    output = read_hex(os.path.join(folder, "out.hex"))
    evict = read_hex(os.path.join(folder, "evict.hex"))
    errors = []
    for step, result in enumerate(results):
        for beat in range(OUTPUT_BEATS):
            expected = output[OUTPUT_BEATS * step + beat]
            if expected != result.output[beat]:
                errors.append("step %d output beat %d: file %064x, model %064x" % (
                    step, beat, expected, result.output[beat]))
        record = evict[33 * step:33 * step + 33]
        listed = record[0]
        model_record = [len(result.evictions)] + result.evictions + [0] * (LIST_LENGTH - len(result.evictions))
        if record != model_record:
            errors.append("step %d eviction list: file %d entries %s, model %d entries %s" % (
                step, listed, record[1:1 + listed], len(result.evictions), result.evictions))
    return errors


def main():
    parser = argparse.ArgumentParser(
        description="Run the bit-exact model on a vector folder and compare its outputs.")
    parser.add_argument("folder", help="a case folder such as tests/cases/short")
    parser.add_argument("--dump", action="store_true",
                        help="print normalization values, eviction lists and score sums")
    arguments = parser.parse_args()

    inputs = read_case(arguments.folder)
    results = run_case(inputs)
    for step, (step_input, result) in enumerate(zip(inputs, results)):
        config = step_input.config
        print("step %d: TILES %d, KEYS %s, RECENT %d, SCALE %04x, %d names" % (
            step, config.tiles, "/".join(str(count) for count in config.keys), config.recent,
            config.scale, len(step_input.names)))
        for line in result.statistics.summary():
            print("  " + line)
        print("  eviction list: %d entries" % len(result.evictions))
        if arguments.dump:
            for head in range(HEADS):
                print("  head %d: M %08x (%.6g), r %08x (%.6g)" % (
                    head, result.maxima[head], fp32_to_float(result.maxima[head]),
                    result.reciprocals[head], fp32_to_float(result.reciprocals[head])))
            print("  list: " + " ".join("%d:%08x" % (slot, result.sums[slot])
                                        for slot in result.evictions))
            for first in range(0, SLOTS, 8):
                print("  sums %4d: %s" % (first, " ".join(
                    "%08x" % result.sums[slot] for slot in range(first, first + 8))))

    errors = compare(arguments.folder, results)
    for error in errors:
        print("MISMATCH " + error)
    print("%s: %d steps, %d mismatches" % (arguments.folder, len(results), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
