"""Writes lane stimulus with expected outputs, one vector per line in hex."""

import argparse
import random
from fractions import Fraction

import lane_model as model

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F000000,
    0x3F7FFFFF, 0x3F800001, 0x437F0000, 0x477FE000, 0x477FF000, 0x38800000,
    0x387FC000, 0x33800000, 0x33000000, 0x33000001, 0x01000000, 0x00FFFFFF,
]


def make_word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_fraction(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x7FFFFF
    if choice == 2:
        return rng.getrandbits(4) << 19
    if choice == 3:
        return (1 << rng.randrange(23)) | (rng.getrandbits(1) << 22)
    return rng.getrandbits(23)


def random_word(rng, exponent_low=1, exponent_high=254):
    if rng.random() < 0.05:
        return rng.choice(SPECIALS)
    if rng.random() < 0.05:
        return rng.getrandbits(32)
    return make_word(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), random_fraction(rng))


def base_vector(rng):
    vector = {
        "bank_data": [rng.getrandbits(32) for _ in range(4)],
        "ib_data": rng.getrandbits(32),
        "const_data": rng.getrandbits(32),
        "saturate": int(rng.random() < 0.3),
        "alpha_func": rng.randrange(8),
        "alpha_ref": random_word(rng, 100, 140),
        "out_format": rng.randrange(4),
        "out_comp": rng.randrange(4),
    }
    for name in "abc":
        vector[name + "_kind"] = rng.randrange(8)
        vector[name + "_bank"] = rng.randrange(4)
        vector[name + "_macro"] = rng.randrange(4)
        vector[name + "_neg"] = rng.getrandbits(1)
        vector[name + "_shared"] = rng.getrandbits(32)
    return vector


def place_word(rng, vector, name, word):
    """Puts an FP32 word on a random FP32 source kind of operand name."""
    kind = rng.choice([0, 3, 4, 5, 6, 7])
    vector[name + "_kind"] = kind
    vector[name + "_neg"] = 0
    if kind == 0:
        vector["bank_data"][vector[name + "_bank"]] = word
    elif kind == 3:
        vector["const_data"] = word
    else:
        vector[name + "_shared"] = word


def place_operands(rng, vector, a, b, c):
    # REG and CONST words are shared between operands, so distinct words need
    # distinct sources: fall back to SHARED where a later write would clash.
    for name, word in (("a", a), ("b", b), ("c", c)):
        vector[name + "_kind"] = 4
        vector[name + "_neg"] = 0
        vector[name + "_shared"] = word
    used_banks = set()
    const_used = False
    for name, word in (("a", a), ("b", b), ("c", c)):
        choice = rng.randrange(3)
        bank = vector[name + "_bank"]
        if choice == 0 and bank not in used_banks:
            vector["bank_data"][bank] = word
            vector[name + "_kind"] = 0
            used_banks.add(bank)
        elif choice == 1 and not const_used:
            vector["const_data"] = word
            vector[name + "_kind"] = 3
            const_used = True
    for name, word in (("a", a), ("b", b), ("c", c)):
        if rng.random() < 0.3 and not model.is_nan(word):
            vector[name + "_neg"] = 1
            word ^= 0x80000000
            if vector[name + "_kind"] == 0:
                vector["bank_data"][vector[name + "_bank"]] = word
            elif vector[name + "_kind"] == 3:
                vector["const_data"] = word
            else:
                vector[name + "_shared"] = word


def choose_reference(rng, vector):
    """Sets alpha_ref near the expected result so that every compare outcome occurs."""
    result = model.lane(vector)[0]
    choice = rng.randrange(8)
    if choice == 0:
        vector["alpha_ref"] = result
    elif choice == 1:
        vector["alpha_ref"] = result ^ 0x80000000
    elif choice == 2:
        vector["alpha_ref"] = (result + rng.choice([1, -1])) & 0xFFFFFFFF
    elif choice == 3:
        vector["alpha_ref"] = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, 0x00000001, 0x80400000, 0x7FC00000])


# DIRECTED GROUPS

