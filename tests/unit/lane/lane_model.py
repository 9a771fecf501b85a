"""Bit-exact reference for the lane, in exact rational arithmetic."""

from fractions import Fraction
import struct

CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def is_inf(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF == 0


def flush(word):
    if (word >> 23) & 0xFF == 0:
        return word & 0x80000000
    return word


def value_of(word):
    """Exact value of a finite FP32 word (denormals included)."""
    sign = -1 if word >> 31 else 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent


def round_nearest_even(magnitude):
    whole = magnitude.numerator // magnitude.denominator
    rest = magnitude - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    return whole


def round_fp32(value):
    """Nonzero exact value to FP32 with flush below 2^-126 and overflow to infinity."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    significand = round_nearest_even(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    biased = exponent + 127
    if biased < 1:
        return sign
    if biased > 254:
        return sign | 0x7F800000
    return sign | (biased << 23) | (significand & 0x7FFFFF)


# OPERAND UNPACK

def unpack_unorm8(byte):
    if byte == 0:
        return 0
    return round_fp32(Fraction(byte, 255))


def unpack_fp16(half):
    sign = half >> 15
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if exponent == 31:
        return CANONICAL_NAN if fraction else (sign << 31) | 0x7F800000
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 24)
    else:
        magnitude = Fraction(1024 + fraction, 1024) * Fraction(2) ** (exponent - 15)
    if magnitude == 0:
        return sign << 31
    return round_fp32(-magnitude if sign else magnitude)


def operand(vector, name):
    kind = vector[name + "_kind"]
    macro = vector[name + "_macro"]
    ib = vector["ib_data"]
    if kind == 0:
        word = vector["bank_data"][vector[name + "_bank"]]
    elif kind == 1:
        word = unpack_unorm8((ib >> (8 * macro)) & 0xFF)
    elif kind == 2:
        low = (ib >> (8 * macro)) & 0xFF
        high = (ib >> (8 * ((macro + 1) % 4))) & 0xFF
        word = unpack_fp16((high << 8) | low)
    elif kind == 3:
        word = vector["const_data"]
    else:
        word = vector[name + "_shared"]
    if vector[name + "_neg"] and not is_nan(word):
        word ^= 0x80000000
    return flush(word)


# MULTIPLY-ADD

def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    sign_product = (a ^ b) >> 31
    sign_c = c >> 31
    zero_a = (a >> 23) & 0xFF == 0
    zero_b = (b >> 23) & 0xFF == 0
    if (is_inf(a) and zero_b) or (zero_a and is_inf(b)):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sign_c != sign_product:
            return CANONICAL_NAN
        return (sign_product << 31) | 0x7F800000
    if is_inf(c):
        return c
    product = value_of(a) * value_of(b)
    total = product + value_of(c)
    if total == 0:
        if product == 0 and (c >> 23) & 0xFF == 0:
            return (sign_product & sign_c) << 31
        return 0
    return round_fp32(total)


# WRITE-BACK

def saturate(word):
    if is_nan(word) or word >> 31:
        return 0
    if word > ONE:
        return ONE
    return word


def as_float(word):
    return struct.unpack("<f", struct.pack("<I", flush(word)))[0]


def alpha_test(function, word, reference):
    x = as_float(word)
    y = as_float(reference)
    return {
        0: False,
        1: x < y,
        2: x == y,
        3: x <= y,
        4: x > y,
        5: x != y,
        6: x >= y,
        7: True,
    }[function]


def pack_unorm8(word):
    if is_nan(word) or word >> 31 or (word >> 23) & 0xFF == 0:
        return 0
    if word >= ONE:
        return 255
    return round_nearest_even(value_of(word) * 255)


def round_small_float(magnitude, mantissa_bits):
    """Non-negative exact value to a float with a 5-bit exponent (bias 15) and denormals."""
    if magnitude == 0:
        return 0
    exponent = max(floor_log2(magnitude), -14)
    count = round_nearest_even(magnitude / Fraction(2) ** (exponent - mantissa_bits))
    if count >> (mantissa_bits + 1):
        count >>= 1
        exponent += 1
    if count >> mantissa_bits:
        field = ((exponent + 15) << mantissa_bits) | (count - (1 << mantissa_bits))
    else:
        field = count
    return min(field, 31 << mantissa_bits)


def pack_fp16(word):
    if is_nan(word):
        return 0x7E00
    sign = (word >> 31) << 15
    if is_inf(word):
        return sign | 0x7C00
    return sign | round_small_float(abs(value_of(flush(word))), 10)


def pack_unsigned_float(word, mantissa_bits):
    if is_nan(word):
        return (0x3F << (mantissa_bits - 1))
    if word >> 31:
        return 0
    if is_inf(word):
        return 31 << mantissa_bits
    return round_small_float(value_of(flush(word)), mantissa_bits)


def lane(vector):
    """Returns (result, alpha_pass, packed) for one set of lane inputs."""
    product_sum = fma(operand(vector, "a"), operand(vector, "b"), operand(vector, "c"))
    result = saturate(product_sum) if vector["saturate"] else product_sum

    # The alpha test and the pack read the result after saturate.
    passed = alpha_test(vector["alpha_func"], result, vector["alpha_ref"])
    form = vector["out_format"]
    if form == 1:
        packed = pack_fp16(result)
    elif form == 2:
        component = vector["out_comp"]
        if component < 2:
            packed = pack_unsigned_float(result, 6)
        elif component == 2:
            packed = pack_unsigned_float(result, 5)
        else:
            packed = 0
    else:
        packed = pack_unorm8(result)
    return result, int(passed), packed
