# ============================================================================
# test_cases.py : committed bench cases against the generator and model
# ============================================================================

import os
import shutil

import pytest

import make_cases
from pie_model import (read_hex, unpack_atom, unpack_result, unpack_sum, split_register_word,
                       apply_register_writes, run_block, split_passes, pairs_by_position,
                       tile_pair_counts, near_distance_sq, narrow_distance_sq,
                       BLOCK_ATOMS, POSITION_LIMIT, MEMORY_ATOMS, TILES, COORD_MASK)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
DIGITS = {"regs": 11, "stored": 32, "stream": 32, "forces": 29, "sums": 32, "counts": 8}


def case_files(root):
    found = {}
    for name in sorted(make_cases.CASES):
        folder = os.path.join(root, name)
        if os.path.isdir(folder):
            for file_name in sorted(os.listdir(folder)):
                found[f"{name}/{file_name}"] = os.path.join(folder, file_name)
    return found


def differences(expected_root, actual_root):
    expected = case_files(expected_root)
    actual = case_files(actual_root)
    problems = [f"missing {key}" for key in expected if key not in actual]
    problems += [f"extra {key}" for key in actual if key not in expected]
    for key in expected:
        if key in actual:
            with open(expected[key], "rb") as a, open(actual[key], "rb") as b:
                if a.read() != b.read():
                    problems.append(f"differs {key}")
    return problems


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    figures = make_cases.generate(str(root))
    return str(root), figures


# ============================================================================
# Reproduction
# ============================================================================
def test_every_case_is_committed():
    for name in make_cases.CASES:
        assert os.path.exists(os.path.join(ROOT, name, "stored.hex")), name


def test_generator_reproduces_committed_files(regenerated):
    root, _ = regenerated
    assert differences(ROOT, root) == []


def test_comparison_sees_a_changed_file(regenerated, tmp_path):
    root, _ = regenerated
    copy = tmp_path / "copy"
    shutil.copytree(root, copy)
    path = copy / "edges" / "forces.hex"
    text = path.read_text()
    flipped = ("1" if text[0] != "1" else "2") + text[1:]
    path.write_text(flipped)
    (copy / "sweeps" / "counts2.hex").unlink()
    assert differences(root, str(copy)) == ["missing sweeps/counts2.hex", "differs edges/forces.hex"]


def test_tree_is_small():
    total = sum(os.path.getsize(path) for path in case_files(ROOT).values())
    assert total < 5 * 1024 * 1024


# ============================================================================
# Committed files against the model
# ============================================================================
def load(name, file_name):
    return read_hex(os.path.join(ROOT, name, file_name))


def decode_case(name):
    """Settings, memory and passes of each run, read back from the files."""
    stored = [unpack_atom(word) for word in load(name, "stored.hex")]
    runs = []
    settings = None
    for suffix in ("", "2"):
        if not os.path.exists(os.path.join(ROOT, name, f"regs{suffix}.hex")):
            break
        writes = [split_register_word(word) for word in load(name, f"regs{suffix}.hex")]
        settings = apply_register_writes(writes, settings)
        records = [unpack_atom(word) for word in load(name, f"stream{suffix}.hex")]
        runs.append((suffix, writes, settings, split_passes(records)))
    return stored, runs


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_files_follow_the_formats(name):
    for path in case_files(ROOT):
        if not path.startswith(name + "/"):
            continue
        file_name = path.split("/")[1]
        digits = DIGITS[file_name.split(".")[0].rstrip("2")]
        with open(os.path.join(ROOT, path), newline="") as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        for line in lines[:-1]:
            assert len(line) == digits and all(c in "0123456789abcdef" for c in line), (path, line)
    assert len(load(name, "stored.hex")) == MEMORY_ATOMS
    for word in load(name, "stored.hex"):
        assert word >> 108 == 0


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_expected_files_match_model(name):
    stored, runs = decode_case(name)
    sums = None
    for suffix, writes, settings, passes in runs:
        result = run_block(settings, stored, passes, sums)
        sums = result.sums
        records = sum(len(stream) for stream in passes)
        forces = [unpack_result(word) for word in load(name, f"forces{suffix}.hex")]
        assert forces == result.forces
        assert [unpack_sum(word) for word in load(name, f"sums{suffix}.hex")] == result.sums
        assert load(name, f"counts{suffix}.hex") == [len(writes), records, len(passes), result.kept, result.near]


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_counts_give_near_count(name):
    stored, runs = decode_case(name)
    sums = None
    for suffix, _, settings, passes in runs:
        result = run_block(settings, stored, passes, sums)
        sums = result.sums
        assert load(name, f"counts{suffix}.hex")[4] == result.near_count