def unpack_vectors(rng):
    for half in range(1 << 16):
        vector = base_vector(rng)
        vector["a_kind"] = 2
        macro = vector["a_macro"]
        data = vector["ib_data"]
        data &= ~((0xFF << (8 * macro)) | (0xFF << (8 * ((macro + 1) % 4))))
        data |= (half & 0xFF) << (8 * macro)
        data |= (half >> 8) << (8 * ((macro + 1) % 4))
        vector["ib_data"] = data & 0xFFFFFFFF
        place_operands(rng, vector, vector["a_shared"], ONE, NEGATIVE_ZERO)
        vector["a_kind"] = 2
        yield vector
    for byte in range(256):
        for macro in range(4):
            vector = base_vector(rng)
            vector["ib_data"] = (vector["ib_data"] & ~(0xFF << (8 * macro)) | (byte << (8 * macro))) & 0xFFFFFFFF
            place_operands(rng, vector, vector["a_shared"], ONE, NEGATIVE_ZERO)
            vector["a_kind"] = 1
            vector["a_macro"] = macro
            yield vector


def pack_vectors(rng, count):
    """Moves (x * 1 + -0) of values around the conversion boundaries."""
    for index in range(count):
        vector = base_vector(rng)
        exponent = rng.randint(95, 146)
        fraction = random_fraction(rng)
        if index % 3 == 0:
            cut = rng.choice([13, 17, 18, 16])
            fraction = (fraction >> cut << cut) | (1 << (cut - 1))
        word = make_word(rng.getrandbits(1), exponent, fraction)
        if index % 17 == 0:
            word = rng.choice(SPECIALS)
        place_operands(rng, vector, word, ONE, NEGATIVE_ZERO)
        vector["out_format"] = index % 4 if index % 5 else 2
        choose_reference(rng, vector)
        yield vector


# NaN, infinities, zeros, values just above 1.0 and below 0, denormals and the largest floats
SATURATE_WORDS = [
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7F800000, 0xFF800000, 0x80000000, 0x00000000,
    0x3F800000, 0x3F800001, 0x3F7FFFFF, 0x3FC00000, 0x40000000, 0x477FE000, 0x7F7FFFFF, 0xFF7FFFFF,
    0xBF000000, 0xBF800000, 0x80000001, 0x807FFFFF, 0x00000001, 0x00800000, 0x3F000000, 0x33800000,
]


def saturate_vectors(rng):
    """Saturated exports of every word above, in every format and component, under every alpha function."""
    for word in SATURATE_WORDS:
        for out_format in range(4):
            for component in range(4):
                for function in range(8):
                    vector = base_vector(rng)
                    place_operands(rng, vector, word, ONE, NEGATIVE_ZERO)
                    vector["saturate"] = 1
                    vector["out_format"] = out_format
                    vector["out_comp"] = component
                    vector["alpha_func"] = function
                    choose_reference(rng, vector)
                    yield vector


def random_vectors(rng, count):
    for index in range(count):
        vector = base_vector(rng)
        group = index % 8
        if group == 0:
            a, b, c = random_word(rng), random_word(rng), random_word(rng)
        elif group == 1:
            # close exponents, so the addend overlaps the product
            ea = rng.randint(100, 150)
            eb = rng.randint(100, 150)
            ec = ea + eb - 127 + rng.randint(-30, 30)
            a = make_word(rng.getrandbits(1), ea, random_fraction(rng))
            b = make_word(rng.getrandbits(1), eb, random_fraction(rng))
            c = make_word(rng.getrandbits(1), ec, random_fraction(rng))
        elif group == 2:
            # cancellation against the rounded product
            a, b = random_word(rng, 90, 160), random_word(rng, 90, 160)
            product = model.fma(model.flush(a), model.flush(b), NEGATIVE_ZERO)
            c = (product ^ 0x80000000) + rng.randint(-3, 3)
            c &= 0xFFFFFFFF
        elif group == 3:
            # results near 2^-126
            ea = rng.randint(1, 80)
            eb = 127 - ea + rng.randint(-3, 4)
            a = make_word(rng.getrandbits(1), ea, random_fraction(rng))
            b = make_word(rng.getrandbits(1), eb, random_fraction(rng))
            c = rng.choice([NEGATIVE_ZERO, POSITIVE_ZERO, make_word(rng.getrandbits(1), rng.randint(0, 3), random_fraction(rng))])
        elif group == 4:
            # overflow
            ea = rng.randint(120, 254)
            eb = 254 + 127 - ea + rng.randint(-2, 2)
            a = make_word(rng.getrandbits(1), ea, random_fraction(rng))
            b = make_word(rng.getrandbits(1), max(1, min(254, eb)), random_fraction(rng))
            c = rng.choice([random_word(rng, 250, 254), NEGATIVE_ZERO, random_word(rng)])
        elif group == 5:
            # exact ties: a power of two times a short significand against c
            ec = rng.randint(30, 220)
            c = make_word(rng.getrandbits(1), ec, random_fraction(rng))
            offset = rng.randint(22, 27)
            a = make_word(rng.getrandbits(1), ec - offset, 0)
            b = make_word(rng.getrandbits(1), 127 + rng.randint(-2, 2), rng.getrandbits(3) << 20)
        elif group == 6:
            # addend far above or far below the product
            a, b = random_word(rng, 60, 190), random_word(rng, 60, 190)
            ec = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.choice([-80, -50, -49, -48, -26, -25, -24, 24, 25, 26, 27, 50, 80])
            c = make_word(rng.getrandbits(1), max(1, min(254, ec)), random_fraction(rng))
        else:
            a, b, c = (rng.choice(SPECIALS) if rng.random() < 0.5 else random_word(rng) for _ in range(3))
        place_operands(rng, vector, a, b, c)
        choose_reference(rng, vector)
        yield vector


