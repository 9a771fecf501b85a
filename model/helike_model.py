#!/usr/bin/env python3
import argparse
import functools
import sys
from dataclasses import dataclass, replace
from fractions import Fraction

# FP32 CONSTANTS
SIGN = 0x80000000
EXPONENT_MASK = 0x7F800000
MANTISSA_MASK = 0x007FFFFF
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
FP32_ONE = 0x3F800000

# STATE FIELDS
DISABLE, REPLACE, MODULATE, ADD, ADDSIGNED, INTERPOLATE, DOT3 = range(7)
TEXTURE, DIFFUSE, CURRENT, CONSTANT = range(4)
RGBA8, FP16_FORMAT = range(2)
NEVER, LESS, EQUAL, LESSEQUAL, GREATER, NOTEQUAL, GREATEREQUAL, ALWAYS = range(8)
OUTPUT_RGBA8, OUTPUT_RGBA16F, OUTPUT_R11G11B10F = range(3)

OP_NAMES = ["DISABLE", "REPLACE", "MODULATE", "ADD", "ADDSIGNED", "INTERPOLATE", "DOT3"]
ARG_NAMES = ["TEXTURE", "DIFFUSE", "CURRENT", "CONSTANT"]
FUNCTION_NAMES = ["NEVER", "LESS", "EQUAL", "LESSEQUAL", "GREATER", "NOTEQUAL", "GREATEREQUAL", "ALWAYS"]

RESET_STAGE0 = 0x00110011
RESET_STAGE1 = 0x00000000
RESET_CONTROL = 0x07003210

# INSTRUCTION FIELDS
REG, UNORM8, FP16, CONST, SHARED = range(5)
DST_NONE, DST_REG, DST_OUT = range(3)
SHARED_ZERO, SHARED_ONE, SHARED_HALF, SHARED_TWO = range(4)
SHARED_FOG_SCALE, SHARED_FOG_OFFSET, SHARED_FOG_RED = 4, 5, 6
PROGRAM_SIZE = 16
SEARCH_STEPS = 32                      # worst case 24 (doc/counts.rst) with a margin of 8

KIND_NAMES = ["REG", "UNORM8", "FP16", "CONST", "SHARED"]
COMPONENT_NAMES = "rgba"


# FP32 FIELDS

def is_nan(word):
    return (word & EXPONENT_MASK) == EXPONENT_MASK and (word & MANTISSA_MASK) != 0


def is_infinity(word):
    return (word & 0x7FFFFFFF) == POSITIVE_INFINITY


def is_zero(word):
    return (word & 0x7FFFFFFF) == 0


def flush(word):
    if (word & EXPONENT_MASK) == 0:
        return word & SIGN
    return word


def significand(word):
    """Finite nonzero FP32 as (integer, power of two)."""
    exponent = (word >> 23) & 0xFF
    mantissa = word & MANTISSA_MASK
    if exponent == 0:
        return mantissa, -149
    return mantissa | 0x800000, exponent - 150


def to_fraction(word):
    if is_zero(word):
        return Fraction(0)
    integer, power = significand(word)
    value = Fraction(integer) * Fraction(2) ** power
    return -value if word & SIGN else value


# ROUNDING

def round_fp32(negative, magnitude, power):
    """Round magnitude * 2**power to FP32, nearest even, flushing results below 2**-126."""
    sign = SIGN if negative else 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        power += shift
    else:
        kept = magnitude << (24 - width)
        power -= 24 - width

    # The flush looks at the value rounded with an unbounded exponent.
    leading = power + 23
    if leading < -126:
        return sign
    if leading > 127:
        return sign | POSITIVE_INFINITY
    return sign | ((leading + 127) << 23) | (kept & MANTISSA_MASK)


def encode_small_float(value, mantissa_bits, exponent_bits, bias):
    """Positive Fraction to an unsigned small float field with denormals, nearest even."""
    minimum = 1 - bias
    power = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** power > value:
        power -= 1
    while Fraction(2) ** (power + 1) <= value:
        power += 1
    power = max(power, minimum)

    steps = round(value / Fraction(2) ** (power - mantissa_bits))
    if steps == 2 << mantissa_bits:
        steps >>= 1
        power += 1
    hidden = 1 << mantissa_bits
    if steps >= hidden:
        field = power + bias
        mantissa = steps - hidden
    else:
        field = 0
        mantissa = steps

    all_ones = (1 << exponent_bits) - 1
    if field >= all_ones:
        return all_ones << mantissa_bits
    return (field << mantissa_bits) | mantissa


