import pathlib
import random
import struct
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import helike_model as model  # noqa: E402

ONE = 0x3F800000
NAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def control_word(texture0=(0, 0), diffuse=(1, 0), texture1=(2, 0), fog=(3, 0),
                 output_format=0, fog_enable=0, function=model.ALWAYS):
    word = 0
    for shift, (attribute, input_format) in zip((0, 4, 8, 12), (texture0, diffuse, texture1, fog)):
        word |= (attribute | input_format << 3) << shift
    return word | output_format << 16 | fog_enable << 20 | function << 24


# MULTIPLY-ADD ROUNDING

def test_tie_at_one_rounds_to_even():
    # 1 + 2**-24 lies half way between 1.0 and 1 + 2**-23; the even mantissa is 1.0.
    assert model.fma(ONE, ONE, bits(2.0 ** -24)) == ONE
    # 1 + 3 * 2**-24 lies half way between mantissas 1 and 2; 2 is even.
    assert model.fma(ONE, ONE, bits(3 * 2.0 ** -24)) == 0x3F800002


def test_single_rounding():
    # (1 + 2**-23)**2 - (1 + 2**-22) is exactly 2**-46; two roundings would give 0.
    assert model.fma(0x3F800001, 0x3F800001, 0xBF800002) == bits(2.0 ** -46)


@pytest.mark.parametrize("x", [0x40490FDB, 0xC0490FDB, 0x00800000, 0x7F7FFFFF, ONE, 0, NEG_ZERO])
def test_move_returns_its_input(x):
    assert model.fma(x, ONE, NEG_ZERO) == x


def test_move_flushes_denormal_keeping_sign():
    assert model.fma(0x00000001, ONE, NEG_ZERO) == 0
    assert model.fma(0x807FFFFF, ONE, NEG_ZERO) == NEG_ZERO


def test_signed_zero_sums():
    assert model.fma(NEG_ZERO, ONE, 0) == 0
    assert model.fma(NEG_ZERO, ONE, NEG_ZERO) == NEG_ZERO
    assert model.fma(0, 0xBF800000, NEG_ZERO) == NEG_ZERO
    assert model.fma(ONE, ONE, 0xBF800000) == 0
    assert model.fma(0xBF800000, ONE, ONE) == 0


def test_nan_results_are_canonical():
    assert model.fma(INF, 0, 0) == NAN
    assert model.fma(0, NEG_INF, ONE) == NAN
    assert model.fma(INF, ONE, NEG_INF) == NAN
    assert model.fma(0x7F800001, ONE, 0) == NAN
    assert model.fma(ONE, ONE, 0xFFFFFFFF) == NAN
    # A denormal times infinity is zero times infinity after the flush.
    assert model.fma(0x00000001, INF, 0) == NAN


def test_infinities():
    assert model.fma(INF, 0xBF800000, 0) == NEG_INF
    assert model.fma(INF, ONE, INF) == INF
    assert model.fma(ONE, ONE, NEG_INF) == NEG_INF


def test_denormal_inputs_are_flushed():
    # Without the flush 2**-149 * 2**23 would be 2**-126.
    assert model.fma(0x00000001, bits(2.0 ** 23), 0) == 0
    assert model.fma(ONE, ONE, 0x00000001) == ONE


def test_results_below_normal_range_become_signed_zero():
    # 2**-63 * 2**-64 = 2**-127
    assert model.fma(bits(2.0 ** -63), bits(2.0 ** -64), 0) == 0
    assert model.fma(bits(-(2.0 ** -63)), bits(2.0 ** -64), 0) == NEG_ZERO
    # (1 + 2**-23)**2 * 2**-126 - (1 + 2**-22) * 2**-126 = 2**-172, positive
    assert model.fma(bits((1 + 2.0 ** -23) * 2.0 ** -63), bits((1 + 2.0 ** -23) * 2.0 ** -63),
                     0x80800002) == 0
    assert model.fma(bits(-(1 + 2.0 ** -23) * 2.0 ** -63), bits((1 + 2.0 ** -23) * 2.0 ** -63),
                     0x00800002) == NEG_ZERO
    # (1 - 2**-24) * 2**-126 has 24 bits and stays below 2**-126.
    assert model.fma(bits(1 - 2.0 ** -24), 0x00800000, 0) == 0