# NEAR TIES
# Sums a * b + c within 1/16 of a unit in the last place of a rounding tie, above, at and below it. Each
# vector is classified in integer arithmetic here, apart from the model's rounding, and the model has to agree.

NEAR_TIE_SEED = 7
NEAR_TIE_REACH = Fraction(1, 16)

# fma(a, b, c) and its rounded value, worked by hand
NEAR_TIE_WORDS = [
    (ONE, ONE, 0x33800001, 0x3F800001),
    (ONE, ONE, 0x33800000, 0x3F800000),
    (ONE, ONE, 0x337FFFFF, 0x3F800000),
    (ONE, ONE, 0xB3000001, 0x3F7FFFFF),
    (ONE, ONE, 0xB3000000, 0x3F800000),
    (0x3F800001, ONE, 0x33800000, 0x3F800002),
    (0x3F800001, ONE, 0x34400001, 0x3F800003),
    (0x3F800001, ONE, 0x34400000, 0x3F800002),
    (0x3F800001, ONE, 0x343FFFFF, 0x3F800002),
]


def significand_word(sign, exponent, significand):
    """FP32 word of significand * 2^(exponent - 150) for a 24-bit significand."""
    if not (1 << 23) <= significand < (1 << 24) or not 1 <= exponent <= 254:
        raise SystemExit(f"ERROR: no normal FP32 word for {significand:#x} at exponent {exponent}")
    return make_word(sign, exponent, significand)


