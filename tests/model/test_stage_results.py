import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import counts  # noqa: E402
import helike_model as model  # noqa: E402
import vectors  # noqa: E402

ONE = 0x3F800000
NAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
HALF_ONE = 0x3C003C00

T, D, CUR, K = model.TEXTURE, model.DIFFUSE, model.CURRENT, model.CONSTANT
RGBA16F, R11G11B10F = model.OUTPUT_RGBA16F, model.OUTPUT_R11G11B10F
stage = vectors.stage_word
control = vectors.control_word


def both(op, arg1, arg2=0, factor=0, constant=0):
    return stage(op, arg1, arg2, factor, op, arg1, arg2, factor, constant)


def attributes(texture0=0, diffuse=0, texture1=0, fog=0):
    return [texture0, diffuse, texture1, fog, 0, 0, 0, 0]


def registers(state, alpha_ref=0, fog_scale=0, fog_offset=0, fog_color=0):
    return list(state) + [alpha_ref, fog_scale, fog_offset, fog_color] + [0] * 9


def run(state, pixel, constants=None, **settings):
    """Eight equal pixels through run_group: pixel 0's result words and whether the group was killed."""
    beats = [sum(pixel[k] << (32 * lane) for lane in range(8)) for k in range(8)]
    result = model.run_group(registers(state, **settings), constants or [0] * 256, beats, 0xFF)
    kill = result[0][1]
    assert kill in (0, 0xFF)
    return [data & 0xFFFFFFFF for data, _, _ in result], bool(kill)


def exports(state, pixel, constants=None, **settings):
    program = model.expand(*state)
    assert not program.overflow
    outputs, _ = model.run_pixel(program.instructions, pixel, constants or [0] * 256, registers(state, **settings))
    return outputs


# WORKED CASES

ADD_MODULATE = (0x00430043, 0x00820082, 0x07003210)
ADD_MODULATE_PIXEL = attributes(0xCCCCCCCC, 0xCCCCCCCC, 0x80808080)


def test_add_stage_is_clamped_before_modulate():
    # 0.8 + 0.8 clamps to 1.0, and 1.0 * 128/255 packs to 0x80 (0xCD without the clamp).
    assert run(ADD_MODULATE, ADD_MODULATE_PIXEL) == ([0x80808080], False)


def test_alpha_test_reads_clamped_alpha():
    greater = (0x00430043, 0x00820082, 0x04003210)
    assert run(greater, ADD_MODULATE_PIXEL, alpha_ref=0x3F400000) == ([0], True)
    assert run(greater, ADD_MODULATE_PIXEL, alpha_ref=0x3E800000) == ([0x80808080], False)


def test_standard_workload_with_fog():
    # Color 64/255 blended half way with fog color 204/255 gives 134/255; f = 1.0 * 0.5 + 0.
    pixel = attributes(0xFFFFFFFF, 0xFFFFFFFF, 0x40404040, 0x000000FF)
    standard = (0x00420042, 0x00820082, 0x04103210)
    assert model.expand(*standard).length == 12
    result = run(standard, pixel, alpha_ref=0x3E800000, fog_scale=0x3F000000, fog_color=0xCCCCCC)
    assert result == ([0x40868686], False)


BRIGHT, DARK, MIDDLE = 0xCCCCCCCC, 0x10101010, 0x80808080
REPLACE_TEXTURE = stage(model.REPLACE, T, 0, 0, model.REPLACE, T)

CLAMP_CASES = {
    "add stage 0 above 1": (both(model.ADD, T, D), 0, RGBA16F, BRIGHT, BRIGHT, 0, [HALF_ONE, HALF_ONE]),
    "addsigned stage 0 above 1": (both(model.ADDSIGNED, T, D), 0, RGBA16F, BRIGHT, BRIGHT, 0,
                                  [HALF_ONE, HALF_ONE]),
    "addsigned stage 0 below 0": (both(model.ADDSIGNED, T, D), 0, RGBA16F, DARK, DARK, 0, [0, 0]),
    "add stage 1 above 1": (REPLACE_TEXTURE, both(model.ADD, T, CUR), RGBA16F, BRIGHT, 0, BRIGHT,
                            [HALF_ONE, HALF_ONE]),
    "addsigned stage 1 above 1": (REPLACE_TEXTURE, both(model.ADDSIGNED, T, CUR), RGBA16F, BRIGHT, 0, BRIGHT,
                                  [HALF_ONE, HALF_ONE]),
    "addsigned stage 1 below 0": (REPLACE_TEXTURE, both(model.ADDSIGNED, T, CUR), RGBA16F, DARK, 0, DARK, [0, 0]),
    "add stage 0 read by stage 1": (both(model.ADD, T, D), both(model.MODULATE, T, CUR), 0, BRIGHT, BRIGHT,
                                    MIDDLE, [0x80808080]),
    "addsigned stage 0 above 1 read by stage 1": (both(model.ADDSIGNED, T, D), both(model.MODULATE, T, CUR), 0,
                                                  BRIGHT, BRIGHT, MIDDLE, [0x80808080]),
    "addsigned stage 0 below 0 read by stage 1": (both(model.ADDSIGNED, T, D), both(model.ADD, T, CUR), 0,
                                                  DARK, DARK, MIDDLE, [0x80808080]),
    "add r11g11b10f": (both(model.ADD, T, D), 0, R11G11B10F, BRIGHT, BRIGHT, 0, [0x1E0 << 22 | 0x3C0 << 11 | 0x3C0]),
    "addsigned r11g11b10f below 0": (both(model.ADDSIGNED, T, D), 0, R11G11B10F, DARK, DARK, 0, [0]),
}