def test_result_rounding_up_to_smallest_normal_is_kept():
    # (1 - 2**-13)(1 + 2**-13) * 2**-125 - 2**-126 = 2**-126 - 2**-151, a tie that rounds
    # up to 2**-126 with 24 bits.
    a = bits((1 - 2.0 ** -13) * 2.0 ** -62)
    b = bits((1 + 2.0 ** -13) * 2.0 ** -63)
    assert model.fma(a, b, 0x80800000) == 0x00800000


def test_overflow():
    assert model.fma(0x7F7FFFFF, bits(2.0), 0) == INF
    assert model.fma(0xFF7FFFFF, bits(2.0), 0) == NEG_INF
    # The largest value plus half an ulp ties to the even neighbour, 2**128.
    assert model.fma(0x7F7FFFFF, ONE, bits(2.0 ** 103)) == INF
    assert model.fma(0x7F7FFFFF, ONE, bits(2.0 ** 102)) == 0x7F7FFFFF


# SATURATE AND ALPHA COMPARE

def test_saturate():
    assert model.saturate(NEG_ZERO) == 0
    assert model.saturate(NAN) == 0
    assert model.saturate(NEG_INF) == 0
    assert model.saturate(0xBF000000) == 0
    assert model.saturate(INF) == ONE
    assert model.saturate(bits(1.5)) == ONE
    assert model.saturate(bits(0.25)) == bits(0.25)
    assert model.saturate(ONE) == ONE


def test_alpha_compare():
    half = bits(0.5)
    assert model.alpha_compare(model.GREATER, bits(0.75), half)
    assert not model.alpha_compare(model.GREATER, half, half)
    assert model.alpha_compare(model.GREATEREQUAL, half, half)
    assert model.alpha_compare(model.LESS, bits(-1.0), NEG_ZERO)
    assert model.alpha_compare(model.EQUAL, NEG_ZERO, 0)
    assert not model.alpha_compare(model.NOTEQUAL, NEG_ZERO, 0)
    assert model.alpha_compare(model.NOTEQUAL, NAN, half)
    assert not model.alpha_compare(model.EQUAL, NAN, NAN)
    assert not model.alpha_compare(model.LESSEQUAL, NAN, INF)
    assert model.alpha_compare(model.ALWAYS, NAN, half)
    assert not model.alpha_compare(model.NEVER, half, half)
    assert model.alpha_compare(model.LESS, NEG_INF, 0xFF7FFFFF)
    # The reference is flushed, so a denormal reference equals zero.
    assert model.alpha_compare(model.EQUAL, 0, 0x00000001)


# UNPACK

def test_unpack_unorm8():
    assert model.unpack_unorm8(0) == 0
    assert model.unpack_unorm8(255) == ONE
    # 128/255 = 2**-1 * (1 + 2**-8 + 2**-16 + 2**-24 + ...); the bits past the 23rd are
    # 2**-24 + 2**-32 + ..., more than half an ulp, so the mantissa 0x008080 rounds up.
    assert model.unpack_unorm8(128) == 0x3F008081
    assert model.unpack_unorm8(1) == 0x3B808081
    # 85/255 = 1/3 = 0.010101...; 1.0101...b * 2**-2 rounds up after 23 bits.
    assert model.unpack_unorm8(85) == 0x3EAAAAAB