def run_of(name, suffix=""):
    stored, runs = decode_case(name)
    sums = None
    for run_suffix, _, settings, passes in runs:
        result = run_block(settings, stored, passes, sums)
        sums = result.sums
        if run_suffix == suffix:
            return stored, settings, passes, result
    raise KeyError(suffix)


# ============================================================================
# Case properties
# ============================================================================
def test_workload_pair_rates():
    stored, settings, passes, result = run_of("workload")
    assert [settings.first_block, settings.pass_count] == [0, 2]
    for number, stream in enumerate(passes):
        assert len(stream) == 1024
        atoms = [record for record in stream if not record.padding]
        assert 0 < len(stream) - len(atoms) <= 8
        pairs = [pair for pair in result.pairs if pair.pass_number == number]
        kept = len(pairs) / len(atoms)
        near = sum(pair.kind == "near" for pair in pairs) / len(atoms)
        assert abs(kept - 8) <= 0.08 and abs(near - 2) <= 0.04
        assert abs(len(pairs) / len(stream) - 8) <= 0.08
        outside = [record for record in atoms
                   if not all(lo <= p < hi for p, lo, hi in zip(record.position, settings.box_lo, settings.box_hi))]
        assert 200 <= len(outside) <= 600
        for far, near_count in tile_pair_counts(result, number):
            assert abs(far / len(atoms) - 0.75) <= 0.75 * 0.09


def test_cluster_runs():
    _, settings, passes, result = run_of("cluster")
    best = {}
    for tile in range(TILES):
        for kind in ("far", "near"):
            run = 0
            for pairs in pairs_by_position(result):
                mine = [pair for pair in pairs if pair.tile == tile and pair.kind == kind]
                run = run + 1 if len(mine) == 4 else 0
                best[tile, kind] = max(best.get((tile, kind), 0), run)
    full = [key for key, value in best.items() if value >= 64]
    assert sorted(kind for _, kind in full) == ["far", "near"]
    assert len({tile for tile, _ in full}) == 1

    # Far run first, then the near run
    per_position = pairs_by_position(result)
    tile = full[0][0]
    kinds = [[pair.kind for pair in pairs if pair.tile == tile] for pairs in per_position]
    far_run = next(number for number, value in enumerate(kinds) if value != ["far"] * 4)
    near_run = next(number for number, value in enumerate(kinds[far_run:]) if value != ["near"] * 4)
    assert far_run >= 64 and near_run >= 64
    others = sum(1 for pairs in per_position[:far_run + near_run] for pair in pairs if pair.tile != tile)
    assert others < far_run + near_run


def test_sorted_memory_and_rate():
    stored, settings, passes, result = run_of("sorted")

    def distance(a, b):
        return sum((p - q) ** 2 for p, q in zip(a.position, b.position)) ** 0.5

    adjacent = sum(distance(a, b) for a, b in zip(stored, stored[1:])) / (len(stored) - 1)
    spread = sum(distance(stored[i], stored[(i * 389 + 17) % MEMORY_ATOMS]) for i in range(MEMORY_ATOMS)) / MEMORY_ATOMS
    assert adjacent < spread / 3
    atoms = [record for record in passes[0] if not record.padding]
    assert len(passes) == 1 and len(passes[0]) == 1024
    assert abs(result.kept / len(atoms) - 8) <= 0.4
    assert all(a.index < b.index for a, b in zip(stored, stored[1:]))


