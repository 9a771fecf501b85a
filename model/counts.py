#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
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
LITERAL_LIMIT = 200_000                # steps the step-by-step search is run for as a cross-check
PROCESSES = 4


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


def program_shape(shape0, op0, shape1, op1, fog, release1=False):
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
    # Releases 1.0 to 1.2 folded every REPLACE and MODULATE, saturated or not.
    if last_op in (model.REPLACE, model.MODULATE) and (release1 or last_shape[0][2]):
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


def enumerate_shapes():
    """Weight of every program shape, keyed by its stage shapes and fog, and one state of each."""
    weights = collections.Counter()
    examples = {}
    for diffuse in LAYOUTS:
        diffuse_free = diffuse == DEFAULT_LAYOUT["diffuse"]
        first, first_examples = stage_table(0, diffuse, STAGE0_ARGUMENTS)
        second, second_examples = stage_table(1, diffuse, STAGE1_ARGUMENTS)
        second[SKIPPED] = [1, 0]

        for key0, (free0, reading0) in first.items():
            for key1, (free1, reading1) in second.items():
                weight = (free0 + reading0) * (free1 + reading1)
                if not diffuse_free:
                    weight = reading0 * (free1 + reading1) + free0 * reading1
                if not weight:
                    continue
                for fog in (0, 1):
                    key = (key0, key1, fog)
                    weights[key] += weight
                    if key not in examples:
                        example1 = None if key1 is SKIPPED else second_examples[key1]
                        examples[key] = example_state(first_examples[key0], example1, diffuse, fog)
    return weights, examples


# SLOT SEARCH

def counted_search(reads, exports):
    """The model's depth-first search, with each failed subtree explored once per distinct prefix.

    A subtree below instruction i depends only on the slot of i - 1 and the slots of earlier
    instructions that i or a later instruction reads, so its step count is reused for every
    prefix that agrees on those. Returns (slots, steps) with the steps of the search itself.
    """
    readers = model.readers_of(reads)
    count = len(reads)
    live = [sorted({source for later in range(index, count) for source in reads[later] if source < index})
            for index in range(count + 1)]
    failed = {}
    slots = []

    def explore(index):
        if index == count:
            return 0, True
        key = (index, slots[index - 1] if index else None, tuple(slots[source] for source in live[index]))
        if key in failed:
            return failed[key], False
        steps = 0
        for slot in model.candidates(index, slots, reads, readers, exports):
            slots.append(slot)
            below, placed = explore(index + 1)
            steps += 1 + below
            if placed:
                return steps, True
            slots.pop()
        steps += 1
        failed[key] = steps
        return steps, False

    steps, placed = explore(0)
    return (slots if placed else None), steps


def shape_of(key, release1=False):
    key0, key1, fog = key
    op0, color0, alpha0 = key0
    op1 = SKIPPED if key1 is SKIPPED else key1[0]
    shape1 = SKIPPED if key1 is SKIPPED else key1[1:]
    return program_shape((color0, alpha0), op0, shape1, op1, fog, release1)


def release1_outcome(key):
    reads, exports = shape_of(key, release1=True)
    if len(reads) > model.PROGRAM_SIZE:
        return len(reads), "length"
    return len(reads), "fits" if model.choose_slots(reads, exports)[1] is None else "slot"


def slot_outcome(reads, exports):
    """(kind, steps, literal) of a program that fits. kind is greedy, search or none; literal tells
    whether the model's step-by-step search ran to its end and agreed."""
    greedy, blocked = model.choose_slots(reads, exports)
    slots, steps = counted_search(reads, exports)
    if blocked is None:
        if slots != greedy or steps != len(reads):
            raise AssertionError("search and greedy differ")
        return "greedy", steps, False
    kind = "none" if slots is None else "search"

    literal, literal_steps, exhausted = model.search_slots(reads, exports, LITERAL_LIMIT)
    if literal is None and not exhausted:
        return kind, steps, False
    if literal != slots or literal_steps != steps or exhausted != (slots is None):
        raise AssertionError("counted and step-by-step searches differ")
    return kind, steps, True


def outcome(key):
    reads, exports = shape_of(key)
    if len(reads) > model.PROGRAM_SIZE:
        return len(reads), "length", 0, False
    try:
        return (len(reads),) + slot_outcome(reads, exports)
    except AssertionError as error:
        raise AssertionError(f"{error} on {key}") from None


def outcomes(keys):
    return [outcome(key) + release1_outcome(key) for key in keys]


def classify(weights, processes):
    keys = list(weights)
    chunks = [keys[start:start + 4000] for start in range(0, len(keys), 4000)]
    with multiprocessing.Pool(processes) as pool:
        results = [row for chunk in pool.imap(outcomes, chunks) for row in chunk]
    return dict(zip(keys, results))


class Tally:
    def __init__(self):
        self.states = 0
        self.smallest = None
        self.largest = 0
        self.overflow = 0

    def add(self, weight, needed, kind):
        self.states += weight
        self.smallest = needed if self.smallest is None else min(self.smallest, needed)
        self.largest = max(self.largest, needed)
        if kind in ("length", "none"):
            self.overflow += weight