def test_unpack_fp16():
    assert model.unpack_fp16(0x3C00) == ONE
    assert model.unpack_fp16(0xC000) == bits(-2.0)
    assert model.unpack_fp16(0x0001) == 0x33800000
    assert model.unpack_fp16(0x03FF) == 0x387FC000
    assert model.unpack_fp16(0x8000) == NEG_ZERO
    assert model.unpack_fp16(0x7C00) == INF
    assert model.unpack_fp16(0xFC00) == NEG_INF
    assert model.unpack_fp16(0x7C01) == NAN
    assert model.unpack_fp16(0xFE00) == NAN
    assert model.unpack_fp16(0x7BFF) == bits(65504.0)


# PACK

def test_pack_unorm8():
    # 0.5 * 255 = 127.5 is the only tie; it goes to the even code 128.
    assert model.pack_unorm8(bits(0.5)) == 128
    assert model.pack_unorm8(0x3EFFFFFF) == 127
    assert model.pack_unorm8(ONE) == 255
    assert model.pack_unorm8(bits(3.0)) == 255
    assert model.pack_unorm8(INF) == 255
    assert model.pack_unorm8(NEG_ZERO) == 0
    assert model.pack_unorm8(bits(-0.5)) == 0
    assert model.pack_unorm8(NAN) == 0
    assert model.pack_unorm8(0x3F008081) == 128
    assert model.pack_unorm8(0x3B808081) == 1


def test_pack_fp16():
    assert model.pack_fp16(ONE) == 0x3C00
    assert model.pack_fp16(bits(65504.0)) == 0x7BFF
    assert model.pack_fp16(bits(65519.0)) == 0x7BFF
    # 65520 is half way between 65504 (odd mantissa) and 65536, so it rounds to infinity.
    assert model.pack_fp16(bits(65520.0)) == 0x7C00
    assert model.pack_fp16(bits(-70000.0)) == 0xFC00
    assert model.pack_fp16(bits(2.0 ** -24)) == 0x0001
    assert model.pack_fp16(bits(-(2.0 ** -24))) == 0x8001
    assert model.pack_fp16(bits(2.0 ** -25)) == 0x0000
    assert model.pack_fp16(bits(-(2.0 ** -25))) == 0x8000
    assert model.pack_fp16(bits(1.5 * 2.0 ** -24)) == 0x0002
    assert model.pack_fp16(bits(0.75 * 2.0 ** -24)) == 0x0001
    assert model.pack_fp16(bits(1023 * 2.0 ** -24)) == 0x03FF
    assert model.pack_fp16(bits(2.0 ** -14)) == 0x0400
    # 2 - 2**-23 rounds up into the next binade, 2.0 = 0x4000.
    assert model.pack_fp16(0x3FFFFFFF) == 0x4000
    assert model.pack_fp16(0x3F7FFFFF) == 0x3C00
    assert model.pack_fp16(NAN) == 0x7E00
    assert model.pack_fp16(NEG_ZERO) == 0x8000
    assert model.pack_fp16(NEG_INF) == 0xFC00


def test_pack_float11_and_float10():
    assert model.pack_float11(ONE) == 15 << 6
    assert model.pack_float10(ONE) == 15 << 5
    assert model.pack_float11(bits(-1.0)) == 0
    assert model.pack_float11(NEG_ZERO) == 0
    assert model.pack_float10(NEG_INF) == 0
    assert model.pack_float11(INF) == 0x7C0
    assert model.pack_float10(INF) == 0x3E0
    assert model.pack_float11(NAN) == 0x7E0
    assert model.pack_float10(NAN) == 0x3F0
    # Largest finite values: (2 - 2**-6) * 2**15 and (2 - 2**-5) * 2**15
    assert model.pack_float11(bits(65024.0)) == 0x7BF
    assert model.pack_float10(bits(64512.0)) == 0x3DF
    assert model.pack_float11(bits(65536.0)) == 0x7C0
    # Smallest denormals: 2**-20 and 2**-19
    assert model.pack_float11(bits(2.0 ** -20)) == 0x001
    assert model.pack_float10(bits(2.0 ** -19)) == 0x001
    # 1 + 2**-7 is a float11 tie and goes to the even mantissa 0.
    assert model.pack_float11(bits(1 + 2.0 ** -7)) == 15 << 6
    assert model.pack_float11(bits(1 + 3 * 2.0 ** -7)) == 15 << 6 | 2
    assert model.pack_float11(0x3FFFFFFF) == 16 << 6
    assert model.pack_float10(0x3FFFFFFF) == 16 << 5


