# ============================================================================
# test_block.py : block model, sums and register settings
# ============================================================================

import random

import pytest

import pie_model
from pie_model import (Atom, run_block, split_passes, pair_test, pair_force, apply_register_writes,
                       memory_address, tile_and_slot, block_atom, tile_pair_counts, wrap32, add3,
                       reported_near_count, ZERO3, MEMORY_ATOMS, BLOCK_ATOMS, REG_NEAR_SHIFT,
                       REG_NARROW_SHIFT)
from pie_kernel import reference_settings, BOX_LO, BOX_HI


def random_home(rng, index):
    return Atom(*(rng.randrange(lo, hi) for lo, hi in zip(BOX_LO, BOX_HI)),
                rng.randint(-2048, 2047), rng.randint(1, 63), index)


def random_stream(rng, stored, length, padding=3):
    records = [rng.choice(stored) for _ in range(length - padding)]
    for _ in range(padding):
        source = rng.choice(records)
        records.insert(rng.randrange(len(records) + 1),
                       Atom(source.x, source.y, source.z, 5, 0, rng.randrange(1 << 18)))
    records[-1] = records[-1].with_last(True)
    return records


@pytest.fixture(scope="module")
def memory():
    rng = random.Random(21)
    indices = rng.sample(range(1, 1 << 17), MEMORY_ATOMS)
    return [random_home(rng, index) for index in indices]


# ============================================================================
# Block organisation
# ============================================================================
def test_memory_and_tile_mapping():
    assert memory_address(0) == (0, 0)
    assert memory_address(5) == (1, 1)
    assert memory_address(1023) == (3, 255)
    assert tile_and_slot(0) == (0, 0)
    assert tile_and_slot(9) == (1, 1)
    assert tile_and_slot(31) == (7, 3)
    assert block_atom(2, 7, 3) == 64 + 31


def test_pairs_name_their_tile_and_slot(memory):
    rng = random.Random(1)
    settings = reference_settings(first_block=31, pass_count=2)
    passes = [random_stream(rng, memory, 60), random_stream(rng, memory, 40)]
    result = run_block(settings, memory, passes)
    blocks = [31, 0]
    assert result.kept > 0
    for pair in result.pairs:
        block = blocks[pair.pass_number]
        assert pair.stored == block_atom(block, pair.tile, pair.slot)
    touched = {pair.stored // BLOCK_ATOMS for pair in result.pairs}
    assert touched <= {31, 0}
    for number, word in enumerate(result.sums):
        if number // BLOCK_ATOMS not in (31, 0):
            assert word == ZERO3


def test_padding_gives_zero_force_with_its_index(memory):
    rng = random.Random(2)
    settings = reference_settings(first_block=4, pass_count=1)
    stream = random_stream(rng, memory, 50, padding=6)
    result = run_block(settings, memory, [stream])
    assert len(result.forces) == len(stream)
    for record, force in zip(stream, result.forces):
        assert force[3] == record.index
        if record.padding:
            assert force[:3] == ZERO3


# ============================================================================
# Sums
# ============================================================================
def test_results_are_sums_of_pair_forces(memory):
    rng = random.Random(3)
    settings = reference_settings(first_block=7, pass_count=1)
    stream = random_stream(rng, memory, 120)
    result = run_block(settings, memory, [stream])
    targets = memory[7 * BLOCK_ATOMS:8 * BLOCK_ATOMS]
    expected_sums = {}
    for record, force in zip(stream, result.forces):
        total = ZERO3
        for j, t in enumerate(targets):
            kind = pair_test(record, t, settings.cutoff_sq, settings.near_sq, settings.box_lo, settings.box_hi)
            if kind:
                pair = pair_force(record, t, kind, settings)
                total = add3(total, pair)
                negative = tuple(-value for value in pair)
                expected_sums[7 * BLOCK_ATOMS + j] = add3(expected_sums.get(7 * BLOCK_ATOMS + j, ZERO3), negative)
        assert force[:3] == total
    for number, value in expected_sums.items():
        assert result.sums[number] == value


def test_sums_do_not_depend_on_order(memory):
    rng = random.Random(4)
    settings = reference_settings(first_block=9, pass_count=2)
    passes = [random_stream(rng, memory, 200), random_stream(rng, memory, 150)]
    reference = run_block(settings, memory, passes)

    shuffled = []
    for stream in passes:
        records = [record.with_last(False) for record in stream]
        rng.shuffle(records)
        records[-1] = records[-1].with_last(True)
        shuffled.append(records)
    again = run_block(settings, memory, shuffled)
    assert again.sums == reference.sums

    def by_index(result, passes):
        records = [record for stream in passes for record in stream]
        table = {}
        for record, force in zip(records, result.forces):
            table.setdefault(record.index, []).append(force)
        return {key: sorted(value) for key, value in table.items()}

    assert by_index(again, shuffled) == by_index(reference, passes)

    # Adding the same pair forces in a random order gives the same words
    pairs = list(reference.pairs)
    rng.shuffle(pairs)
    sums = {}
    for pair in pairs:
        sums[pair.stored] = add3(sums.get(pair.stored, ZERO3), tuple(-value for value in pair.force))
    for number, value in sums.items():
        assert reference.sums[number] == value


def test_sums_wrap_and_accumulate(memory):
    settings = reference_settings(first_block=0, pass_count=1)
    start = [(0x7FFFFFFF, -0x80000000, 1)] * MEMORY_ATOMS
    stream = random_stream(random.Random(5), memory, 80)
    first = run_block(settings, memory, [stream])
    second = run_block(settings, memory, [stream], start)
    for a, b in zip(first.sums, second.sums):
        assert b == (wrap32(a[0] + 0x7FFFFFFF), wrap32(a[1] - 0x80000000), wrap32(a[2] + 1))


def test_tile_counts_add_up(memory):
    rng = random.Random(6)
    settings = reference_settings(first_block=3, pass_count=1)
    result = run_block(settings, memory, [random_stream(rng, memory, 300)])
    counts = tile_pair_counts(result)
    assert sum(far + near for far, near in counts) == result.kept
    assert sum(near for _, near in counts) == result.near


# ============================================================================
# Runs and registers
# ============================================================================
def test_split_passes_and_last_flags(memory):
    rng = random.Random(7)
    a = random_stream(rng, memory, 10)
    b = random_stream(rng, memory, 5)
    assert split_passes(a + b) == [a, b]
    with pytest.raises(ValueError):
        split_passes(a + [record.with_last(False) for record in b])

    settings = reference_settings(first_block=0, pass_count=2)
    with pytest.raises(ValueError):
        run_block(settings, memory, [a])
    broken = [record.with_last(True) for record in a]
    with pytest.raises(ValueError):
        run_block(settings.with_run(0, 1), memory, [broken])


def test_zero_pass_run_changes_nothing(memory):
    settings = reference_settings(first_block=0, pass_count=0)
    start = [(1, 2, 3)] * MEMORY_ATOMS
    result = run_block(settings, memory, [], start)
    assert result.sums == start and result.forces == []


def test_register_writes_round_trip():
    settings = reference_settings(first_block=17, pass_count=200)
    decoded = apply_register_writes(settings.register_writes())
    assert decoded == settings

    rng = random.Random(8)
    near = tuple((rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-32768, 32767),
                  rng.randint(-32768, 32767)) for _ in range(16))
    narrow = tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8))
    other = type(settings)(0x3FFFF, 0, 31, 0, (0, 1, 2), (0xFFFFFF, 0xFFFFFE, 0xFFFFFD), near, narrow, 31, 255)
    assert apply_register_writes(other.register_writes(), settings) == other

    # Bits above 4:0 of a scale write are ignored
    writes = [(REG_NEAR_SHIFT, 0xFFFFFFE3), (REG_NARROW_SHIFT, 0x20)]
    decoded = apply_register_writes(writes, settings)
    assert (decoded.near_shift, decoded.narrow_shift) == (3, 0)
    assert decoded.near_table == settings.near_table and decoded.cutoff_sq == settings.cutoff_sq