class Summary:
    def __init__(self, weights, results, examples):
        self.total = 0
        self.by_length = collections.defaultdict(collections.Counter)
        self.length = 0
        self.cells = collections.defaultdict(Tally)
        self.changes = collections.Counter()
        self.search_steps = collections.Counter()
        self.worst = None                  # (steps, key) over states with an assignment
        self.exhausting = None             # (steps, key) over states with none
        self.quickest_proof = None
        self.literal = collections.Counter()
        self.examples = examples
        for key, weight in weights.items():
            self.add(key, weight, *results[key])

    def add(self, key, weight, needed, kind, steps, literal, old_needed, old_kind):
        self.total += weight
        (key0, key1, fog) = key
        self.cells[(key0[0], SKIPPED if key1 is SKIPPED else key1[0], fog)].add(weight, needed, kind)
        if kind == "length":
            self.length += weight
        else:
            self.by_length[needed][kind] += weight
        if kind in ("greedy", "search") and (self.worst is None or steps > self.worst[0]):
            self.worst = (steps, key)
        if kind == "search":
            self.search_steps[steps] += weight
        if kind == "none":
            if self.exhausting is None or steps > self.exhausting[0]:
                self.exhausting = (steps, key)
            if self.quickest_proof is None or steps < self.quickest_proof[0]:
                self.quickest_proof = (steps, key)
        if kind in ("search", "none"):
            self.literal[(kind, literal)] += weight
        if needed != old_needed:
            new_kind = "fits" if kind in ("greedy", "search") else kind
            self.changes[(needed - old_needed, old_kind, new_kind)] += weight

    def state(self, key):
        return self.examples[key]

    def count(self, kind):
        return sum(row[kind] for row in self.by_length.values())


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
    needed = len(reads)
    if needed > model.PROGRAM_SIZE:
        return needed, "length", 0
    slots, steps = counted_search(reads, exports)
    if slots is None or steps > model.SEARCH_STEPS:
        return needed, "slot", min(steps, model.SEARCH_STEPS)
    return needed, None, steps


def check_against_model(rng, count, states):
    failures = []
    states = [random_state(rng) for _ in range(count)] + list(states)
    for state in states:
        program = model.expand(*state)
        if (program.needed, program.reason, program.steps) != predicted(*state):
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


def pick(summary, results, weights, kind, longest):
    """First shape of a kind with the largest (or smallest) instruction count."""
    best = None
    for key in weights:
        needed = results[key][0]
        if results[key][1] == kind and (best is None or (needed > best[0] if longest else needed < best[0])):
            best = (needed, key)
    return best