# EXPANSION

def listing(program):
    rows = []
    for instruction in program.instructions:
        operands = tuple(field for operand in instruction.operands()
                         for field in (operand.kind, operand.negate, operand.index))
        rows.append((instruction.slot, instruction.dst_kind, instruction.dst_reg, instruction.out_comp,
                     instruction.saturate, instruction.alpha_test) + operands + (instruction.deps,))
    return rows


U8, REG, SH = model.UNORM8, model.REG, model.SHARED
STANDARD = (0x00420042, 0x00820082, 0x04103210)


def test_standard_workload_program():
    program = model.expand(*STANDARD)
    assert not program.overflow
    assert [row[0] for row in listing(program)] == [0, 1, 2, 3, 1, 2, 3, 0, 0, 2, 3, 1]
    expected = [
        (0, 1, 0, 0, 0, 0, U8, 0, 0x00, U8, 0, 0x04, SH, 1, 0, 0x000),
        (1, 1, 1, 0, 0, 0, U8, 0, 0x01, U8, 0, 0x05, SH, 1, 0, 0x000),
        (2, 1, 2, 0, 0, 0, U8, 0, 0x02, U8, 0, 0x06, SH, 1, 0, 0x000),
        (3, 1, 3, 0, 0, 0, U8, 0, 0x03, U8, 0, 0x07, SH, 1, 0, 0x000),
        (1, 1, 5, 0, 0, 0, U8, 0, 0x08, REG, 0, 0, SH, 1, 6, 0x001),
        (2, 1, 6, 0, 0, 0, U8, 0, 0x09, REG, 0, 1, SH, 1, 7, 0x002),
        (3, 1, 7, 0, 0, 0, U8, 0, 0x0A, REG, 0, 2, SH, 1, 8, 0x004),
        (0, 2, 0, 3, 0, 1, U8, 0, 0x0B, REG, 0, 3, SH, 1, 0, 0x008),
        (0, 1, 4, 0, 1, 0, U8, 0, 0x0C, SH, 0, 4, SH, 0, 5, 0x000),
        (2, 2, 0, 0, 0, 0, REG, 0, 5, REG, 0, 4, SH, 0, 6, 0x110),
        (3, 2, 0, 1, 0, 0, REG, 0, 6, REG, 0, 4, SH, 0, 7, 0x120),
        (1, 2, 0, 2, 0, 0, REG, 0, 7, REG, 0, 4, SH, 0, 8, 0x140),
    ]
    assert listing(program) == expected


def test_reset_state_exports_diffuse():
    program = model.expand(model.RESET_STAGE0, model.RESET_STAGE1, model.RESET_CONTROL)
    expected = [(component, 2, 0, component, 0, int(component == 3),
                 U8, 0, 0x04 | component, SH, 0, 1, SH, 1, 0, 0) for component in range(4)]
    assert listing(program) == expected


def test_disabled_stage0_runs_as_replace_diffuse():
    reset = model.expand(model.RESET_STAGE0, 0, model.RESET_CONTROL)
    disabled = model.expand(0x00070007, 0x00420042, model.RESET_CONTROL)
    assert listing(disabled) == listing(reset)