@pytest.mark.parametrize("case", CLAMP_CASES.values(), ids=CLAMP_CASES.keys())
def test_add_and_addsigned_clamp(case):
    stage0, stage1, output_format, texture0, diffuse, texture1, expected = case
    state = (stage0, stage1, control(output_format=output_format))
    assert run(state, attributes(texture0, diffuse, texture1)) == (expected, False)


ENDS = {
    "dot3 above 1": (both(model.DOT3, T, D), [0] * 256, 0xFFFFFFFF, 0xFFFFFFFF, [ONE] * 4),
    "dot3 below 0": (both(model.DOT3, T, D), [0] * 256, 0, 0xFFFFFFFF, [0] * 4),
    "interpolate to A1 = 1": (both(model.INTERPOLATE, T, D, T), [0] * 256, 0xFFFFFFFF, 0x01010101, [ONE] * 4),
    "interpolate to A1 = 0": (both(model.INTERPOLATE, T, D, D), [0] * 256, 0, 0xFFFFFFFF, [0] * 4),
    "interpolate to A2 = 0": (both(model.INTERPOLATE, T, D, D), [0] * 256, 0xFFFFFFFF, 0, [0] * 4),
    "interpolate constant above 1": (both(model.INTERPOLATE, K, T, K), [0x40000000] * 256, 0xFFFFFFFF, 0,
                                     [ONE] * 4),
    "interpolate constant below 0": (both(model.INTERPOLATE, K, T, T), [0xBF800000] * 256, 0xFFFFFFFF, 0,
                                     [0] * 4),
}


@pytest.mark.parametrize("case", ENDS.values(), ids=ENDS.keys())
def test_dot3_and_interpolate_at_the_ends(case):
    stage0, constants, texture0, diffuse, expected = case
    state = (stage0, 0, control(output_format=RGBA16F))
    pixel = attributes(texture0, diffuse)
    assert exports(state, pixel, constants) == expected
    halves = [0x3C00 if value == ONE else 0 for value in expected]
    assert run(state, pixel, constants) == ([halves[1] << 16 | halves[0], halves[3] << 16 | halves[2]], False)


def test_rgba8_interpolate_needs_no_saturate():
    program = model.expand(both(model.INTERPOLATE, T, D, D), 0, control())
    assert not any(instruction.saturate for instruction in program.instructions)


# SPECIAL VALUES REACHING A SATURATED EXPORT

FP16_TEXTURE = control(texture0=(0, 1), diffuse=(4, 0), output_format=RGBA16F)


def test_fp16_specials_saturate():
    # r NaN, g +inf, b -inf, a -0; unsaturated they would pack as 0x7E00, 0x7C00, 0xFC00, 0x8000.
    pixel = attributes(0x7C007E00, 0x8000FC00)
    state = (REPLACE_TEXTURE, 0, FP16_TEXTURE)
    assert exports(state, pixel) == [0, ONE, 0, 0]
    assert run(state, pixel) == ([0x3C000000, 0], False)
    compact = (REPLACE_TEXTURE, 0, control(texture0=(0, 1), diffuse=(4, 0), output_format=R11G11B10F))
    assert run(compact, pixel) == ([0x3C0 << 11], False)


def test_constant_specials_saturate():
    constants = [0] * 256
    constants[20:24] = [NAN, INF, NEG_INF, 0x80000001]
    state = (both(model.REPLACE, K, constant=5), 0, control(output_format=RGBA16F))
    assert exports(state, attributes(), constants) == [0, ONE, 0, 0]
    assert run(state, attributes(), constants) == ([0x3C000000, 0], False)
    modulate = (both(model.MODULATE, T, K, constant=5), 0, control(output_format=RGBA16F))
    assert run(modulate, attributes(0xFFFFFFFF), constants) == ([0x3C000000, 0], False)


