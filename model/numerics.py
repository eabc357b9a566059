import math
import struct

from tables import EXP2_BASE, EXP2_SLOPE, RECIP_BASE, RECIP_SLOPE

BF16_NEG_INF = 0xFF80
FP8_MAX = 0x7E
BF16_MANTISSA = 7
FP32_MANTISSA = 23


class DomainError(ValueError):
    pass


# float codes

def unpack(code, mantissa_bits):
    # value = (-1)^sign * significand * 2^exponent, subnormal inputs read as zero
    sign = code >> (mantissa_bits + 8) & 1
    field = code >> mantissa_bits & 0xFF
    if field == 0xFF:
        raise DomainError("infinity or NaN code %#x" % code)
    if field == 0:
        return sign, 0, 0
    significand = 1 << mantissa_bits | code & ((1 << mantissa_bits) - 1)
    return sign, significand, field - 127 - mantissa_bits


def pack(sign, magnitude, lsb_exponent, mantissa_bits):
    # round magnitude * 2^lsb_exponent to nearest even, with +0 for every zero
    # and for a result below the smallest normal number after rounding
    if magnitude == 0:
        return 0
    drop = magnitude.bit_length() - (mantissa_bits + 1)
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> (mantissa_bits + 1):
            kept >>= 1
            drop += 1
    else:
        kept = magnitude << -drop
    field = lsb_exponent + drop + mantissa_bits + 127
    if field < 1:
        return 0
    if field > 254:
        raise DomainError("overflow")
    return sign << (mantissa_bits + 8) | field << mantissa_bits | kept & ((1 << mantissa_bits) - 1)


def fp8_decode(code):
    sign = code >> 7 & 1
    exponent = code >> 3 & 15
    mantissa = code & 7
    if exponent == 0:
        return sign, mantissa, 1
    return sign, 8 + mantissa, exponent


# query quantization

def quantize(x_bf16, scale_bf16):
    sign = (x_bf16 ^ scale_bf16) >> 15 & 1
    x_field = x_bf16 >> 7 & 0xFF
    scale_field = scale_bf16 >> 7 & 0xFF
    if x_field == 0xFF or scale_field == 0xFF:
        return sign << 7 | FP8_MAX
    if x_field == 0 or scale_field == 0:
        return 0
    product = (0x80 | x_bf16 & 0x7F) * (0x80 | scale_bf16 & 0x7F)
    lsb_exponent = x_field + scale_field - 268

    # FP8 quantum is 2^(e - 10) for exponent field e, 2^-9 for subnormals
    field = product.bit_length() - 1 + lsb_exponent + 7
    quantum = max(field, 1) - 10
    shift = quantum - lsb_exponent
    if shift <= 0:
        count = product << -shift
    else:
        count = product >> shift
        rest = product & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and count & 1):
            count += 1
    if count == 0:
        return 0
    code = ((max(field, 1) - 1) << 3) + count
    if code >= 0x7F:
        return sign << 7 | FP8_MAX
    return sign << 7 | code


# dot-product lanes

def score_product(q_fp8, k_fp8):
    q_sign, q_significand, q_exponent = fp8_decode(q_fp8)
    k_sign, k_significand, k_exponent = fp8_decode(k_fp8)
    product = q_significand * k_significand << (q_exponent + k_exponent - 2)
    return -product if q_sign ^ k_sign else product


def value_product(p_bf16, v_fp8):
    p_sign, p_significand, p_exponent = unpack(p_bf16, BF16_MANTISSA)
    if p_significand == 0:
        return 0
    n = p_exponent + BF16_MANTISSA
    if not -16 <= n <= 0:
        raise DomainError("probability %#x out of range" % p_bf16)
    v_sign, v_significand, v_exponent = fp8_decode(v_fp8)
    product = p_significand * v_significand << (n + v_exponent + 15)
    return -product if p_sign ^ v_sign else product


# conversions

def fix_to_bf16(value_int, lsb_exp):
    return pack(1 if value_int < 0 else 0, abs(value_int), lsb_exp, BF16_MANTISSA)


def fix_to_fp32(value_int, lsb_exp):
    return pack(1 if value_int < 0 else 0, abs(value_int), lsb_exp, FP32_MANTISSA)


# exponent function

def floor_fixed(code, fraction_bits):
    sign, significand, exponent = unpack(code, BF16_MANTISSA)
    shift = exponent + fraction_bits
    if shift >= 0:
        magnitude = significand << shift
        return -magnitude if sign else magnitude
    magnitude = significand >> -shift
    if sign:
        inexact = significand & ((1 << -shift) - 1) != 0
        return -magnitude - inexact
    return magnitude