def test_interpolate_factor_and_negated_argument():
    # INTERPOLATE(TEXTURE, CONSTANT, CONSTANT alpha) color, REPLACE(TEXTURE) alpha, constant 9
    stage0 = 5 | 0 << 4 | 3 << 6 | 3 << 8 | 1 << 16 | 0 << 20 | 9 << 26
    program = model.expand(stage0, 0, model.RESET_CONTROL)
    rows = listing(program)
    # x_r = T0.r * 1 - c[36]; then c[39] (the factor) and c[36] would be two rows in one
    # instruction, so c[36] is loaded by a move first.
    assert rows[0] == (0, 1, 0, 0, 0, 0, U8, 0, 0x00, SH, 0, 1, model.CONST, 1, 36, 0)
    assert rows[1] == (1, 1, 1, 0, 0, 0, model.CONST, 0, 36, SH, 0, 1, SH, 1, 0, 0)
    # A CONSTANT argument puts saturate on R, here the export.
    assert rows[2] == (2, 2, 0, 0, 1, 0, REG, 0, 0, model.CONST, 0, 39, REG, 0, 1, 0b11)
    assert program.length == 3 * 3 + 1


def test_dot3_without_fog():
    # DOT3(TEXTURE, DIFFUSE) in stage 0 alone: nine instructions and four exports of R.
    program = model.expand(0x00000046, 0, model.RESET_CONTROL)
    rows = listing(program)
    assert program.length == 13
    # E_a would take slot 0, which holds R, so it moves on to slot 1.
    assert [row[0] for row in rows] == [0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1]
    assert rows[0][6:15] == (U8, 0, 0x00, SH, 0, 3, SH, 1, 1)
    assert rows[3][6:15] == (U8, 0, 0x04, SH, 0, 3, SH, 1, 1)
    # p = u_r * v_r - 0 reads r0 and r3; R = sat(u_b * v_b + q)
    assert rows[6][6:16] == (REG, 0, 0, REG, 0, 3, SH, 1, 0, 0b1001)
    assert rows[8][4] == 1
    assert [row[1] for row in rows[9:]] == [2, 2, 2, 2]
    assert [row[3] for row in rows[9:]] == [0, 1, 2, 3]
    assert [row[5] for row in rows[9:]] == [0, 0, 0, 1]


def test_dot3_with_fog_overflows():
    program = model.expand(0x00000046, 0, model.RESET_CONTROL | 1 << 20)
    assert program.overflow and program.reason == "length" and program.needed == 17
    assert program.length == 0


def test_fp16_inputs_sharing_a_macro_need_a_move():
    # TEXTURE0 FP16 at attribute 0 needs macros 0 and 1 for r; DIFFUSE FP16 at attribute 5
    # needs macros 1 and 2 for r, so DIFFUSE.r is moved into a register first.
    control = control_word(texture0=(0, 1), diffuse=(5, 1))
    program = model.expand(0x00420042, 0, control)
    rows = listing(program)
    assert rows[0][6:15] == (model.FP16, 0, 5 << 2, SH, 0, 1, SH, 1, 0)
    assert rows[1][6:16] == (model.FP16, 0, 0 << 2, REG, 0, 0, SH, 1, 0, 0b1)
    assert rows[1][1] == 2 and rows[1][3] == 0
    # g: T0 bytes 2-3 of attribute 0 (macros 2, 3) and D bytes 2-3 of attribute 5 (macros 3, 0)
    assert rows[2][6:15] == (model.FP16, 0, 5 << 2 | 2, SH, 0, 1, SH, 1, 0)
    # b: T0 attribute 1 (macros 1, 2) and D attribute 6 (macros 2, 3)
    assert rows[4][6:15] == (model.FP16, 0, 6 << 2, SH, 0, 1, SH, 1, 0)
    assert program.length == 8


def test_same_attribute_shares_its_macro():
    # MODULATE(TEXTURE, DIFFUSE) with both at attribute 1 reads one row and needs no move.
    program = model.expand(0x00420042, 0, control_word(texture0=(1, 0), diffuse=(1, 0)))
    assert program.length == 4


