#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import helike_model as model  # noqa: E402

LAYOUTS = [(attribute, input_format) for input_format in range(2) for attribute in range(8)]
DEFAULT_LAYOUT = {"texture0": (0, 0), "diffuse": (1, 0), "texture1": (2, 0)}
FOG_LAYOUT = (3, 0)
STAGE0_ARGUMENTS = (model.TEXTURE, model.DIFFUSE, model.CONSTANT)
STAGE1_ARGUMENTS = (model.TEXTURE, model.DIFFUSE, model.CURRENT, model.CONSTANT)
COLOR_OPS = (model.REPLACE, model.MODULATE, model.ADD, model.ADDSIGNED, model.INTERPOLATE, model.DOT3)
ALPHA_OPS = COLOR_OPS[:-1]
SKIPPED = None


# STAGE SETTINGS

def combines(ops, arguments):
    for op in ops:
        if op == model.REPLACE:
            for first in arguments:
                yield op, first, 0, 0
        elif op == model.INTERPOLATE:
            for first in arguments:
                for second in arguments:
                    for factor in arguments:
                        yield op, first, second, factor
        else:
            for first in arguments:
                for second in arguments:
                    yield op, first, second, 0


def used_sources(combine):
    op, first, second, factor = combine
    if op == model.REPLACE:
        return {first}
    if op == model.INTERPOLATE:
        return {first, second, factor}
    return {first, second}


# PART SHAPES

HOLDERS = {component: model.Instruction(model.ONE, model.ONE, model.ONE) for component in range(4)}
HOLDER_COMPONENT = {id(holder): component for component, holder in HOLDERS.items()}


def shape(instructions, results):
    """Register structure of a part: per instruction its sources, local indices or ('current', c)."""
    position = {id(instruction): index for index, instruction in enumerate(instructions)}
    rows = []
    for instruction in instructions:
        sources = set()
        for operand in instruction.operands():
            if operand.kind != model.REG:
                continue
            if id(operand.source) in position:
                sources.add(position[id(operand.source)])
            else:
                sources.add(("current", HOLDER_COMPONENT[id(operand.source)]))
        rows.append(tuple(sorted(sources, key=str)))
    return tuple(rows), tuple(position[id(result)] for result in results)


def stage_inputs(stage, texture, diffuse):
    return model.Inputs(texture if stage == 0 else (0, 0), diffuse, texture if stage == 1 else (0, 0),
                        FOG_LAYOUT, model.OUTPUT_RGBA8, 0, model.ALWAYS)


def color_shape(stage, combine, inputs):
    config = model.StageConfig(*combine)
    if combine[0] == model.DOT3:
        instructions, results = model.build_stage(stage, config, inputs, HOLDERS)
        return shape(model.insert_moves(instructions), [results[0]])
    instructions = []
    ends = []
    for component in range(3):
        instructions += model.color_part(stage, config, inputs, HOLDERS, component)
        ends.append(instructions[-1])
    folds = not any(end.saturate for end in ends)
    return shape(model.insert_moves(instructions), ends) + (folds,)


def alpha_shape(stage, combine, inputs):
    config = model.StageConfig(model.REPLACE, 0, 0, 0, *combine)
    instructions = model.alpha_part(stage, config, inputs, HOLDERS)
    return shape(model.insert_moves(instructions), [instructions[-1]])


# PROGRAM SHAPE

def offset(rows, base, current):
    result = []
    for row in rows:
        sources = []
        for source in row:
            sources.append(current[source[1]] if isinstance(source, tuple) else source + base)
        result.append(sorted(set(sources)))
    return result


def stage_rows(stage_shape, base, current):
    """Rows of one stage and the index of the result of each component."""
    color, alpha = stage_shape
    rows = offset(color[0], base, current)
    if alpha is None:
        result = base + color[1][0]
        return rows, [result] * 4
    results = [base + end for end in color[1]]
    rows += offset(alpha[0], base + len(rows), current)
    results.append(base + len(color[0]) + alpha[1][0])
    return rows, results