def test_back_to_back_lengths():
    _, settings, passes, result = run_of("back_to_back")
    assert [len(stream) for stream in passes] == [1024, 10, 30, 200]
    assert settings.first_block + settings.pass_count > 32
    blocks = {(settings.first_block + number) % 32 for number in range(settings.pass_count)}
    touched = {number // BLOCK_ATOMS for number, word in enumerate(result.sums) if word != (0, 0, 0)}
    assert touched == blocks
    for number in range(4):
        assert any(pair.pass_number == number for pair in result.pairs)


def test_sweeps_are_cumulative():
    first = [unpack_sum(word) for word in load("sweeps", "sums.hex")]
    second = [unpack_sum(word) for word in load("sweeps", "sums2.hex")]
    assert load("sweeps", "stream.hex") == load("sweeps", "stream2.hex")
    assert load("sweeps", "counts2.hex")[0] == 1
    nonzero = 0
    for a, b in zip(first, second):
        assert b == tuple(((2 * value + (1 << 31)) % (1 << 32)) - (1 << 31) for value in a)
        nonzero += a != (0, 0, 0)
    assert nonzero > 8 * BLOCK_ATOMS // 2
    _, settings, passes, _ = run_of("sweeps", "2")
    assert (settings.first_block, settings.pass_count) == (0, 8)
    assert [len(stream) for stream in passes] == [40] * 8


def test_edges_figures():
    stored, settings, passes, result = run_of("edges")
    figures = make_cases.edges_figures(settings, stored, passes)
    for key in ("across_faces", "ties_kept", "ties_dropped", "outside_stored_kept", "range_kept",
                "range_dropped", "cutoff_below_kept", "cutoff_above_dropped", "near_below_near",
                "near_above_far"):
        assert figures[key] >= 4, key
    assert passes[1][-1].padding and passes[1][-1].last
    used = stored[:2 * BLOCK_ATOMS]
    assert any(atom.padding for atom in used)
    for records in (used, [record for stream in passes for record in stream]):
        values = {value for atom in records for value in atom.position}
        assert 0 in values and COORD_MASK in values
        for axis in range(3):
            on_axis = {atom.position[axis] for atom in records}
            assert {settings.box_lo[axis], settings.box_hi[axis] - 1, settings.box_hi[axis]} <= on_axis


def kernel_positions(stored, passes, result, settings):
    """Unclipped scaled distance of every kept pair, by kind."""
    records = [record for stream in passes for record in stream]
    positions = {"near": [], "far": []}
    for pair in result.pairs:
        d = [a - b for a, b in zip(records[pair.position].position, stored[pair.stored].position)]
        if pair.kind == "near":
            positions["near"].append(near_distance_sq(*d) >> settings.near_shift)
        else:
            positions["far"].append(narrow_distance_sq(*d) >> settings.narrow_shift)
    return positions


def test_workload_segments():
    stored, settings, passes, result = run_of("workload")
    positions = kernel_positions(stored, passes, result, settings)
    near = {u >> 12 for u in positions["near"]}
    far = {u >> 13 for u in positions["far"]}
    assert max(positions["near"] + positions["far"]) <= POSITION_LIMIT
    assert set(range(10)) <= near <= set(range(11))
    assert far == {1, 2, 3, 4}


def test_tables_change_everything_and_cover_segments():
    stored, first, passes, result = run_of("tables")
    _, second, passes2, result2 = run_of("tables", "2")
    assert all(a != b for a, b in zip(first.near_table, second.near_table))
    assert all(a != b for a, b in zip(first.narrow_table, second.narrow_table))
    assert first.near_sq != second.near_sq and first.box_lo != second.box_lo and first.box_hi != second.box_hi
    assert first.near_shift != second.near_shift and first.narrow_shift != second.narrow_shift

    near = set()
    narrow = set()
    clipped = []
    for run_result, run_passes, settings in ((result, passes, first), (result2, passes2, second)):
        positions = kernel_positions(stored, run_passes, run_result, settings)
        near |= {min(u, POSITION_LIMIT) >> 12 for u in positions["near"]}
        narrow |= {min(u, POSITION_LIMIT) >> 13 for u in positions["far"]}
        clipped.append([sum(u > POSITION_LIMIT for u in positions[kind]) for kind in ("near", "far")])
        assert positions["near"] and positions["far"]
    assert near == set(range(16)) and narrow == set(range(8))
    assert clipped[0][0] > 0 and clipped[0][1] > 0 and clipped[1][0] > 0

    wrapped = 0
    for run_result in (result, result2):
        totals = {}
        for pair in run_result.pairs:
            exact = totals.setdefault(pair.position, [0, 0, 0])
            for axis in range(3):
                exact[axis] += pair.force[axis]
        wrapped += sum(1 for exact in totals.values() for value in exact if not -(1 << 31) <= value < (1 << 31))
    assert wrapped > 0
