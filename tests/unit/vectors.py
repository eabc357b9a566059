import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from numerics import (  # noqa: E402
    BF16_NEG_INF,
    DomainError,
    bf16_order,
    bf16_to_float,
    exp2diff,
    fix_to_bf16,
    fix_to_fp32,
    float_to_bf16,
    fp32_add,
    fp32_mul_bf16,
    fp32_mul_to_bf16,
    quantize,
    recip,
)

# name, width, lsb exponent, mantissa bits
FIX_CONFIGURATIONS = [
    ("fix_score", 48, -18, 7),
    ("fix_partial", 48, -32, 23),
    ("fix_sum", 32, -23, 23),
    ("fix_increment", 44, -40, 23),
    ("fix_narrow", 6, -130, 7),
]


def bf16(sign, field, mantissa):
    return sign << 15 | field << 7 | mantissa


def fp32(sign, field, mantissa):
    return sign << 31 | field << 23 | mantissa


def random_fp32(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def special_fp32(rng):
    # zeros, subnormals, extreme significands
    choice = rng.randrange(6)
    sign = rng.getrandbits(1)
    if choice == 0:
        return fp32(sign, 0, 0)
    if choice == 1:
        return fp32(sign, 0, rng.getrandbits(23) | 1)
    if choice == 2:
        return fp32(sign, rng.randint(1, 254), 0)
    if choice == 3:
        return fp32(sign, rng.randint(1, 254), (1 << 23) - 1)
    if choice == 4:
        return fp32(sign, rng.randint(1, 3), rng.getrandbits(23))
    return fp32(sign, rng.randint(1, 254), rng.getrandbits(3) << 20 | rng.getrandbits(2))


def few_bits(rng, width):
    # a value with few set bits makes rounding ties likely
    value = 0
    for _ in range(rng.randint(1, 4)):
        value |= 1 << rng.randrange(width)
    return value


class Writer:

    def __init__(self, output, name):
        self.folder = os.path.join(output, name)
        os.makedirs(self.folder, exist_ok=True)
        self.handle = open(os.path.join(self.folder, "vectors.txt"), "w")
        self.count = 0

    def add(self, *fields):
        self.handle.write(" ".join("%x" % field for field in fields) + "\n")
        self.count += 1

    def close(self):
        self.handle.close()
        return self.count


# query quantization

def quantize_vectors(writer, rng, count):
    # every element code against a few scales, the reset scale first
    for scale in (0x3E03, 0x3F80, 0xBF80, 0x4300, 0x3A00, 0x7F80, 0x0001, 0x0000):
        for element in range(1 << 16):
            writer.add(element, scale, quantize(element, scale))
    for _ in range(count):
        if rng.random() < 0.5:
            element = rng.getrandbits(16)
            scale = rng.getrandbits(16)
        else:
            # products near the FP8 range, and ties from short significands
            element = bf16(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(7))
            scale = bf16(rng.getrandbits(1), rng.randint(110, 135), rng.getrandbits(7))
            if rng.random() < 0.3:
                element &= 0xFF80 | few_bits(rng, 7)
                scale &= 0xFF80 | few_bits(rng, 7)
        writer.add(element, scale, quantize(element, scale))


# FP32 sum

def add_pair(rng):
    kind = rng.randrange(8)
    a = random_fp32(rng, 1, 253)
    if kind == 0:
        b = random_fp32(rng, 1, 253)
    elif kind == 1:
        # close exponents, either sign
        field = min(253, max(1, (a >> 23 & 0xFF) + rng.randint(-3, 3)))
        b = fp32(rng.getrandbits(1), field, rng.getrandbits(23))
    elif kind == 2:
        # cancellation by a few units in the last place
        b = (a ^ 1 << 31) + rng.randint(-4, 4)
        if (b >> 23 & 0xFF) in (0, 0xFF):
            b = a ^ 1 << 31
    elif kind == 3:
        # exponent gaps around the alignment width
        field = (a >> 23 & 0xFF) - rng.randint(20, 30)
        b = fp32(rng.getrandbits(1), max(1, field), rng.getrandbits(23))
    elif kind == 4:
        # short significands for rounding ties
        field = min(253, max(1, (a >> 23 & 0xFF) - rng.randint(0, 26)))
        a = a & 0xFF800000 | few_bits(rng, 23)
        b = fp32(rng.getrandbits(1), field, few_bits(rng, 23))
    elif kind == 5:
        # results near the smallest normal number
        a = fp32(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
        b = fp32(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    elif kind == 6:
        b = special_fp32(rng)
    else:
        a = special_fp32(rng)
        b = special_fp32(rng)
    if rng.getrandbits(1):
        a, b = b, a
    return a, b


def fp32_add_vectors(writer, rng, count):
    corners = [0, 1 << 31, 0x3F800000, 0xBF800000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0x00000001,
               0x3F800001, 0xBF800001, 0x33800000, 0xB3800000, 0x33C00000, 0x00FFFFFF, 0x80FFFFFF]
    for a in corners:
        for b in corners:
            try:
                writer.add(a, b, fp32_add(a, b))
            except DomainError:
                pass
    written = 0
    while written < count:
        a, b = add_pair(rng)
        try:
            writer.add(a, b, fp32_add(a, b))
        except DomainError:
            continue
        written += 1


# products

def product_operands(rng, mantissa_bits):
    kind = rng.randrange(6)
    field_width = 23
    a = random_fp32(rng)
    c_field = rng.randint(1, 254)
    c = rng.getrandbits(1) << (mantissa_bits + 8) | c_field << mantissa_bits | rng.getrandbits(mantissa_bits)
    if kind == 0:
        # product exponent near the underflow boundary
        a_field = rng.randint(1, 254)
        a = fp32(rng.getrandbits(1), a_field, rng.getrandbits(field_width))
        c_field = min(254, max(1, 254 - a_field + rng.randint(-3, 3)))
        c = c & ~(0xFF << mantissa_bits) | c_field << mantissa_bits
    elif kind == 1:
        # product exponent in the normal range
        a_field = rng.randint(60, 190)
        a = fp32(rng.getrandbits(1), a_field, rng.getrandbits(field_width))
        c_field = rng.randint(60, 190)
        c = c & ~(0xFF << mantissa_bits) | c_field << mantissa_bits
    elif kind == 2:
        # short significands for ties
        a = a & 0xFF800000 | few_bits(rng, 23)
        c = c & ~((1 << mantissa_bits) - 1) | few_bits(rng, mantissa_bits)
        a_field = rng.randint(90, 160)
        a = a & 0x807FFFFF | a_field << 23
        c_field = rng.randint(90, 160)
        c = c & ~(0xFF << mantissa_bits) | c_field << mantissa_bits
    elif kind == 3:
        a = special_fp32(rng)
    elif kind == 4:
        c = c & (1 << (mantissa_bits + 8)) | rng.choice([0, rng.getrandbits(mantissa_bits) | 1])
    else:
        # all-ones significands carry out when rounded
        a = a | (1 << 23) - 1
        c = c | (1 << mantissa_bits) - 1
        a = a & 0x807FFFFF | rng.randint(90, 160) << 23
        c = c & ~(0xFF << mantissa_bits) | rng.randint(90, 160) << mantissa_bits
    return a, c


def product_vectors(writer, rng, count, mantissa_bits, function):
    corners_a = [0, 1 << 31, 0x3F800000, 0xBF800000, 0x00800000, 0x7F7FFFFF, 0x007FFFFF, 0x3FFFFFFF]
    one = 127 << mantissa_bits
    corners_c = [0, one, one | 1 << (mantissa_bits + 8), 1 << mantissa_bits, 254 << mantissa_bits | 5,
                 one - 1, one | (1 << mantissa_bits) - 1]
    for a in corners_a:
        for c in corners_c:
            try:
                writer.add(a, c, function(a, c))
            except DomainError:
                pass
    written = 0
    while written < count:
        a, c = product_operands(rng, mantissa_bits)
        try:
            writer.add(a, c, function(a, c))
        except DomainError:
            continue
        written += 1


# exponent function

def random_bf16(rng):
    while True:
        code = rng.getrandbits(16)
        if code >> 7 & 0xFF != 0xFF:
            return code


def exp2diff_pair(rng):
    kind = rng.randrange(7)
    if kind == 0:
        return random_bf16(rng), random_bf16(rng)
    if kind == 1:
        # differences below 16 that reach every segment
        y = float_to_bf16(rng.uniform(-300.0, 300.0))
        x = float_to_bf16(bf16_to_float(y) - rng.uniform(0.0, 17.0))
        return x, y
    if kind == 2:
        # small magnitudes, where floor drops bits below 2^-10
        y = bf16(rng.getrandbits(1), rng.randint(100, 130), rng.getrandbits(7))
        x = bf16(rng.getrandbits(1), rng.randint(100, 130), rng.getrandbits(7))
        return x, y
    if kind == 3:
        # neighbours and equal codes
        y = random_bf16(rng)
        step = rng.randint(-3, 3)
        x = (y + step) & 0xFFFF
        if x >> 7 & 0xFF == 0xFF:
            x = y
        return x, y
    if kind == 4:
        # large magnitudes around 2^12
        y = bf16(rng.getrandbits(1), rng.randint(136, 141), rng.getrandbits(7))
        x = bf16(rng.getrandbits(1), rng.randint(136, 141), rng.getrandbits(7))
        return x, y
    if kind == 5:
        x = rng.choice([BF16_NEG_INF, random_bf16(rng)])
        y = rng.choice([BF16_NEG_INF, random_bf16(rng)])
        return x, y
    # zeros and subnormal codes
    x = rng.choice([0, 0x8000, rng.getrandbits(7) | 1, 0x8000 | rng.getrandbits(7) | 1, random_bf16(rng)])
    y = rng.choice([0, 0x8000, rng.getrandbits(7) | 1, 0x8000 | rng.getrandbits(7) | 1, random_bf16(rng)])
    return x, y


def exp2diff_vectors(writer, rng, count):
    # every difference of a 2^-10 grid at one magnitude, then random pairs
    y = float_to_bf16(2.0)
    for x_code in range(1 << 16):
        try:
            writer.add(x_code, y, exp2diff(x_code, y))
        except DomainError:
            pass
    written = 0
    while written < count:
        x, y = exp2diff_pair(rng)
        if bf16_order(x) > bf16_order(y) and x != BF16_NEG_INF:
            x, y = y, x
        try:
            writer.add(x, y, exp2diff(x, y))
        except DomainError:
            continue
        written += 1


# reciprocal

def recip_vectors(writer, rng, count):
    corners = [0, 0x00000001, 0x007FFFFF, 0x00800000, 0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x40000000,
               0x7E800000, 0x7E800001, 0x7EFFFFFF, 0x7F000000, 0x7F7FFFFF, 0x7E7FFFFF]
    for segment in range(16):
        for t in (0, 1, 127, 128, 254, 255):
            for low in (0, 1, 0x7FF):
                corners.append(0x3F800000 | segment << 19 | t << 11 | low)
    for value in corners:
        writer.add(value, recip(value))
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            value = fp32(0, rng.randint(1, 254), rng.getrandbits(23))
        elif kind == 1:
            value = fp32(0, rng.randint(250, 254), rng.getrandbits(23))
        elif kind == 2:
            value = fp32(0, rng.randint(100, 150), rng.getrandbits(23))
        else:
            value = fp32(0, rng.choice([0, rng.randint(1, 254)]), rng.choice([0, 1, (1 << 23) - 1,
                                                                             rng.getrandbits(23)]))
        writer.add(value, recip(value))


# fixed point to float

def fix_vectors(writer, rng, count, width, lsb_exponent, mantissa_bits):
    convert = fix_to_bf16 if mantissa_bits == 7 else fix_to_fp32
    mask = (1 << width) - 1
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    corners = [0, 1, -1, low, high, low + 1, high - 1, 2, -2]
    for length in range(1, width):
        corners += [1 << (length - 1), -(1 << (length - 1)), (1 << length) - 1, -((1 << length) - 1)]
    if width <= 16:
        corners += list(range(low, high + 1))
    for value in corners:
        writer.add(value & mask, convert(value, lsb_exponent))
    for _ in range(count):
        length = rng.randint(1, width - 1)
        if rng.random() < 0.3:
            # ties and carries at the rounding position
            keep = min(length, mantissa_bits + 1)
            value = rng.getrandbits(keep) | 1 << (keep - 1)
            tail = length - keep
            if tail > 0:
                pattern = rng.choice([1 << (tail - 1), (1 << tail) - 1, rng.getrandbits(tail)])
                value = value << tail | pattern
        else:
            value = rng.getrandbits(length) | 1 << (length - 1)
        if rng.getrandbits(1):
            value = -value
        value = max(low, min(high, value))
        writer.add(value & mask, convert(value, lsb_exponent))


def main():
    parser = argparse.ArgumentParser(description="write unit test vectors with expected results")
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "unit"))
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("units", nargs="*")
    arguments = parser.parse_args()

    generators = {
        "quantize": lambda w, r, n: quantize_vectors(w, r, n),
        "fp32_add": lambda w, r, n: fp32_add_vectors(w, r, n),
        "fp32_mul_bf16": lambda w, r, n: product_vectors(w, r, n, 7, fp32_mul_bf16),
        "fp32_mul_to_bf16": lambda w, r, n: product_vectors(w, r, n, 23, fp32_mul_to_bf16),
        "exp2diff": lambda w, r, n: exp2diff_vectors(w, r, n),
        "recip": lambda w, r, n: recip_vectors(w, r, n),
    }
    for name, width, lsb_exponent, mantissa_bits in FIX_CONFIGURATIONS:
        generators[name] = (lambda width, lsb_exponent, mantissa_bits:
                            lambda w, r, n: fix_vectors(w, r, n, width, lsb_exponent, mantissa_bits))(
                                width, lsb_exponent, mantissa_bits)

    for name in arguments.units or generators:
        rng = random.Random("%s-%d" % (name, arguments.seed))
        writer = Writer(arguments.output, name)
        generators[name](writer, rng, arguments.count)
        print("%-18s %8d vectors" % (name, writer.close()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