# FUSED MULTIPLY-ADD

def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_negative = bool((a ^ b) & SIGN)
    addend_negative = bool(c & SIGN)

    # Infinities
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinity(c) and addend_negative != product_negative:
            return CANONICAL_NAN
        return (SIGN if product_negative else 0) | POSITIVE_INFINITY
    if is_infinity(c):
        return c

    # Zero product
    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return SIGN if product_negative and addend_negative else 0
        return c

    # Exact sum
    a_integer, a_power = significand(a)
    b_integer, b_power = significand(b)
    product = a_integer * b_integer
    product_power = a_power + b_power
    if product_negative:
        product = -product
    if is_zero(c):
        total = product
        power = product_power
    else:
        c_integer, c_power = significand(c)
        if addend_negative:
            c_integer = -c_integer
        power = min(product_power, c_power)
        total = (product << (product_power - power)) + (c_integer << (c_power - power))

    if total == 0:
        return 0
    return round_fp32(total < 0, abs(total), power)


# WRITE-BACK

def saturate(word):
    if is_nan(word) or word & SIGN:
        return 0
    if word > FP32_ONE:
        return FP32_ONE
    return word


def order_key(word):
    magnitude = word & 0x7FFFFFFF
    return -magnitude if word & SIGN else magnitude


def alpha_compare(function, value, reference):
    reference = flush(reference)
    if function == ALWAYS:
        return True
    if function == NEVER:
        return False
    if is_nan(value) or is_nan(reference):
        return function == NOTEQUAL
    left = order_key(value)
    right = order_key(reference)
    return {
        LESS: left < right,
        EQUAL: left == right,
        LESSEQUAL: left <= right,
        GREATER: left > right,
        NOTEQUAL: left != right,
        GREATEREQUAL: left >= right,
    }[function]


# UNPACK

@functools.lru_cache(maxsize=256)
def unpack_unorm8(byte):
    if byte == 0:
        return 0
    return encode_small_float(Fraction(byte, 255), 23, 8, 127)


def unpack_fp16(half):
    sign = SIGN if half & 0x8000 else 0
    exponent = (half >> 10) & 0x1F
    mantissa = half & 0x3FF
    if exponent == 0x1F:
        return CANONICAL_NAN if mantissa else sign | POSITIVE_INFINITY
    if exponent == 0:
        if mantissa == 0:
            return sign
        return round_fp32(bool(sign), mantissa, -24)
    return sign | ((exponent - 15 + 127) << 23) | (mantissa << 13)


# PACK

def pack_unorm8(word):
    if is_nan(word) or word & SIGN:
        return 0
    if word >= FP32_ONE:
        return 255
    return round(to_fraction(word) * 255)


def pack_fp16(word):
    sign = 0x8000 if word & SIGN else 0
    if is_nan(word):
        return 0x7E00
    if is_infinity(word):
        return sign | 0x7C00
    if is_zero(word):
        return sign
    return sign | encode_small_float(abs(to_fraction(word)), 10, 5, 15)


def pack_unsigned_float(word, mantissa_bits):
    nan = (0x1F << mantissa_bits) | (1 << (mantissa_bits - 1))
    if is_nan(word):
        return nan
    if word & SIGN or is_zero(word):
        return 0
    if is_infinity(word):
        return 0x1F << mantissa_bits
    return encode_small_float(to_fraction(word), mantissa_bits, 5, 15)


def pack_float11(word):
    return pack_unsigned_float(word, 6)


def pack_float10(word):
    return pack_unsigned_float(word, 5)


# EFFECTIVE STATE