def program_shape(shape0, op0, shape1, op1, fog):
    reads, results = stage_rows(shape0, 0, None)
    last_op, last_shape = op0, shape0
    if shape1 is not SKIPPED:
        rows, results = stage_rows(shape1, len(reads), results)
        reads += rows
        last_op, last_shape = op1, shape1
    exports = [False] * len(reads)

    if not fog:
        if last_op == model.DOT3:
            reads += [[results[0]] for _ in range(4)]
            exports += [True] * 4
        else:
            for result in results:
                exports[result] = True
        return reads, exports

    if last_op == model.DOT3:
        reads.append([results[0]])
        exports.append(True)
    else:
        exports[results[3]] = True
    if last_op in (model.REPLACE, model.MODULATE) and last_shape[0][2]:
        fogged = results[:3]
    else:
        fogged = []
        for component in range(3):
            fogged.append(len(reads))
            reads.append([results[component]])
            exports.append(False)
    factor = len(reads)
    reads.append([])
    exports.append(False)
    for component in range(3):
        reads.append(sorted({fogged[component], factor}))
        exports.append(True)
    return reads, exports


# ENUMERATION

def stage_table(stage, diffuse, arguments):
    """For one DIFFUSE layout: weight of each stage shape, split by whether the stage reads DIFFUSE."""
    color_combines = list(combines(COLOR_OPS, arguments))
    alpha_combines = list(combines(ALPHA_OPS, arguments))
    table = {}
    examples = {}
    for texture in LAYOUTS:
        inputs = stage_inputs(stage, texture, diffuse)
        texture_free = texture == DEFAULT_LAYOUT["texture0" if stage == 0 else "texture1"]
        colors = [(combine, color_shape(stage, combine, inputs)) for combine in color_combines]
        alphas = [(combine, alpha_shape(stage, combine, inputs)) for combine in alpha_combines]
        for color, color_part in colors:
            pairs = [(None, None)] if color[0] == model.DOT3 else alphas
            for alpha, alpha_part in pairs:
                sources = used_sources(color) | (used_sources(alpha) if alpha else set())
                # An input that the stage never reads counts at its default layout only.
                if model.TEXTURE not in sources and not texture_free:
                    continue
                reads_diffuse = model.DIFFUSE in sources
                key = (color[0], color_part, alpha_part)
                weights = table.setdefault(key, [0, 0])
                weights[reads_diffuse] += 1
                examples.setdefault(key, (color, alpha, texture))
    return table, examples


def stage_word(color, alpha):
    if alpha is None:
        return model.StageConfig(*color).encode()
    return model.StageConfig(*color, *alpha).encode()


def control_word(texture0, diffuse, texture1, fog):
    word = 0
    for shift, (attribute, input_format) in zip((0, 4, 8, 12), (texture0, diffuse, texture1, FOG_LAYOUT)):
        word |= (attribute | input_format << 3) << shift
    return word | fog << 20 | model.ALWAYS << 24


def example_state(example0, example1, diffuse, fog):
    color0, alpha0, texture0 = example0
    stage0 = stage_word(color0, alpha0)
    if example1 is None:
        return stage0, 0, control_word(texture0, diffuse, DEFAULT_LAYOUT["texture1"], fog)
    color1, alpha1, texture1 = example1
    return stage0, stage_word(color1, alpha1), control_word(texture0, diffuse, texture1, fog)


class Tally:
    def __init__(self):
        self.states = 0
        self.smallest = None
        self.largest = 0
        self.length = 0
        self.slot = 0

    def add(self, weight, needed, blocked):
        self.states += weight
        self.smallest = needed if self.smallest is None else min(self.smallest, needed)
        self.largest = max(self.largest, needed)
        if needed > model.PROGRAM_SIZE:
            self.length += weight
        elif blocked:
            self.slot += weight


def enumerate_states():
    cells = collections.defaultdict(Tally)
    fitting = collections.Counter()
    examples = {}
    memo = {}
    for diffuse in LAYOUTS:
        diffuse_free = diffuse == DEFAULT_LAYOUT["diffuse"]
        first, first_examples = stage_table(0, diffuse, STAGE0_ARGUMENTS)
        second, second_examples = stage_table(1, diffuse, STAGE1_ARGUMENTS)
        second[SKIPPED] = [1, 0]

        for key0, (free0, reading0) in first.items():
            op0, color0, alpha0 = key0
            for key1, (free1, reading1) in second.items():
                weight = (free0 + reading0) * (free1 + reading1)
                if not diffuse_free:
                    weight = reading0 * (free1 + reading1) + free0 * reading1
                if not weight:
                    continue
                op1 = SKIPPED if key1 is SKIPPED else key1[0]
                shape1 = SKIPPED if key1 is SKIPPED else key1[1:]
                for fog in (0, 1):
                    memo_key = (key0, key1, fog)
                    if memo_key not in memo:
                        reads, exports = program_shape((color0, alpha0), op0, shape1, op1, fog)
                        blocked = None
                        if len(reads) <= model.PROGRAM_SIZE:
                            blocked = model.choose_slots(reads, exports)[1]
                        memo[memo_key] = (len(reads), blocked is not None)
                    needed, blocked = memo[memo_key]
                    cells[(op0, op1, fog)].add(weight, needed, blocked)

                    kind = "length" if needed > model.PROGRAM_SIZE else "slot" if blocked else "fits"
                    if kind == "fits":
                        fitting[needed] += weight
                    rank = -needed if kind == "fits" else needed
                    if kind not in examples or rank < examples[kind][0]:
                        example1 = None if key1 is SKIPPED else second_examples[key1]
                        state = example_state(first_examples[key0], example1, diffuse, fog)
                        examples[kind] = (rank, state, needed)
    return cells, fitting, examples, memo