def test_settings_outside_fields_are_refused():
    settings = reference_settings()
    bad = settings.with_run(32, 1)
    with pytest.raises(ValueError):
        bad.register_writes()
    wide = type(settings)(settings.cutoff_sq, settings.near_sq, settings.near_shift, settings.narrow_shift,
                          settings.box_lo, settings.box_hi, ((1 << 23, 0, 0),) * 16, settings.narrow_table)
    with pytest.raises(ValueError):
        wide.register_writes()
    for near_shift, narrow_shift in ((32, 6), (16, -1)):
        scale = type(settings)(settings.cutoff_sq, settings.near_sq, near_shift, narrow_shift,
                               settings.box_lo, settings.box_hi, settings.near_table, settings.narrow_table)
        with pytest.raises(ValueError):
            scale.register_writes()


# ============================================================================
# Near-pair count
# ============================================================================
def test_near_count_adds_every_pass(memory):
    rng = random.Random(9)
    settings = reference_settings(first_block=12, pass_count=3)
    passes = [random_stream(rng, memory, length) for length in (150, 10, 90)]
    result = run_block(settings, memory, passes)
    assert len(result.near_by_pass) == 3 and result.near > 0
    for number, near in enumerate(result.near_by_pass):
        assert near == sum(1 for pair in result.pairs if pair.pass_number == number and pair.kind == "near")
    assert result.near_count == result.near


# A pass ends only at its last record, so a run's count has no bound
WRAP_PASS_NEAR = 16_843_010


def test_near_count_wraps_at_32_bits():
    assert 255 * WRAP_PASS_NEAR == (1 << 32) + 254
    assert reported_near_count([WRAP_PASS_NEAR] * 255) == 254
    assert reported_near_count([WRAP_PASS_NEAR] * 254) == 254 * WRAP_PASS_NEAR
    assert reported_near_count([1 << 32, 7, (1 << 33) + 1]) == 8

    # 255 passes of 33,000 records at 2 near pairs an atom pass 2^24
    assert reported_near_count([66_000] * 255) == 16_830_000 > 1 << 24


def test_narrow_near_count_is_caught(monkeypatch):
    monkeypatch.setattr(pie_model, "NEAR_COUNT_MASK", (1 << 24) - 1)
    assert reported_near_count([66_000] * 255) != 16_830_000
    monkeypatch.setattr(pie_model, "NEAR_COUNT_MASK", (1 << 33) - 1)
    assert reported_near_count([WRAP_PASS_NEAR] * 255) != 254


def test_zero_pass_start_keeps_near_count(memory):
    settings = reference_settings(first_block=0, pass_count=0)
    result = run_block(settings, memory, [])
    assert result.near_by_pass == []
    assert reported_near_count(result.near_by_pass, before=1234) == 1234
    assert reported_near_count([0], before=1234) == 0