@dataclass(frozen=True)
class StageConfig:
    color_op: int
    color_arg1: int = 0
    color_arg2: int = 0
    color_factor: int = 0
    alpha_op: int = REPLACE
    alpha_arg1: int = CURRENT
    alpha_arg2: int = 0
    alpha_factor: int = 0
    constant: int = 0

    @staticmethod
    def decode(word):
        def op(value):
            return DISABLE if value == 7 else value
        return StageConfig(op(word & 7), (word >> 4) & 3, (word >> 6) & 3, (word >> 8) & 3,
                           op((word >> 16) & 7), (word >> 20) & 3, (word >> 22) & 3,
                           (word >> 24) & 3, (word >> 26) & 0x3F)

    def encode(self):
        return (self.color_op | self.color_arg1 << 4 | self.color_arg2 << 6 | self.color_factor << 8
                | self.alpha_op << 16 | self.alpha_arg1 << 20 | self.alpha_arg2 << 22
                | self.alpha_factor << 24 | self.constant << 26)

    def describe(self):
        def combine(op, arg1, arg2, factor):
            if op == REPLACE:
                return f"REPLACE({ARG_NAMES[arg1]})"
            if op == INTERPOLATE:
                return f"INTERPOLATE({ARG_NAMES[arg1]}, {ARG_NAMES[arg2]}, {ARG_NAMES[factor]} alpha)"
            return f"{OP_NAMES[op]}({ARG_NAMES[arg1]}, {ARG_NAMES[arg2]})"
        color = combine(self.color_op, self.color_arg1, self.color_arg2, self.color_factor)
        if self.color_op == DOT3:
            return color
        return color + " / " + combine(self.alpha_op, self.alpha_arg1, self.alpha_arg2, self.alpha_factor)


def canonical_combine(op, arg1, arg2, factor):
    if op == REPLACE:
        return op, arg1, 0, 0
    if op == INTERPOLATE:
        return op, arg1, arg2, factor
    return op, arg1, arg2, 0


def effective_stage(config):
    """Apply the alpha rules of an enabled stage and clear the fields that it does not use."""
    color = canonical_combine(config.color_op, config.color_arg1, config.color_arg2, config.color_factor)
    if config.color_op == DOT3:
        alpha = (REPLACE, CURRENT, 0, 0)
    elif config.alpha_op in (DISABLE, DOT3):
        alpha = (REPLACE, CURRENT, 0, 0)
    else:
        alpha = canonical_combine(config.alpha_op, config.alpha_arg1, config.alpha_arg2, config.alpha_factor)
    return StageConfig(*color, *alpha, config.constant)


def effective_stages(stage0, stage1):
    first = StageConfig.decode(stage0)
    second = StageConfig.decode(stage1)
    if first.color_op == DISABLE:
        return StageConfig(REPLACE, DIFFUSE, 0, 0, REPLACE, DIFFUSE, 0, 0, 0), None
    if second.color_op == DISABLE:
        return effective_stage(first), None
    return effective_stage(first), effective_stage(second)


@dataclass(frozen=True)
class Inputs:
    texture0: tuple
    diffuse: tuple
    texture1: tuple
    fog: tuple
    output_format: int
    fog_enable: int
    alpha_function: int

    @staticmethod
    def decode(control):
        def input_field(shift):
            return (control >> shift) & 7, (control >> (shift + 3)) & 1
        output_format = (control >> 16) & 3
        if output_format == 3:
            output_format = OUTPUT_RGBA8
        return Inputs(input_field(0), input_field(4), input_field(8), input_field(12),
                      output_format, (control >> 20) & 1, (control >> 24) & 7)


# PROGRAM REPRESENTATION

@dataclass(frozen=True)
class Operand:
    kind: int
    negate: int = 0
    index: int = 0
    source: object = None              # producing Instruction of a REG operand

    def negated(self):
        return replace(self, negate=self.negate ^ 1)


@dataclass(eq=False)
class Instruction:
    a: Operand
    b: Operand
    c: Operand
    export: object = None              # output component, or None for a register result
    saturate: int = 0
    alpha_test: int = 0
    bounded: int = 0                   # result that must lie in [0, 1] when read
    slot: int = 0
    dst_reg: int = 0
    deps: int = 0

    @property
    def dst_kind(self):
        return DST_REG if self.export is None else DST_OUT

    @property
    def out_comp(self):
        return 0 if self.export is None else self.export

    def operands(self):
        return (self.a, self.b, self.c)