# CHECKS AGAINST THE MODEL

def random_state(rng):
    color0 = rng.choice(list(combines(COLOR_OPS, STAGE0_ARGUMENTS)))
    alpha0 = None if color0[0] == model.DOT3 else rng.choice(list(combines(ALPHA_OPS, STAGE0_ARGUMENTS)))
    stage1 = 0
    if rng.random() < 0.8:
        color1 = rng.choice(list(combines(COLOR_OPS, STAGE1_ARGUMENTS)))
        alpha1 = None if color1[0] == model.DOT3 else rng.choice(list(combines(ALPHA_OPS, STAGE1_ARGUMENTS)))
        stage1 = stage_word(color1, alpha1)
    layouts = [rng.choice(LAYOUTS) for _ in range(3)]
    return stage_word(color0, alpha0), stage1, control_word(*layouts, rng.getrandbits(1))


def predicted(stage0, stage1, control):
    first, second = model.effective_stages(stage0, stage1)
    inputs = model.Inputs.decode(control)

    def stage_shape(stage, config):
        texture = inputs.texture0 if stage == 0 else inputs.texture1
        part_inputs = stage_inputs(stage, texture, inputs.diffuse)
        color = (config.color_op, config.color_arg1, config.color_arg2, config.color_factor)
        color_part = color_shape(stage, color, part_inputs)
        if config.color_op == model.DOT3:
            return color_part, None
        alpha = (config.alpha_op, config.alpha_arg1, config.alpha_arg2, config.alpha_factor)
        return color_part, alpha_shape(stage, alpha, part_inputs)

    shape0 = stage_shape(0, first)
    shape1 = SKIPPED if second is None else stage_shape(1, second)
    reads, exports = program_shape(shape0, first.color_op, shape1,
                                   None if second is None else second.color_op, inputs.fog_enable)
    if len(reads) > model.PROGRAM_SIZE:
        return len(reads), "length"
    return len(reads), "slot" if model.choose_slots(reads, exports)[1] is not None else None


def check_against_model(rng, count, examples):
    failures = []
    states = [random_state(rng) for _ in range(count)] + [example[1] for example in examples.values()]
    for state in states:
        program = model.expand(*state)
        if (program.needed, program.reason) != predicted(*state):
            failures.append(state)
    return len(states), failures


# REPORT

def op_name(op):
    return "skipped" if op is SKIPPED else model.OP_NAMES[op]


def describe_state(state):
    stage0, stage1, control = state
    first, second = model.effective_stages(stage0, stage1)
    inputs = model.Inputs.decode(control)
    formats = ["RGBA8", "FP16"]
    layout = ", ".join(f"{name} {attribute} {formats[input_format]}" for name, (attribute, input_format) in
                       (("TEXTURE0", inputs.texture0), ("DIFFUSE", inputs.diffuse), ("TEXTURE1", inputs.texture1)))
    stages = f"stage 0 {first.describe()}, stage 1 {second.describe() if second else 'skipped'}"
    return (f"``STAGE0`` = 0x{stage0:08X}, ``STAGE1`` = 0x{stage1:08X}, ``CONTROL`` = 0x{control:08X} "
            f"({stages}, fog {'on' if inputs.fog_enable else 'off'}, {layout})")


def count_range(tally):
    if tally.smallest == tally.largest:
        return str(tally.largest)
    return f"{tally.smallest} to {tally.largest}"