def write_report(path, summary, results, weights):
    fits = {length: row["greedy"] + row["search"] for length, row in summary.by_length.items()}
    longest = max(length for length, count in fits.items() if count)
    standard = model.expand(0x00420042, 0x00820082, 0x04103210)
    reset = model.expand(model.RESET_STAGE0, model.RESET_STAGE1, model.RESET_CONTROL)
    greedy, search, none = summary.count("greedy"), summary.count("search"), summary.count("none")
    worst_steps, worst_key = summary.worst
    search_range = f"{min(summary.search_steps)} to {max(summary.search_steps)}" if summary.search_steps else "no"
    fit_example = pick(summary, results, weights, "greedy", True)
    length_example = pick(summary, results, weights, "length", False)
    search_example = pick(summary, results, weights, "search", False)

    lines = [
        ".. Generated by python3 model/counts.py, do not edit.",
        "",
        "Instruction counts",
        "==================",
        "",
        "The reference model expands every state below and counts the instructions",
        "of its program, moves included. A state overflows when it needs more than",
        "16 instructions (length) or when no assignment of slots exists within",
        "``SEARCH_STEPS`` steps of the slot search (slot).",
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
        f"     - {summary.total:,}",
        "   * - overflow, more than 16 instructions",
        f"     - {summary.length:,}",
        "   * - placed by the greedy first descent",
        f"     - {greedy:,}",
        "   * - placed only by the search",
        f"     - {search:,}",
        "   * - no assignment of slots (search exhausted)",
        f"     - {none:,}",
        f"   * - fit, longest program ({longest} instructions)",
        f"     - {fits[longest]:,}",
        "",
        f"The standard workload needs {standard.length} instructions and the reset state "
        f"{reset.length}; greedy places both.",
        "",
        "Slot search",
        "-----------",
        "",
        "For every program shape the enumeration runs the search of the model with each",
        "failed subtree counted once per distinct prefix, and checks that it returns",
        "greedy's slots in exactly one step an instruction wherever greedy succeeds.",
        "Where greedy fails, the model's step-by-step search is run as well and must",
        "give the same slots and step count.",
        "",
        f"The search places {search:,} states that greedy cannot, in {search_range} steps.",
        f"The worst case over every state with an assignment is {worst_steps} steps, for",
        f"{describe_state(summary.state(worst_key))}.",
        "",
    ]
    if summary.exhausting is None:
        lines += [
            "Every enumerated state of 16 instructions or fewer has an assignment of slots.",
            "No search on a legal state therefore goes back from the first instruction, and",
            "because ``SEARCH_STEPS`` lies above the worst case, no legal state overflows for",
            "want of a slot.",
            "",
        ]
    else:
        lines += [
            f"{none:,} states have no assignment. Their searches are exhausted in",
            f"{summary.quickest_proof[0]:,} to {summary.exhausting[0]:,} steps; the longest is",
            f"{describe_state(summary.state(summary.exhausting[1]))}.",
            "",
        ]
    lines += [
        f"The model sets ``SEARCH_STEPS`` to {model.SEARCH_STEPS}, the worst case of {worst_steps} steps "
        f"with a margin of {model.SEARCH_STEPS - worst_steps}.",
        "",
        ".. list-table:: States that fit, by instruction count",
        "   :header-rows: 1",
        "",
        "   * - instructions",
        "     - greedy",
        "     - search only",
        "     - no assignment",
    ]
    for length in sorted(summary.by_length):
        row = summary.by_length[length]
        lines += [f"   * - {length}", f"     - {row['greedy']:,}", f"     - {row['search']:,}",
                  f"     - {row['none']:,}"]
    lines += [
        "",
        ".. list-table:: States placed only by the search, by step count",
        "   :header-rows: 1",
        "",
        "   * - steps",
        "     - states",
    ]
    for steps in sorted(summary.search_steps):
        lines += [f"   * - {steps}", f"     - {summary.search_steps[steps]:,}"]

    changed = sum(summary.changes.values())
    lines += [
        "",
        "Change against releases 1.0 to 1.2",
        "----------------------------------",
        "",
        "A REPLACE or MODULATE last stage that reads an FP16 input or CONSTANT now",
        "saturates its result, so with fog it no longer takes the fog color as its",
        "addend, and the three ``t_c`` subtractions are appended. No other state",
        f"changes its instruction count. {changed:,} states grow as below.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - instructions",
        "     - releases 1.0 to 1.2",
        "     - release 2.0",
        "     - states",
    ]
    names = {"fits": "fits", "length": "length overflow", "slot": "slot overflow", "none": "no assignment"}
    for (growth, old_kind, new_kind), count in sorted(summary.changes.items()):
        lines += [f"   * - {growth:+d}", f"     - {names[old_kind]}", f"     - {names[new_kind]}",
                  f"     - {count:,}"]

    lines += [
        "",
        "Examples:",
        "",
        f"- Longest that fits ({fit_example[0]} instructions): {describe_state(summary.state(fit_example[1]))}.",
        f"- Length overflow ({length_example[0]} instructions): "
        f"{describe_state(summary.state(length_example[1]))}.",
    ]
    if search_example:
        needed, key = search_example
        lines.append(f"- Placed only by the search ({needed} instructions, {results[key][2]} steps): "
                     f"{describe_state(summary.state(key))}.")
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
                tally = summary.cells[(op0, op1, fog)]
                row.append(f"{count_range(tally)} ({share(tally.overflow, tally.states)})")
            rows.append(row)
        lines += simple_table(rows)
    path.write_text("\n".join(lines) + "\n")
    picked = (fit_example, length_example, search_example, summary.worst, summary.exhausting, summary.quickest_proof)
    return [summary.state(key) for _, key in filter(None, picked)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count the instructions of every state and write doc/counts.rst.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "doc" / "counts.rst"))
    parser.add_argument("--check", type=int, default=2000, help="random states expanded by the model as a check")
    parser.add_argument("--processes", type=int, default=PROCESSES, help="worker processes for the slot search")
    arguments = parser.parse_args(argv)

    start = time.time()
    weights, examples = enumerate_shapes()
    results = classify(weights, arguments.processes)
    summary = Summary(weights, results, examples)
    if summary.worst[0] > model.SEARCH_STEPS:
        print(f"worst search of {summary.worst[0]} steps exceeds SEARCH_STEPS = {model.SEARCH_STEPS}", file=sys.stderr)
        return 1

    shown = write_report(pathlib.Path(arguments.out), summary, results, weights)
    checked, failures = check_against_model(random.Random(7), arguments.check, shown)
    if failures:
        for state in failures[:10]:
            print("mismatch with the model: " + " ".join(f"{word:08x}" for word in state), file=sys.stderr)
        print(f"{len(failures)} of {checked} states disagree with the model", file=sys.stderr)
        pathlib.Path(arguments.out).unlink()
        return 1

    unchecked = sum(count for (kind, literal), count in summary.literal.items() if not literal)
    print(f"{summary.total} states, {summary.length} over 16 instructions, {summary.count('greedy')} placed by "
          f"greedy, {summary.count('search')} by the search only, {summary.count('none')} with no assignment")
    print(f"worst search {summary.worst[0]} steps, SEARCH_STEPS {model.SEARCH_STEPS}, "
          f"exhausting searches {'none' if summary.exhausting is None else summary.exhausting[0]}")
    print(f"step-by-step search not run to its end on {unchecked} states")
    print(f"{len(weights)} program shapes, {checked} states checked against the model, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