def test_alpha_test_compares_saturated_specials():
    # A NaN alpha is +0 after saturate, so NOTEQUAL 0 fails; +inf is 1.0, so LESSEQUAL 1.0 passes.
    notequal = (REPLACE_TEXTURE, 0, control(texture0=(0, 1), diffuse=(4, 0), function=model.NOTEQUAL))
    assert run(notequal, attributes(0, 0x7E000000))[1]
    assert not run(notequal, attributes(0, 0x3C000000))[1]
    lessequal = (REPLACE_TEXTURE, 0, control(texture0=(0, 1), diffuse=(4, 0), function=model.LESSEQUAL))
    assert run(lessequal, attributes(0x3C003C00, 0x7C003C00), alpha_ref=ONE) == ([0xFFFFFFFF], False)


# WHERE SATURATE GOES

FP16_DIFFUSE = control(diffuse=(1, 1))
CONSTANT_MODULATE = both(model.MODULATE, T, K, constant=2)

EXPORT_SATURATES = {
    "modulate rgba8": (both(model.MODULATE, T, D), 0, control(), [0, 0, 0, 0]),
    "modulate fp16 diffuse": (both(model.MODULATE, T, D), 0, FP16_DIFFUSE, [1, 1, 1, 1]),
    "modulate constant": (CONSTANT_MODULATE, 0, control(), [1, 1, 1, 1]),
    "replace fp16 texture": (REPLACE_TEXTURE, 0, control(texture0=(0, 1)), [1, 1, 1, 1]),
    "replace current in stage 0 is diffuse": (both(model.REPLACE, CUR), 0, FP16_DIFFUSE, [1, 1, 1, 1]),
    "replace current in stage 1": (both(model.ADD, T, D), both(model.REPLACE, CUR), FP16_DIFFUSE, [0, 0, 0, 0]),
    "disabled stage 0 with fp16 diffuse": (0, 0, FP16_DIFFUSE, [1, 1, 1, 1]),
    "add rgba8": (both(model.ADD, T, D), 0, control(), [1, 1, 1, 1]),
    "addsigned rgba8": (both(model.ADDSIGNED, T, D), 0, control(), [1, 1, 1, 1]),
    "interpolate rgba8": (both(model.INTERPOLATE, T, D, D), 0, control(), [0, 0, 0, 0]),
    "interpolate constant factor": (both(model.INTERPOLATE, T, D, K), 0, control(), [1, 1, 1, 1]),
    "interpolate current in stage 1": (REPLACE_TEXTURE, both(model.INTERPOLATE, T, CUR, CUR), control(),
                                       [0, 0, 0, 0]),
    "interpolate fp16 texture in stage 1": (REPLACE_TEXTURE, both(model.INTERPOLATE, T, CUR, CUR),
                                            control(texture1=(2, 1)), [1, 1, 1, 1]),
    "modulate color, add alpha": (stage(model.MODULATE, T, D, 0, model.ADD, T, D), 0, control(), [0, 0, 0, 1]),
}


@pytest.mark.parametrize("case", EXPORT_SATURATES.values(), ids=EXPORT_SATURATES.keys())
def test_export_keeps_stage_saturate(case):
    stage0, stage1, word, expected = case
    program = model.expand(stage0, stage1, word)
    found = {instruction.export: instruction.saturate for instruction in program.instructions
             if instruction.export is not None}
    assert [found[component] for component in range(4)] == expected


def test_intermediates_are_never_saturated():
    for stage0 in (both(model.ADDSIGNED, T, D), both(model.INTERPOLATE, K, D, K), both(model.DOT3, T, K)):
        program = model.expand(stage0, 0, control())
        registers_written = [instruction for instruction in program.instructions if instruction.export is None]
        assert registers_written
        for instruction in registers_written:
            assert instruction.saturate == (stage0 & 7 == model.DOT3 and instruction is registers_written[-1])


FOLDS = {
    "modulate rgba8 folds": (both(model.MODULATE, T, D), 0, control(fog_enable=1), 8, 0),
    "modulate constant appends": (CONSTANT_MODULATE, 0, control(fog_enable=1), 11, 1),
    "modulate fp16 appends, one move": (both(model.MODULATE, T, D), 0, control(diffuse=(1, 1), fog_enable=1), 12, 1),
    "disabled stage 0 folds": (0, 0, control(fog_enable=1), 8, 0),
    "disabled stage 0 with fp16 diffuse appends": (0, 0, control(diffuse=(1, 1), fog_enable=1), 11, 1),
    "replace current in stage 1 folds": (CONSTANT_MODULATE, both(model.REPLACE, CUR), control(fog_enable=1), 12, 0),
}