def share(part, whole):
    if part == 0:
        return "0 %"
    if part == whole:
        return "100 %"
    percent = 100 * part / whole
    if percent < 0.1:
        return "< 0.1 %"
    if percent > 99.9:
        return "> 99.9 %"
    return f"{percent:.1f} %"


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, text[0], rule] + text[1:] + [rule]


def write_report(path, cells, fitting, examples):
    total = sum(tally.states for tally in cells.values())
    length = sum(tally.length for tally in cells.values())
    slot = sum(tally.slot for tally in cells.values())
    longest = max(fitting)
    standard = model.expand(0x00420042, 0x00820082, 0x04103210)
    reset = model.expand(model.RESET_STAGE0, model.RESET_STAGE1, model.RESET_CONTROL)

    lines = [
        ".. Generated by python3 model/counts.py, do not edit.",
        "",
        "Instruction counts",
        "==================",
        "",
        "The reference model expands every state below and counts the instructions",
        "of its program, moves included. A state overflows when it needs more than",
        "16 instructions (length) or when one of its instructions finds no free slot",
        "(slot).",
        "",
        "We enumerate the settings that can change the count, the moves or the slots:",
        "",
        "- the effective op and the arguments and factor that it reads, for color and",
        "  alpha in both stages, with CURRENT in stage 0 taken as DIFFUSE and stage 1",
        "  either skipped or running,",
        "- fog on or off,",
        "- attribute (0 to 7) and format of TEXTURE0, DIFFUSE and TEXTURE1, where an",
        "  input that the state never reads counts once.",
        "",
        "The constant number ``k``, the fog coordinate input, the output format, the",
        "alpha function and the data registers are held fixed, because they change",
        "operand indices or values only. A DISABLE color op in stage 0 and the alpha",
        "ops DISABLE and DOT3 are counted under the REPLACE settings that they run as.",
        "",
        "Summary",
        "-------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - item",
        "     - states",
        "   * - enumerated",
        f"     - {total:,}",
        "   * - overflow, more than 16 instructions",
        f"     - {length:,}",
        "   * - overflow, no free slot",
        f"     - {slot:,}",
        f"   * - fit, longest program ({longest} instructions)",
        f"     - {fitting[longest]:,}",
        "",
        f"The standard workload needs {standard.length} instructions and the reset state "
        f"{reset.length}.",
        "",
        "Examples:",
        "",
        f"- Longest that fits ({examples['fits'][2]} instructions): {describe_state(examples['fits'][1])}.",
        f"- Length overflow ({examples['length'][2]} instructions): {describe_state(examples['length'][1])}.",
    ]
    if "slot" in examples:
        lines.append(f"- Slot overflow ({examples['slot'][2]} instructions): {describe_state(examples['slot'][1])}.")
    lines += [
        "",
        "By stage op",
        "-----------",
        "",
        "Rows give the color op of stage 0 and columns that of stage 1. A cell holds",
        "the range of instruction counts over every alpha op, argument and layout of",
        "that pair, and the share of its states that overflow for either reason.",
    ]
    for fog in (0, 1):
        lines += ["", f"Fog {'on' if fog else 'off'}:", ""]
        rows = [["stage 0"] + [op_name(op1) for op1 in (SKIPPED,) + COLOR_OPS]]
        for op0 in COLOR_OPS:
            row = [op_name(op0)]
            for op1 in (SKIPPED,) + COLOR_OPS:
                tally = cells[(op0, op1, fog)]
                row.append(f"{count_range(tally)} ({share(tally.length + tally.slot, tally.states)})")
            rows.append(row)
        lines += simple_table(rows)
    path.write_text("\n".join(lines) + "\n")
    return total, length, slot, longest


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count the instructions of every state and write doc/counts.rst.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "doc" / "counts.rst"))
    parser.add_argument("--check", type=int, default=2000, help="random states expanded by the model as a check")
    arguments = parser.parse_args(argv)

    start = time.time()
    cells, fitting, examples, memo = enumerate_states()
    checked, failures = check_against_model(random.Random(7), arguments.check, examples)
    if failures:
        for state in failures[:10]:
            print("mismatch with the model: " + " ".join(f"{word:08x}" for word in state), file=sys.stderr)
        print(f"{len(failures)} of {checked} states disagree with the model", file=sys.stderr)
        return 1
    total, length, slot, longest = write_report(pathlib.Path(arguments.out), cells, fitting, examples)
    print(f"{total} states, {length} over 16 instructions, {slot} without a slot, longest fitting {longest}")
    print(f"{len(memo)} program shapes, {checked} states checked against the model, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