def test_interpolate_both_stages_with_fog_overflow():
    # INTERPOLATE(TEXTURE, DIFFUSE, DIFFUSE alpha) everywhere: 8 + 8 + 7 instructions.
    interpolate = 0x01450145
    program = model.expand(interpolate, interpolate, control_word(fog_enable=1, function=model.GREATER))
    assert program.overflow and program.reason == "length" and program.needed == 23


# EXECUTION

def group_beats(pixels):
    beats = []
    for attribute in range(8):
        word = 0
        for pixel, attributes in enumerate(pixels):
            word |= attributes[attribute] << (32 * pixel)
        beats.append(word)
    return beats


def test_reset_state_returns_diffuse_bytes():
    core = model.Core()
    pixels = [[0] * 8 for _ in range(8)]
    for pixel in range(8):
        pixels[pixel][1] = 0x11223344 + pixel
    beats = core.run(group_beats(pixels), 0x0F)
    assert len(beats) == 1
    data, kill, last = beats[0]
    assert kill == 0xF0 and last == 1
    assert [(data >> (32 * pixel)) & 0xFFFFFFFF for pixel in range(4)] == [0x11223344 + p for p in range(4)]
    assert data >> 128 == 0


def test_standard_workload_pixel():
    core = model.Core()
    header = 1 << 28 | 1 << 24
    core.push(1, header | 0 << 16)
    for word in (0x00420042, 0x00820082, 0x04103210, bits(0.25)):
        core.push(0, word)
    core.push(1, header | 1 << 16)
    for word in (bits(-0.5), ONE, 0x000000FF, 0):
        assert core.push(0, word)[0]
    assert core.registers[:7] == [0x00420042, 0x00820082, 0x04103210, bits(0.25), bits(-0.5), ONE, 0xFF]

    # TEXTURE0 white, DIFFUSE alpha 128, TEXTURE1 white, fog coordinate 255 gives f = 0.5.
    # Red: t = 1 - 1 = 0, out = 0 * 0.5 + 1 = 1. Green and blue: t = 1, out = 0.5 -> 128.
    pixels = [[0xFFFFFFFF, 0x80FFFFFF, 0xFFFFFFFF, 0x000000FF, 0, 0, 0, 0] for _ in range(8)]
    pixels[3][1] = 0x3FFFFFFF                     # alpha 63/255 fails GREATER 0.25
    data, kill, _ = core.run(group_beats(pixels), 0xFF)[0]
    assert kill == 0x08
    assert (data & 0xFFFFFFFF) == 0x808080FF
    assert (data >> 96) & 0xFFFFFFFF == 0


def test_overflow_state_kills_every_pixel():
    core = model.Core()
    core.registers[0] = 0x01450145
    core.registers[1] = 0x01450145
    core.registers[2] = control_word(fog_enable=1, output_format=1)
    beats = core.run([0] * 8, 0xFF)
    assert beats == [(0, 0xFF, 0), (0, 0xFF, 1)]


def test_packet_framing():
    core = model.Core(cfg_id=2)
    assert core.push(0, 0x12345678) == (False, False)
    # Addressed to instance 3: forwarded, not applied
    assert core.push(1, 3 << 29 | 1 << 24) == (True, False)
    for word in (1, 2, 3):
        core.push(0, word)
    assert core.push(0, 4) == (True, False)
    assert core.registers[0] == model.RESET_STAGE0
    # A start before the fifth word discards the packet
    core.push(1, 2 << 29 | 2 << 24 | 5 << 16)
    core.push(0, 0xAAAA)
    core.push(1, 2 << 29 | 2 << 24 | 6 << 16)
    for word in (10, 11, 12):
        core.push(0, word)
    assert core.push(0, 13) == (True, True)
    assert core.constants[20] == 0 and core.constants[24:28] == [10, 11, 12, 13]
    # Words after the fifth are dropped
    assert core.push(0, 99) == (False, False)