def leading_exponent(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def value_word(value):
    """FP32 word of an exact nonzero value, which must be a normal float."""
    exponent = leading_exponent(abs(value))
    significand = abs(value) / Fraction(2) ** (exponent - 23)
    if significand.denominator != 1:
        raise SystemExit(f"ERROR: {value} is not an FP32 value")
    return significand_word(int(value < 0), exponent + 127, significand.numerator)


def expected_near_tie(a, b, c):
    """Rounded a * b + c, or None where the exact sum is zero or not near a tie."""
    total = model.value_of(a) * model.value_of(b) + model.value_of(c)
    if total == 0:
        return None
    exponent = leading_exponent(abs(total))
    units = abs(total) / Fraction(2) ** (exponent - 23)
    lower = units.numerator // units.denominator
    offset = units - lower - Fraction(1, 2)
    if abs(offset) > NEAR_TIE_REACH:
        return None
    significand = lower + int(offset > 0 or (offset == 0 and lower & 1))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return significand_word(int(total < 0), exponent + 127, significand)


def far_below_cases(rng):
    """The product lies exactly at a tie, and an addend far below it decides by its sign alone."""
    for _ in range(48):
        # 1.5 times an odd significand under 2^25 / 3 leaves one dropped bit, a 1, and nothing under it
        second = rng.randrange(1 << 22, 11184810 // 2) * 2 + 1
        a = significand_word(rng.getrandbits(1), 127 + rng.randint(-10, 10), 3 << 22)
        b = significand_word(rng.getrandbits(1), 127 + rng.randint(-10, 10), second)
        product = model.value_of(a) * model.value_of(b)
        for distance in (28, 30, 49, 50, 51, 60, 75, 90):
            magnitude = Fraction(2) ** (leading_exponent(abs(product)) - distance)
            for sign in (1, -1):
                yield a, b, value_word(sign * magnitude * Fraction((1 << 23) | rng.getrandbits(23), 1 << 23))
        yield a, b, POSITIVE_ZERO
        yield a, b, NEGATIVE_ZERO


def just_below_cases(rng):
    """A product on the grid and an addend whose leading bit sits at its round bit or its last bit."""
    for index in range(64):
        fraction = rng.getrandbits(23) if index % 4 else (index // 4) % 2
        a = significand_word(0, 127 + rng.randint(-3, 3), 1 << 23)
        b = make_word(rng.getrandbits(1), 127 + rng.randint(-30, 30), fraction)
        product = model.value_of(a) * model.value_of(b)
        unit = Fraction(2) ** (leading_exponent(abs(product)) - 23)
        for lead in (Fraction(1, 2), Fraction(3, 2)):
            for direction in (1, -1):
                # Below a power of two the grid is twice as fine, and no tie lies there at these offsets.
                if direction < 0 and fraction < lead:
                    continue
                addend = value_word(lead * unit * direction * (1 if product > 0 else -1))
                for step in (1, 0, -1):
                    yield a, b, addend + step


def cancellation_cases(rng):
    """An addend that takes away the product's leading bits and leaves a tie pattern in its low bits."""
    patterns = []
    for count in (5, 9, 14, 20):
        tie = 1 << (count - 1)
        patterns += [(count, tie + 1), (count, tie), (count, tie - 1)]
    for _ in range(24):
        for count, pattern in patterns:
            # The product's low count bits are the pattern, from the inverse of the first significand.
            first = rng.getrandbits(23) | (1 << 23) | 1
            second = (pattern * pow(first, -1, 1 << count)) % (1 << count)
            second |= (rng.getrandbits(24 - count) << count) | (1 << 23)
            exponent_a = 127 + rng.randint(-10, 10)
            exponent_b = 127 + rng.randint(-10, 10)
            a = significand_word(rng.getrandbits(1), exponent_a, first)
            b = significand_word(rng.getrandbits(1), exponent_b, second)

            # The addend is the product's top 24 bits less one power of two, chosen so that the sum keeps
            # count + 24 bits and rounding drops exactly the pattern.
            product = first * second
            shift = product.bit_length() - 24
            kept = (product >> shift) - (1 << (count + 23 - shift))
            if kept < 1 << 23:
                continue
            sign_product = ((a ^ b) >> 31) & 1
            yield a, b, significand_word(sign_product ^ 1, exponent_a + exponent_b - 150 + shift, kept)


def near_tie_vectors(rng):
    cases = random.Random(NEAR_TIE_SEED)
    generated = [(a, b, c, None) for a, b, c in [*far_below_cases(cases), *just_below_cases(cases),
                                                 *cancellation_cases(cases)]]
    for a, b, c, written in NEAR_TIE_WORDS + generated:
        vector = base_vector(rng)
        place_operands(rng, vector, a, b, c)
        vector["saturate"] = 0
        applied = [model.operand(vector, name) for name in "abc"]
        expected = expected_near_tie(*applied)
        if applied != [a, b, c] or expected is None:
            raise SystemExit(f"ERROR: fma({a:08x}, {b:08x}, {c:08x}) is not near a tie")
        if written is not None and expected != written:
            raise SystemExit(f"ERROR: fma({a:08x}, {b:08x}, {c:08x}) rounds to {expected:08x}, not {written:08x}")
        result = model.fma(*applied)
        if result != expected:
            raise SystemExit(f"ERROR: the model gives {result:08x} for fma({a:08x}, {b:08x}, {c:08x}), "
                             f"{expected:08x} expected")
        choose_reference(rng, vector)
        yield vector


FIELDS = [
    "ib_data", "const_data", "a_kind", "b_kind", "c_kind", "a_bank", "b_bank", "c_bank",
    "a_macro", "b_macro", "c_macro", "a_neg", "b_neg", "c_neg", "a_shared", "b_shared",
    "c_shared", "saturate", "alpha_func", "alpha_ref", "out_format", "out_comp",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=120000)
    parser.add_argument("--pack", type=int, default=40000)
    parser.add_argument("output")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = []
    groups = (unpack_vectors(rng), pack_vectors(rng, arguments.pack), saturate_vectors(rng),
              random_vectors(rng, arguments.random), near_tie_vectors(rng))
    for group in groups:
        for vector in group:
            result, passed, packed = model.lane(vector)
            words = [f"{word:08x}" for word in vector["bank_data"]]
            words += [f"{vector[name]:x}" for name in FIELDS]
            words += [f"{result:08x}", f"{passed:x}", f"{packed:04x}"]
            lines.append(" ".join(words))

    with open(arguments.output, "w") as output:
        output.write(f"{len(lines)}\n")
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