@pytest.mark.parametrize("case", FOLDS.values(), ids=FOLDS.keys())
def test_fog_fold_only_without_saturate(case):
    stage0, stage1, word, length, alpha_saturate = case
    program = model.expand(stage0, stage1, word)
    assert program.length == length
    found = {instruction.export: instruction.saturate for instruction in program.instructions
             if instruction.export is not None}
    assert found == {0: 0, 1: 0, 2: 0, 3: alpha_saturate}
    subtractions = [instruction for instruction in program.instructions
                    if instruction.c.kind == model.SHARED and instruction.c.negate
                    and instruction.c.index >= model.SHARED_FOG_RED]
    assert len(subtractions) == 3
    assert not any(instruction.saturate for instruction in subtractions)


# RANGE OF EVERY RESULT ON RANDOM PIXELS

COLOR_CHOICES = {stage: list(counts.combines(counts.COLOR_OPS, arguments))
                 for stage, arguments in ((0, counts.STAGE0_ARGUMENTS), (1, counts.STAGE1_ARGUMENTS))}
ALPHA_CHOICES = {stage: list(counts.combines(counts.ALPHA_OPS, arguments))
                 for stage, arguments in ((0, counts.STAGE0_ARGUMENTS), (1, counts.STAGE1_ARGUMENTS))}
SPECIAL_WORDS = [0, NEG_ZERO, ONE, 0xBF800000, INF, NEG_INF, NAN, 0x40000000, 0x3F000000, 0x00000001, 0x7F7FFFFF]
BYTES = [0, 1, 2, 127, 128, 253, 254, 255]


def random_setup(rng, fp16_share):
    def stage_setting(number):
        color = rng.choice(COLOR_CHOICES[number])
        alpha = None if color[0] == model.DOT3 else rng.choice(ALPHA_CHOICES[number])
        return counts.stage_word(color, alpha) | rng.randrange(64) << 26

    stage0 = stage_setting(0)
    stage1 = stage_setting(1) if rng.random() < 0.8 else 0
    layouts = [(rng.randrange(8), int(rng.random() < fp16_share)) for _ in range(4)]
    word = control(*layouts, output_format=rng.randrange(3), fog_enable=rng.getrandbits(1),
                   function=rng.randrange(8))

    def any_word():
        return rng.choice(SPECIAL_WORDS) if rng.random() < 0.3 else rng.getrandbits(32)

    settings = {"alpha_ref": any_word(), "fog_scale": any_word(), "fog_offset": any_word(),
                "fog_color": rng.getrandbits(24)}
    constants = [any_word() for _ in range(256)]
    return (stage0, stage1, word), settings, constants


def random_pixel(rng):
    def byte():
        return rng.choice(BYTES) if rng.random() < 0.5 else rng.getrandbits(8)
    return [sum(byte() << (8 * position) for position in range(4)) for _ in range(8)]


def range_sweep(seed, states, fp16_share):
    """Runs random states and pixels; returns the number of unsaturated bounded results checked."""
    rng = random.Random(seed)
    checked = 0
    for _ in range(states):
        state, settings, constants = random_setup(rng, fp16_share)
        program = model.expand(*state)
        if program.overflow:
            continue
        unsaturated = sum(1 for instruction in program.instructions if instruction.bounded and not instruction.saturate)
        for _ in range(8):
            model.run_pixel(program.instructions, random_pixel(rng), constants, registers(state, **settings))
            checked += unsaturated
    return checked


def test_stage_results_stay_in_range_on_rgba8_inputs():
    assert range_sweep(seed=1, states=5000, fp16_share=0.0) > 20000


def test_stage_results_stay_in_range_with_fp16_and_constants():
    assert range_sweep(seed=2, states=5000, fp16_share=0.4) > 15000


def test_every_export_is_checked():
    rng = random.Random(3)
    for _ in range(500):
        state, _, _ = random_setup(rng, 0.3)
        for instruction in model.expand(*state).instructions:
            if instruction.export is not None:
                assert instruction.bounded


# THE RANGE CHECK FAILS ON A WRONG RULE

def test_range_check_catches_unsaturated_add(monkeypatch):
    rule = model.stage_saturate
    monkeypatch.setattr(model, "stage_saturate", lambda op, arguments: 0 if op == model.ADD else rule(op, arguments))
    with pytest.raises(model.RangeViolation):
        run(ADD_MODULATE, ADD_MODULATE_PIXEL)
    with pytest.raises(model.RangeViolation):
        range_sweep(seed=1, states=1500, fp16_share=0.0)


def test_range_check_catches_unsaturated_fp16(monkeypatch):
    rule = model.stage_saturate
    monkeypatch.setattr(model, "stage_saturate",
                        lambda op, arguments: 1 if op in (model.ADD, model.ADDSIGNED) else 0)
    assert rule is not model.stage_saturate
    with pytest.raises(model.RangeViolation):
        range_sweep(seed=2, states=1500, fp16_share=0.4)
