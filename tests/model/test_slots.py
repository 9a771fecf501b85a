import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import counts  # noqa: E402
import helike_model as model  # noqa: E402

STANDARD = (0x00420042, 0x00820082, 0x04103210)
GREEDY_BLOCKED = (0x00140011, 0x00210285, 0x07003210)
WORST_SEARCH = (0x01050001, 0x00450285, 0x07003404)

# Five register results, each pair read together by one of four exports: they need five banks.
FIVE_BANKS = ([[], [], [], [], [], [0, 1, 2], [0, 3, 4], [1, 3, 4], [2, 3, 4]], [False] * 5 + [True] * 4)


def shape(state):
    program = model.assemble(*state)
    return model.read_lists(program), [instruction.export is not None for instruction in program]


def check_assignment(program):
    """Slots and registers from the hardware's point of view, apart from how the model chose them."""
    written = set()
    for instruction in program.instructions:
        banks = [operand.index & 3 for operand in instruction.operands() if operand.kind == model.REG]
        sources = {operand.index for operand in instruction.operands() if operand.kind == model.REG}
        assert len({index & 3 for index in sources}) == len(sources), model.instruction_text(instruction)
        assert instruction.slot not in banks, model.instruction_text(instruction)
        if instruction.export is None:
            assert instruction.dst_reg & 3 == instruction.slot
            assert instruction.dst_reg not in written
            written.add(instruction.dst_reg)


# PROGRAMS

def test_greedy_program_takes_one_step_an_instruction():
    program = model.expand(*STANDARD)
    assert program.greedy and program.steps == program.length == 12
    check_assignment(program)


def test_search_places_what_greedy_cannot():
    # Greedy finds no slot for instruction 4 (s_a of ADDSIGNED), which must avoid banks 0 to 2 and
    # the bank of x_a. The search moves x_a to slot 0 and places s_a in 3.
    reads, exports = shape(GREEDY_BLOCKED)
    assert model.choose_slots(reads, exports)[1] == 4
    program = model.expand(*GREEDY_BLOCKED)
    assert not program.overflow and not program.greedy
    assert program.length == 12 and program.steps == 14
    assert [instruction.slot for instruction in program.instructions] == [0, 1, 2, 0, 3, 1, 2, 0, 2, 0, 1, 2]
    check_assignment(program)


def test_worst_case_search_fits_the_limit():
    program = model.expand(*WORST_SEARCH)
    assert not program.overflow and not program.greedy
    assert program.steps == 24 <= model.SEARCH_STEPS
    check_assignment(program)


def test_step_limit_kills(monkeypatch):
    monkeypatch.setattr(model, "SEARCH_STEPS", 13)
    program = model.expand(*GREEDY_BLOCKED)
    assert program.overflow and program.reason == "slot" and program.steps == 13
    registers = list(GREEDY_BLOCKED) + [0] * 13
    assert model.run_group(registers, [0] * 256, [0xFFFFFFFF] * 8, 0xFF) == [(0, 0xFF, 1)]
    monkeypatch.setattr(model, "SEARCH_STEPS", 14)
    assert not model.expand(*GREEDY_BLOCKED).overflow


def test_assignment_check_rejects_a_bank_clash():
    # x_a moved to bank 3, where s_a sits: s_a then reads its own bank and r3 is written twice.
    program = model.expand(*GREEDY_BLOCKED)
    program.instructions[3].slot, program.instructions[3].dst_reg = 3, 3
    for instruction in program.instructions:
        instruction.a, instruction.b, instruction.c = [
            model.replace(operand, index=operand.source.dst_reg) if operand.kind == model.REG else operand
            for operand in instruction.operands()]
    with pytest.raises(AssertionError):
        check_assignment(program)


def test_random_programs_are_valid():
    rng = random.Random(5)
    placed = searched = 0
    for _ in range(3000):
        program = model.expand(*counts.random_state(rng))
        if program.overflow:
            assert program.reason == "length"
            continue
        check_assignment(program)
        placed += 1
        searched += not program.greedy
    assert placed > 1000 and searched > 0


# SEARCH ENDS

def test_search_exhausts_without_an_assignment():
    reads, exports = FIVE_BANKS
    slots, steps, exhausted = model.search_slots(reads, exports)
    assert slots is None and exhausted
    assert counts.counted_search(reads, exports) == (None, steps)
    assert model.search_slots(reads, exports, steps - 1) == (None, steps - 1, False)
    assert model.search_slots(reads, exports, steps) == (None, steps, True)


def random_shape(rng):
    count = rng.randint(5, 10)
    reads = []
    exports = []
    for index in range(count):
        earlier = [source for source in range(index) if not exports[source]]
        reads.append(sorted(rng.sample(earlier, min(len(earlier), rng.randint(0, 3)))))
        exports.append(rng.random() < 0.3 and index > 2)
    return reads, exports


def test_counted_search_matches_step_by_step():
    rng = random.Random(9)
    outcomes = {"placed": 0, "exhausted": 0}
    for _ in range(3000):
        reads, exports = random_shape(rng)
        slots, steps, exhausted = model.search_slots(reads, exports, 200_000)
        if slots is None and not exhausted:
            continue
        assert counts.counted_search(reads, exports) == (slots, steps)
        outcomes["exhausted" if exhausted else "placed"] += 1
    assert outcomes["placed"] > 1000 and outcomes["exhausted"] > 10


# THE ENUMERATION'S CHECKS FAIL ON A WRONG SEARCH

def test_enumeration_rejects_a_greedy_that_differs(monkeypatch):
    reads, exports = shape(STANDARD)
    assert counts.slot_outcome(reads, exports) == ("greedy", 12, False)

    def last_candidate(reads, exports):
        readers = model.readers_of(reads)
        slots = []
        for index in range(len(reads)):
            slots.append(model.candidates(index, slots, reads, readers, exports)[-1])
        return slots, None

    monkeypatch.setattr(model, "choose_slots", last_candidate)
    with pytest.raises(AssertionError, match="search and greedy differ"):
        counts.slot_outcome(reads, exports)


def test_enumeration_rejects_a_step_count_that_differs(monkeypatch):
    reads, exports = shape(GREEDY_BLOCKED)
    assert counts.slot_outcome(reads, exports) == ("search", 14, True)
    search = model.search_slots

    def one_step_more(reads, exports, limit=None):
        slots, steps, exhausted = search(reads, exports, limit)
        return slots, steps + 1, exhausted

    monkeypatch.setattr(model, "search_slots", one_step_more)
    with pytest.raises(AssertionError, match="counted and step-by-step searches differ"):
        counts.slot_outcome(reads, exports)