ONE = Operand(SHARED, 0, SHARED_ONE)
TWO = Operand(SHARED, 0, SHARED_TWO)
NEGATIVE_ONE = Operand(SHARED, 1, SHARED_ONE)
NEGATIVE_ZERO = Operand(SHARED, 1, SHARED_ZERO)
NEGATIVE_HALF = Operand(SHARED, 1, SHARED_HALF)
FOG_SCALE = Operand(SHARED, 0, SHARED_FOG_SCALE)
FOG_OFFSET = Operand(SHARED, 0, SHARED_FOG_OFFSET)


def register(instruction):
    return Operand(REG, 0, 0, instruction)


def fog_color(component, negate=0):
    return Operand(SHARED, negate, SHARED_FOG_RED + component)


def input_operand(field, component):
    attribute, input_format = field
    if input_format == RGBA8:
        return Operand(UNORM8, 0, attribute << 2 | component)
    attribute = (attribute + component // 2) & 7
    return Operand(FP16, 0, attribute << 2 | (component & 1) * 2)


# EXPANSION

def argument(stage, config, inputs, current, source, component):
    if source == TEXTURE:
        return input_operand(inputs.texture1 if stage else inputs.texture0, component)
    if source == DIFFUSE:
        return input_operand(inputs.diffuse, component)
    if source == CURRENT:
        if stage == 0:
            return input_operand(inputs.diffuse, component)
        return register(current[component])
    return Operand(CONST, 0, 4 * config.constant + component)


def read_arguments(op, arg1, arg2, factor):
    if op == REPLACE:
        return (arg1,)
    if op == INTERPOLATE:
        return (arg1, arg2, factor)
    return (arg1, arg2)


def stage_saturate(op, arguments):
    if op in (ADD, ADDSIGNED):
        return 1
    return int(any(operand.kind in (FP16, CONST) for operand in arguments))


def combine(op, arg1, arg2, factor):
    if op == REPLACE:
        part = [Instruction(arg1, ONE, NEGATIVE_ZERO)]
    elif op == MODULATE:
        part = [Instruction(arg1, arg2, NEGATIVE_ZERO)]
    elif op == ADD:
        part = [Instruction(arg1, ONE, arg2)]
    elif op == ADDSIGNED:
        first = Instruction(arg1, ONE, arg2)
        part = [first, Instruction(register(first), ONE, NEGATIVE_HALF)]
    elif op == INTERPOLATE:
        first = Instruction(arg1, ONE, arg2.negated())
        part = [first, Instruction(register(first), factor, arg2)]
    else:
        raise ValueError(f"no template for op {op}")
    part[-1].saturate = stage_saturate(op, read_arguments(op, arg1, arg2, factor))
    part[-1].bounded = 1
    return part


def dot3(arg1, arg2):
    u = [Instruction(arg1(component), TWO, NEGATIVE_ONE) for component in range(3)]
    v = [Instruction(arg2(component), TWO, NEGATIVE_ONE) for component in range(3)]
    p = Instruction(register(u[0]), register(v[0]), NEGATIVE_ZERO)
    q = Instruction(register(u[1]), register(v[1]), register(p))
    result = Instruction(register(u[2]), register(v[2]), register(q), saturate=1, bounded=1)
    return u + v + [p, q, result]


def color_part(stage, config, inputs, current, component):
    def source(which, comp):
        return argument(stage, config, inputs, current, which, comp)
    return combine(config.color_op, source(config.color_arg1, component),
                   source(config.color_arg2, component), source(config.color_factor, 3))


def alpha_part(stage, config, inputs, current):
    def source(which):
        return argument(stage, config, inputs, current, which, 3)
    return combine(config.alpha_op, source(config.alpha_arg1), source(config.alpha_arg2),
                   source(config.alpha_factor))


def build_stage(stage, config, inputs, current):
    if config.color_op == DOT3:
        instructions = dot3(lambda comp: argument(stage, config, inputs, current, config.color_arg1, comp),
                            lambda comp: argument(stage, config, inputs, current, config.color_arg2, comp))
        return instructions, {component: instructions[-1] for component in range(4)}

    instructions = []
    results = {}
    for component in range(3):
        part = color_part(stage, config, inputs, current, component)
        instructions += part
        results[component] = part[-1]
    part = alpha_part(stage, config, inputs, current)
    instructions += part
    results[3] = part[-1]
    return instructions, results


def macros_needed(operand):
    attribute = operand.index >> 2
    first = ((operand.index & 3) + attribute) & 3
    if operand.kind == UNORM8:
        return attribute, (first,)
    return attribute, (first, (first + 1) & 3)


def insert_moves(program):
    result = []
    for instruction in program:
        taken = {}
        constant_row = None
        operands = []
        for operand in instruction.operands():
            move = False
            if operand.kind in (UNORM8, FP16):
                attribute, macros = macros_needed(operand)
                if any(taken.get(macro, attribute) != attribute for macro in macros):
                    move = True
                else:
                    for macro in macros:
                        taken[macro] = attribute
            elif operand.kind == CONST:
                if constant_row is not None and constant_row != operand.index:
                    move = True
                else:
                    constant_row = operand.index
            if move:
                loaded = Instruction(replace(operand, negate=0), ONE, NEGATIVE_ZERO)
                result.append(loaded)
                operand = Operand(REG, operand.negate, 0, loaded)
            operands.append(operand)
        instruction.a, instruction.b, instruction.c = operands
        result.append(instruction)
    return result


def assemble(stage0, stage1, control):
    """The program of a state before slots and registers, moves included."""
    first, second = effective_stages(stage0, stage1)
    inputs = Inputs.decode(control)
    program, results = build_stage(0, first, inputs, None)
    last = first
    if second is not None:
        part, results = build_stage(1, second, inputs, results)
        program += part
        last = second
    dot = last.color_op == DOT3

    # Exports without fog
    if not inputs.fog_enable:
        if dot:
            for component in range(4):
                program.append(Instruction(register(results[0]), ONE, NEGATIVE_ZERO, export=component,
                                           alpha_test=int(component == 3), bounded=1))
        else:
            for component in range(4):
                results[component].export = component
            results[3].alpha_test = 1
        return insert_moves(program)

    # Alpha export with fog
    if dot:
        program.append(Instruction(register(results[0]), ONE, NEGATIVE_ZERO, export=3, alpha_test=1, bounded=1))
    else:
        results[3].export = 3
        results[3].alpha_test = 1

    # Fog color subtracted
    fogged = []
    appended = []
    for component in range(3):
        result = results[component]
        if not dot and last.color_op in (REPLACE, MODULATE) and not result.saturate:
            result.c = fog_color(component, negate=1)
            result.bounded = 0
            fogged.append(result)
        else:
            subtraction = Instruction(register(result), ONE, fog_color(component, negate=1))
            appended.append(subtraction)
            fogged.append(subtraction)
    program += appended

    # Fog factor and blend
    factor = Instruction(input_operand(inputs.fog, 0), FOG_SCALE, FOG_OFFSET, saturate=1)
    program.append(factor)
    for component in range(3):
        program.append(Instruction(register(fogged[component]), register(factor),
                                   fog_color(component), export=component, bounded=1))
    return insert_moves(program)


def read_lists(program):
    position = {id(instruction): index for index, instruction in enumerate(program)}
    return [sorted({position[id(operand.source)] for operand in instruction.operands() if operand.kind == REG})
            for instruction in program]


def readers_of(reads):
    readers = [[] for _ in reads]
    for later, sources in enumerate(reads):
        for source in sources:
            readers[source].append(later)
    return readers


def candidates(index, slots, reads, readers, exports):
    """Slots open to instruction index, in the order tried, given the slots of the instructions before it."""
    blocked = {slots[source] for source in reads[index]}
    if not exports[index]:
        for later in readers[index]:
            blocked |= {slots[source] for source in reads[later] if source < index}
    start = (slots[index - 1] + 1) & 3 if index else 0
    return [(start + step) & 3 for step in range(4) if (start + step) & 3 not in blocked]


def choose_slots(reads, exports):
    """Greedy slots in program order, each instruction taking its first candidate.

    Returns (slots, blocked), where blocked is the first instruction with no candidate or None.
    """
    readers = readers_of(reads)
    slots = []
    for index in range(len(reads)):
        free = candidates(index, slots, reads, readers, exports)
        if not free:
            return slots, index
        slots.append(free[0])
    return slots, None


def search_slots(reads, exports, limit=None):
    """Depth-first slot search, one step per placement or per step back.

    Returns (slots, steps, exhausted). slots is None when the search goes back from the first
    instruction (exhausted) or reaches limit steps without an assignment.
    """
    readers = readers_of(reads)
    count = len(reads)
    slots = []
    open_slots = [candidates(0, slots, reads, readers, exports)] + [None] * count
    tried = [0] * (count + 1)
    index = 0
    steps = 0
    while index < count:
        if limit is not None and steps >= limit:
            return None, steps, False
        steps += 1
        if tried[index] < len(open_slots[index]):
            slots.append(open_slots[index][tried[index]])
            tried[index] += 1
            index += 1
            if index < count:
                open_slots[index] = candidates(index, slots, reads, readers, exports)
                tried[index] = 0
        elif index == 0:
            return None, steps, True
        else:
            index -= 1
            slots.pop()
    return slots, steps, False


def allocate(program):
    """Choose slots and registers. Returns (placed, steps, greedy)."""
    reads = read_lists(program)
    exports = [instruction.export is not None for instruction in program]
    slots, steps, _ = search_slots(reads, exports, SEARCH_STEPS)
    greedy, blocked = choose_slots(reads, exports)
    if blocked is None and (slots != greedy or steps != len(program)):
        raise AssertionError("the first descent of the search differs from greedy")
    if slots is None:
        return False, steps, False

    written = [0, 0, 0, 0]
    for index, instruction in enumerate(program):
        instruction.slot = slots[index]
        if instruction.export is None:
            instruction.dst_reg = 4 * written[instruction.slot] + instruction.slot
            written[instruction.slot] += 1
        instruction.deps = sum(1 << source for source in reads[index])

    for instruction in program:
        instruction.a, instruction.b, instruction.c = [
            replace(operand, index=operand.source.dst_reg) if operand.kind == REG else operand
            for operand in instruction.operands()]
    return True, steps, blocked is None


@dataclass
class Program:
    instructions: list
    needed: int                        # instructions the state asks for, moves included
    overflow: bool
    reason: object = None              # "length" or "slot"
    steps: int = 0                     # slot search steps
    greedy: bool = False               # placed by the first descent

    @property
    def length(self):
        return len(self.instructions)


def expand(stage0, stage1, control):
    program = assemble(stage0, stage1, control)
    if len(program) > PROGRAM_SIZE:
        return Program([], len(program), True, "length")
    placed, steps, greedy = allocate(program)
    if not placed:
        return Program([], len(program), True, "slot", steps)
    return Program(program, len(program), False, None, steps, greedy)


# EXECUTION

def shared_values(registers):
    values = [0] * 16
    values[SHARED_ONE] = FP32_ONE
    values[SHARED_HALF] = 0x3F000000
    values[SHARED_TWO] = 0x40000000
    values[SHARED_FOG_SCALE] = registers[4]
    values[SHARED_FOG_OFFSET] = registers[5]
    for component in range(3):
        values[SHARED_FOG_RED + component] = unpack_unorm8((registers[6] >> (8 * component)) & 0xFF)
    return values


def operand_value(operand, temporaries, attributes, constants, shared):
    if operand.kind == REG:
        value = temporaries[operand.index & 0x3F]
    elif operand.kind == UNORM8:
        value = unpack_unorm8((attributes[(operand.index >> 2) & 7] >> (8 * (operand.index & 3))) & 0xFF)
    elif operand.kind == FP16:
        value = unpack_fp16((attributes[(operand.index >> 2) & 7] >> (8 * (operand.index & 3))) & 0xFFFF)
    elif operand.kind == CONST:
        value = constants[operand.index & 0xFF]
    else:
        value = shared[operand.index & 0xF]
    if operand.negate:
        value ^= SIGN
    return value


class RangeViolation(AssertionError):
    """A stage result or export outside [0, 1] where the saturate rule says it cannot be."""


def in_unit_range(word):
    return not is_nan(word) and not word & SIGN and word <= FP32_ONE


def run_pixel(program, attributes, constants, registers):
    """Run the program for one pixel. Returns the four exported FP32 values and the alpha test result."""
    function = (registers[2] >> 24) & 7
    shared = shared_values(registers)
    temporaries = [0] * 64
    outputs = [0, 0, 0, 0]
    passed = True
    for instruction in program:
        a, b, c = (operand_value(operand, temporaries, attributes, constants, shared)
                   for operand in instruction.operands())
        result = fma(a, b, c)
        if instruction.saturate:
            result = saturate(result)

        # Raised, not asserted, so that the check also runs under python -O.
        if (instruction.bounded or instruction.export is not None) and not in_unit_range(result):
            raise RangeViolation(f"{instruction_text(instruction)} gives {result:08x}")
        if instruction.export is None:
            temporaries[instruction.dst_reg] = result
        else:
            outputs[instruction.export] = result
            if instruction.alpha_test:
                passed = alpha_compare(function, result, registers[3])
    return outputs, passed


def pack_pixel(outputs, output_format):
    red, green, blue, alpha = outputs
    if output_format == OUTPUT_RGBA16F:
        return [pack_fp16(green) << 16 | pack_fp16(red), pack_fp16(alpha) << 16 | pack_fp16(blue)]
    if output_format == OUTPUT_R11G11B10F:
        return [pack_float10(blue) << 22 | pack_float11(green) << 11 | pack_float11(red)]
    return [pack_unorm8(alpha) << 24 | pack_unorm8(blue) << 16 | pack_unorm8(green) << 8 | pack_unorm8(red)]


def run_group(registers, constants, beats, mask, program=None):
    """Run one group. beats holds the eight 256-bit input words; returns (res_data, res_kill, res_last) per result beat."""
    inputs = Inputs.decode(registers[2])
    count = 2 if inputs.output_format == OUTPUT_RGBA16F else 1
    if program is None:
        program = expand(registers[0], registers[1], registers[2])
    if program.overflow:
        return [(0, 0xFF, int(beat == count - 1)) for beat in range(count)]

    data = [0] * count
    kill = 0
    for pixel in range(8):
        attributes = [(beats[k] >> (32 * pixel)) & 0xFFFFFFFF for k in range(8)]
        outputs, passed = run_pixel(program.instructions, attributes, constants, registers)
        if not (mask >> pixel) & 1 or not passed:
            kill |= 1 << pixel
            continue
        for beat, word in enumerate(pack_pixel(outputs, inputs.output_format)):
            data[beat] |= word << (32 * pixel)
    return [(data[beat], kill, int(beat == count - 1)) for beat in range(count)]


# CONFIGURATION PACKETS

PACKET_STATE = 1
PACKET_CONST = 2


class Core:
    """State registers and constant memory of one instance."""

    def __init__(self, cfg_id=0):
        self.cfg_id = cfg_id
        self.constants = [0] * 256
        self.reset()

    def reset(self):
        self.registers = [0] * 16
        self.registers[0] = RESET_STAGE0
        self.registers[1] = RESET_STAGE1
        self.registers[2] = RESET_CONTROL
        self.in_frame = False
        self.gathered = []

    def apply(self, words):
        header = words[0]
        target = (header >> 29) & 7
        broadcast = (header >> 28) & 1
        kind = (header >> 24) & 0xF
        index = (header >> 16) & 0x3F
        if not broadcast and target != self.cfg_id:
            return False
        if kind == PACKET_STATE and index < 4:
            for offset, word in enumerate(words[1:]):
                if 4 * index + offset < 7:
                    self.registers[4 * index + offset] = word
            return True
        if kind == PACKET_CONST:
            for offset, word in enumerate(words[1:]):
                self.constants[4 * index + offset] = word
            return True
        return False

    def push(self, first, word):
        """One configuration word. Returns (forwarded, applied)."""
        if first:
            self.in_frame = True
            self.gathered = [word]
            return True, False
        if not self.in_frame:
            return False, False
        self.gathered.append(word)
        if len(self.gathered) < 5:
            return True, False
        self.in_frame = False
        return True, self.apply(self.gathered)

    def run(self, beats, mask):
        return run_group(self.registers, self.constants, beats, mask)


# TEXT FORMATS

def program_lines(stage0, stage1, control, program):
    lines = [f"state {stage0:08x} {stage1:08x} {control:08x}"]
    for instruction in program.instructions:
        fields = [f"{instruction.slot:x}", f"{instruction.dst_kind:x}", f"{instruction.dst_reg:02x}",
                  f"{instruction.out_comp:x}", f"{instruction.saturate:x}", f"{instruction.alpha_test:x}"]
        for operand in instruction.operands():
            fields += [f"{operand.kind:x}", f"{operand.negate:x}", f"{operand.index:03x}"]
        fields.append(f"{instruction.deps:04x}")
        lines.append("inst " + " ".join(fields))
    lines.append(f"end {program.length:02x} {int(program.overflow):x}")
    return lines


def operand_text(operand):
    sign = "-" if operand.negate else ""
    if operand.kind == REG:
        return f"{sign}r{operand.index}"
    if operand.kind in (UNORM8, FP16):
        name = "u8" if operand.kind == UNORM8 else "f16"
        return f"{sign}{name}[{operand.index >> 2}.{operand.index & 3}]"
    if operand.kind == CONST:
        return f"{sign}c[{operand.index}]"
    names = {0: "0", 1: "1", 2: "0.5", 3: "2", 4: "fog_scale", 5: "fog_offset", 6: "fc.r", 7: "fc.g", 8: "fc.b"}
    return sign + names.get(operand.index, "0")


def instruction_text(instruction):
    target = f"r{instruction.dst_reg}" if instruction.export is None else f"out.{COMPONENT_NAMES[instruction.export]}"
    text = " * ".join(operand_text(operand) for operand in (instruction.a, instruction.b))
    text = f"{target} = {text} + {operand_text(instruction.c)}"
    if instruction.saturate:
        text += "  sat"
    if instruction.alpha_test:
        text += "  alpha test"
    return text


# COMMAND LINE

def number(text):
    return int(text, 0)


def command_program(arguments):
    program = expand(arguments.stage0, arguments.stage1, arguments.control)
    first, second = effective_stages(arguments.stage0, arguments.stage1)
    if arguments.listing:
        print(f"stage 0: {first.describe()}")
        print(f"stage 1: {second.describe() if second else 'skipped'}")
        for index, instruction in enumerate(program.instructions):
            print(f"{index:2d}  slot {instruction.slot}  {instruction_text(instruction)}")
        if program.overflow:
            print(f"overflow ({program.reason}), {program.needed} instructions")
        else:
            print(f"slots in {program.steps} search steps, {'greedy' if program.greedy else 'after going back'}")
        return
    print("\n".join(program_lines(arguments.stage0, arguments.stage1, arguments.control, program)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the Helike-SC shader core.")
    commands = parser.add_subparsers(dest="command", required=True)

    program = commands.add_parser("program", help="expand STAGE0 STAGE1 CONTROL into the program")
    program.add_argument("stage0", type=number, nargs="?", default=RESET_STAGE0)
    program.add_argument("stage1", type=number, nargs="?", default=RESET_STAGE1)
    program.add_argument("control", type=number, nargs="?", default=RESET_CONTROL)
    program.add_argument("--listing", action="store_true", help="readable listing instead of the vector format")

    multiply_add = commands.add_parser("fma", help="a * b + c on FP32 words")
    for name in "abc":
        multiply_add.add_argument(name, type=number)

    pack = commands.add_parser("pack", help="FP32 word to UNORM8, FP16, float11 and float10")
    pack.add_argument("value", type=number)

    unpack = commands.add_parser("unpack", help="UNORM8 byte or FP16 half to FP32")
    unpack.add_argument("kind", choices=["unorm8", "fp16"])
    unpack.add_argument("value", type=number)

    arguments = parser.parse_args(argv)
    if arguments.command == "program":
        command_program(arguments)
    elif arguments.command == "fma":
        print(f"{fma(arguments.a, arguments.b, arguments.c):08x}")
    elif arguments.command == "pack":
        value = arguments.value
        print(f"{pack_unorm8(value):02x} {pack_fp16(value):04x} {pack_float11(value):03x} {pack_float10(value):03x}")
    else:
        convert = unpack_unorm8 if arguments.kind == "unorm8" else unpack_fp16
        print(f"{convert(arguments.value):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