def exp2diff(x_bf16, y_bf16):
    if x_bf16 == BF16_NEG_INF or y_bf16 == BF16_NEG_INF:
        return 0
    difference = floor_fixed(y_bf16, 10) - floor_fixed(x_bf16, 10)
    if difference < 0:
        raise DomainError("exp2diff needs x <= y")
    if difference >= 16384:
        return 0
    whole = difference >> 10
    fraction = difference & 1023
    if fraction == 0:
        n = -whole
        u = 0
    else:
        n = -whole - 1
        u = 1024 - fraction
    j = u >> 6
    v = u & 63
    t = EXP2_BASE[j] + ((EXP2_SLOPE[j] * v) >> 6)
    sig8 = t >> 5
    return (n + 127) << 7 | (sig8 - 128)


# reciprocal

def recip(l_fp32):
    sign, significand, exponent = unpack(l_fp32, FP32_MANTISSA)
    if significand == 0:
        return 0
    if sign:
        raise DomainError("recip needs a positive value")
    e = exponent + FP32_MANTISSA
    j = significand >> 19 & 15
    t = significand >> 11 & 255
    y0 = RECIP_BASE[j] - ((RECIP_SLOPE[j] * t) >> 8)
    z = (significand * y0) >> 15
    w = (1 << 25) - z
    y1 = (y0 * w) >> 16
    return pack(0, y1, -24 - e, FP32_MANTISSA)


# statistics fold

def fp32_add(a, b):
    a_sign, a_significand, a_exponent = unpack(a, FP32_MANTISSA)
    b_sign, b_significand, b_exponent = unpack(b, FP32_MANTISSA)
    if a_significand == 0:
        a_exponent = b_exponent
    if b_significand == 0:
        b_exponent = a_exponent
    low = min(a_exponent, b_exponent)
    a_value = a_significand << (a_exponent - low)
    b_value = b_significand << (b_exponent - low)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    return pack(1 if total < 0 else 0, abs(total), low, FP32_MANTISSA)


def fp32_mul_bf16(a_fp32, c_bf16):
    a_sign, a_significand, a_exponent = unpack(a_fp32, FP32_MANTISSA)
    c_sign, c_significand, c_exponent = unpack(c_bf16, BF16_MANTISSA)
    return pack(a_sign ^ c_sign, a_significand * c_significand, a_exponent + c_exponent,
                FP32_MANTISSA)


def fp32_mul_to_bf16(a_fp32, b_fp32):
    a_sign, a_significand, a_exponent = unpack(a_fp32, FP32_MANTISSA)
    b_sign, b_significand, b_exponent = unpack(b_fp32, FP32_MANTISSA)
    return pack(a_sign ^ b_sign, a_significand * b_significand, a_exponent + b_exponent,
                BF16_MANTISSA)


def bf16_order(code):
    magnitude = code & 0x7FFF
    return -magnitude if code & 0x8000 else magnitude


def bf16_max(a, b):
    return a if bf16_order(a) >= bf16_order(b) else b


def increment(p_list4_bf16, c_list4_bf16):
    # each exact product is truncated toward zero to units of 2^-40
    total = 0
    for p, c in zip(p_list4_bf16, c_list4_bf16):
        p_sign, p_significand, p_exponent = unpack(p, BF16_MANTISSA)
        c_sign, c_significand, c_exponent = unpack(c, BF16_MANTISSA)
        product = p_significand * c_significand
        shift = p_exponent + c_exponent + 40
        product = product << shift if shift >= 0 else product >> -shift
        total += -product if p_sign ^ c_sign else product
    return fix_to_fp32(total, -40)


def fold(l_old_fp32, a_acc_bf16, l_list4_fp32, a_list4_bf16):
    terms = [fp32_mul_bf16(l, a) for l, a in zip(l_list4_fp32, a_list4_bf16)]
    first = fp32_add(fp32_mul_bf16(l_old_fp32, a_acc_bf16), terms[0])
    second = fp32_add(terms[1], terms[2])
    return fp32_add(fp32_add(first, second), terms[3])


# debugging conversions

def bf16_to_float(code):
    return struct.unpack("<f", struct.pack("<I", (code & 0xFFFF) << 16))[0]


def fp32_to_float(code):
    return struct.unpack("<f", struct.pack("<I", code & 0xFFFFFFFF))[0]


def float_to_code(x, mantissa_bits):
    infinity = 0xFF << mantissa_bits
    if math.isnan(x):
        return infinity | 1 << (mantissa_bits - 1)
    sign = 1 if math.copysign(1.0, x) < 0 else 0
    if math.isinf(x):
        return sign << (mantissa_bits + 8) | infinity
    fraction, exponent = math.frexp(abs(x))
    magnitude = int(fraction * (1 << 53))
    try:
        return pack(sign, magnitude, exponent - 53, mantissa_bits)
    except DomainError:
        return sign << (mantissa_bits + 8) | infinity


def float_to_bf16(x):
    return float_to_code(x, BF16_MANTISSA)


def float_to_fp32(x):
    return float_to_code(x, FP32_MANTISSA)


def fp8_to_float(code):
    sign, significand, exponent = fp8_decode(code)
    value = math.ldexp(significand, exponent - 10)
    return -value if sign else value
