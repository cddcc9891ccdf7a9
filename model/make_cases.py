# ============================================================================
# make_cases.py : generator of the bench's input and expected files
# ============================================================================

import argparse
import dataclasses
import os
import random
import sys

from pie_model import (Atom, Settings, run_block, pair_test, pack_atom, write_hex,
                       register_word, run_write, tile_pair_counts, pairs_by_position,
                       near_distance_sq, narrow_distance_sq, coarse_distance_sq, manhattan_keeps,
                       scaled_position, hex_digits, BLOCK_ATOMS, MEMORY_ATOMS, TILES, COORD_MASK, DIFF_LIMIT,
                       POSITION_LIMIT, ATOM_BITS, RESULT_BITS, SUM_BITS, REG_CUTOFF_SQ, REG_NEAR_SQ,
                       REG_NEAR_SHIFT, REG_NARROW_SHIFT, REG_BOX_LO, REG_BOX_HI)
from pie_kernel import reference_settings

HOME_INDICES       = range(0x100, 0x20000)
IMPORTED_INDICES   = range(0x20000, 0x40000)
IMPORT_SHELL       = 98304
WORKLOAD_LENGTH    = 1024
WORKLOAD_PADDING   = 4
PAIRS_PER_ATOM     = 8
NEAR_PER_ATOM      = 2
FAR_TILE_TOLERANCE = 8
HOME_SHARE         = 64
IMPORTED_POOL      = 1500


# ============================================================================
# Atom sources
# ============================================================================
class Source:
    """Random atoms, each drawn with an index not drawn before."""

    def __init__(self, seed, settings):
        self.rng = random.Random(seed)
        self.settings = settings
        self.home_indices = self.rng.sample(HOME_INDICES, 4096)
        self.imported_indices = self.rng.sample(IMPORTED_INDICES, 8192)

    def charge(self):
        return self.rng.randint(-1000, 1000)

    def type(self):
        return self.rng.randint(1, 63)

    def home_index(self):
        return self.home_indices.pop()

    def imported_index(self):
        return self.imported_indices.pop()

    def home(self, lo=None, hi=None):
        lo = lo or self.settings.box_lo
        hi = hi or self.settings.box_hi
        position = [self.rng.randrange(lo[axis], hi[axis]) for axis in range(3)]
        return Atom(*position, self.charge(), self.type(), self.home_index())

    def imported(self, shell=IMPORT_SHELL):
        lo = self.settings.box_lo
        hi = self.settings.box_hi
        while True:
            position = [self.rng.randrange(max(lo[axis] - shell, 0), min(hi[axis] + shell, COORD_MASK + 1))
                        for axis in range(3)]
            if any(not lo[axis] <= position[axis] < hi[axis] for axis in range(3)):
                return Atom(*position, self.charge(), self.type(), self.imported_index())

    def padding_like(self, atom):
        return Atom(atom.x, atom.y, atom.z, self.charge(), 0, self.imported_index())


def with_index(atom, index):
    return Atom(atom.x, atom.y, atom.z, atom.charge, atom.type, index, atom.last)


def finish_pass(records):
    records = [record.with_last(False) for record in records]
    records[-1] = records[-1].with_last(True)
    return records


def block_atoms(stored, block):
    return stored[BLOCK_ATOMS * block:BLOCK_ATOMS * (block + 1)]


def score(s, targets, settings):
    kept = 0
    near = 0
    for t in targets:
        kind = pair_test(s, t, settings.cutoff_sq, settings.near_sq, settings.box_lo, settings.box_hi)
        if kind:
            kept += 1
            near += kind == "near"
    return kept, near


def tile_score(s, targets, settings):
    """Kept pairs, near pairs and far pairs of each tile."""
    figures = [0] * (2 + TILES)
    for j, t in enumerate(targets):
        kind = pair_test(s, t, settings.cutoff_sq, settings.near_sq, settings.box_lo, settings.box_hi)
        if kind:
            figures[0] += 1
            if kind == "near":
                figures[1] += 1
            else:
                figures[2 + j % TILES] += 1
    return figures


def inside(atom, settings):
    return all(lo <= p < hi for p, lo, hi in zip(atom.position, settings.box_lo, settings.box_hi))


def morton(atom):
    key = 0
    for bit in range(24):
        for axis, coordinate in enumerate(atom.position):
            key |= ((coordinate >> bit) & 1) << (3 * bit + axis)
    return key


# ============================================================================
# Exact selection
# ============================================================================
def select_exact(rng, scores, initial, targets, tolerances, limit=400000):
    """Swap pool members until every total is within its tolerance of its target."""
    chosen = list(initial)
    chosen_set = set(chosen)
    others = [number for number in range(len(scores)) if number not in chosen_set]
    totals = [sum(scores[number][k] for number in chosen) for k in range(len(targets))]

    def error(values):
        return sum(max(0, abs(value - target) - tolerance)
                   for value, target, tolerance in zip(values, targets, tolerances))

    current = error(totals)
    for _ in range(limit):
        if current == 0:
            return chosen
        a = rng.randrange(len(chosen))
        b = rng.randrange(len(others))
        old = scores[chosen[a]]
        new = scores[others[b]]
        trial = [total - o + n for total, o, n in zip(totals, old, new)]
        trial_error = error(trial)
        if trial_error < current:
            chosen[a], others[b] = others[b], chosen[a]
            totals, current = trial, trial_error
    raise RuntimeError(f"pair totals {totals} not within {tolerances} of {targets}")


def insert_padding(rng, records, paddings):
    records = list(records)
    for padding in paddings:
        records.insert(rng.randrange(len(records) + 1), padding)
    return records


# ============================================================================
# Case output
# ============================================================================
def write_stored(directory, stored):
    write_hex(os.path.join(directory, "stored.hex"), [pack_atom(atom) for atom in stored], hex_digits(ATOM_BITS))


def write_run(directory, suffix, settings, writes, stored, passes, sums=None):
    result = run_block(settings, stored, passes, sums)
    records = [record for stream in passes for record in stream]

    def path(name):
        return os.path.join(directory, f"{name}{suffix}.hex")

    counts = [len(writes), len(records), len(passes), result.kept, result.near]
    write_hex(path("regs"), [register_word(address, data) for address, data in writes], hex_digits(44))
    write_hex(path("stream"), [pack_atom(record) for record in records], hex_digits(ATOM_BITS))
    write_hex(path("forces"), result.packed_forces(), hex_digits(RESULT_BITS))
    write_hex(path("sums"), result.packed_sums(), hex_digits(SUM_BITS))
    write_hex(path("counts"), counts, hex_digits(32))
    return result


def pass_figures(result, passes, pass_number):
    stream = passes[pass_number]
    atoms = sum(1 for record in stream if not record.padding)
    pairs = [pair for pair in result.pairs if pair.pass_number == pass_number]
    kept = len(pairs)
    near = sum(1 for pair in pairs if pair.kind == "near")
    tiles = [far + near_count for far, near_count in tile_pair_counts(result, pass_number)]
    return {
        "records": len(stream),
        "atoms": atoms,
        "kept": kept,
        "near": near,
        "kept_per_atom": kept / atoms,
        "near_per_atom": near / atoms,
        "kept_per_record": kept / len(stream),
        "tile_per_atom": [count / atoms for count in tiles],
    }


# ============================================================================
# Workload
# ============================================================================
def workload_pool(source, stored, imported_count):
    return list(stored) + [source.imported() for _ in range(imported_count)]


def workload_stream(source, settings, stored, block, length, paddings, exact):
    targets = block_atoms(stored, block)
    atoms = length - paddings
    home_count = (atoms * HOME_SHARE) // 100
    if exact:
        pool = workload_pool(source, stored, IMPORTED_POOL)
        scores = [tile_score(atom, targets, settings) for atom in pool]
        initial = (source.rng.sample(range(MEMORY_ATOMS), home_count)
                   + source.rng.sample(range(MEMORY_ATOMS, len(pool)), atoms - home_count))
        far_per_tile = (PAIRS_PER_ATOM - NEAR_PER_ATOM) * atoms // TILES
        targets_all = [PAIRS_PER_ATOM * atoms, NEAR_PER_ATOM * atoms] + [far_per_tile] * TILES
        tolerances = [0, 0] + [far_per_tile * FAR_TILE_TOLERANCE // 100] * TILES
        chosen = select_exact(source.rng, scores, initial, targets_all, tolerances)
        records = [pool[number] for number in chosen]
    else:
        records = (source.rng.sample(stored, home_count)
                   + [source.imported() for _ in range(atoms - home_count)])
    source.rng.shuffle(records)
    pads = [source.padding_like(source.rng.choice(targets)) for _ in range(paddings)]
    return finish_pass(insert_padding(source.rng, records, pads))


def balance_block(source, settings, stored, block):
    """Order a block so that each tile's four atoms draw about as many far pairs."""
    probes = (source.rng.sample(stored, 10 * HOME_SHARE)
              + [source.imported() for _ in range(10 * (100 - HOME_SHARE))])
    targets = block_atoms(stored, block)
    load = []
    for t in targets:
        far = sum(1 for s in probes
                  if pair_test(s, t, settings.cutoff_sq, settings.near_sq,
                               settings.box_lo, settings.box_hi) == "far")
        load.append(far)

    groups = [[] for _ in range(TILES)]
    for number in sorted(range(BLOCK_ATOMS), key=lambda n: (-load[n], n)):
        open_groups = [g for g in range(TILES) if len(groups[g]) < BLOCK_ATOMS // TILES]
        lightest = min(open_groups, key=lambda g: (sum(load[n] for n in groups[g]), g))
        groups[lightest].append(number)

    for tile, group in enumerate(groups):
        for slot, number in enumerate(group):
            stored[BLOCK_ATOMS * block + TILES * slot + tile] = targets[number]


def make_workload(directory, seed=1):
    settings = reference_settings(first_block=0, pass_count=2)
    source = Source(seed, settings)
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    for block in (0, 1):
        balance_block(source, settings, stored, block)
    passes = [workload_stream(source, settings, stored, block, WORKLOAD_LENGTH, WORKLOAD_PADDING, True)
              for block in (0, 1)]

    write_stored(directory, stored)
    result = write_run(directory, "", settings, settings.register_writes(), stored, passes)
    lower = dataclasses.replace(settings, near_shift=settings.near_shift - 1,
                                narrow_shift=settings.narrow_shift - 1)
    clipped_lower = segment_coverage(result, stored, passes, lower)[2:]
    far = result.kept - result.near
    return {"passes": [pass_figures(result, passes, number) for number in range(2)],
            "segments": segment_coverage(result, stored, passes, settings),
            "clipped_one_step_lower": [clipped_lower[0], clipped_lower[1],
                                       clipped_lower[0] / result.near, clipped_lower[1] / far]}


# ============================================================================
# Cluster
# ============================================================================
CLUSTER_TILE  = 5
CLUSTER_BLOCK = 3
CLUSTER_RUN   = 80


def make_cluster(directory, seed=2):
    settings = reference_settings(first_block=CLUSTER_BLOCK, pass_count=1)
    source = Source(seed, settings)
    rng = source.rng
    lo = settings.box_lo
    hi = settings.box_hi

    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    centre = [lo[axis] + 12000 for axis in range(3)]
    far_corner_lo = [hi[axis] - 20000 for axis in range(3)]
    for j in range(BLOCK_ATOMS):
        number = BLOCK_ATOMS * CLUSTER_BLOCK + j
        if j % TILES == CLUSTER_TILE:
            position = [centre[axis] + rng.randrange(-2000, 2000) for axis in range(3)]
            stored[number] = Atom(*position, source.charge(), source.type(), 1 + j // TILES)
        else:
            stored[number] = source.home(far_corner_lo, hi)
    targets = block_atoms(stored, CLUSTER_BLOCK)
    cluster = [atom for j, atom in enumerate(targets) if j % TILES == CLUSTER_TILE]

    def cluster_atoms(kind, low, high):
        found = []
        while len(found) < CLUSTER_RUN:
            offset = [rng.randrange(low, high) for _ in range(3)]
            position = [centre[axis] + offset[axis] for axis in range(3)]
            atom = Atom(*position, source.charge(), source.type(), source.home_index())
            kinds = [pair_test(atom, t, settings.cutoff_sq, settings.near_sq, lo, hi) for t in cluster]
            if all(value == kind for value in kinds) and inside(atom, settings):
                found.append(atom)
        return found

    far = cluster_atoms("far", -8000, 90000)
    near = cluster_atoms("near", -8000, 50000)
    tail = rng.sample(stored, 61) + [source.imported() for _ in range(35)]
    rng.shuffle(tail)
    passes = [finish_pass(far + near + tail)]

    write_stored(directory, stored)
    result = write_run(directory, "", settings, settings.register_writes(), stored, passes)

    per_position = pairs_by_position(result)
    longest = {"far": 0, "near": 0}
    for kind in longest:
        run = 0
        for pairs in per_position:
            mine = [pair for pair in pairs if pair.tile == CLUSTER_TILE and pair.kind == kind]
            run = run + 1 if len(mine) == 4 else 0
            longest[kind] = max(longest[kind], run)
    others = sum(1 for pairs in per_position[:2 * CLUSTER_RUN] for pair in pairs
                 if pair.tile != CLUSTER_TILE)
    figures = pass_figures(result, passes, 0)
    figures.update({"longest_far_run": longest["far"], "longest_near_run": longest["near"],
                    "other_tile_pairs_in_runs": others})
    return figures


# ============================================================================
# Sorted memory and stream
# ============================================================================
SORTED_BLOCK = 12


def make_sorted(directory, seed=3):
    settings = reference_settings(first_block=SORTED_BLOCK, pass_count=1)
    source = Source(seed, settings)
    home = sorted((source.home() for _ in range(MEMORY_ATOMS)), key=morton)
    base = 0x100
    stored = [with_index(atom, base + number) for number, atom in enumerate(home)]

    targets = block_atoms(stored, SORTED_BLOCK)
    pool = workload_pool(source, stored, IMPORTED_POOL)
    scores = [score(atom, targets, settings) for atom in pool]
    atoms = WORKLOAD_LENGTH - WORKLOAD_PADDING
    initial = source.rng.sample(range(len(pool)), atoms)
    chosen = select_exact(source.rng, scores, initial, [PAIRS_PER_ATOM * atoms], [0])
    records = sorted((pool[number] for number in chosen), key=morton)
    pads = [source.padding_like(source.rng.choice(targets)) for _ in range(WORKLOAD_PADDING)]
    passes = [finish_pass(insert_padding(source.rng, records, pads))]

    write_stored(directory, stored)
    result = write_run(directory, "", settings, settings.register_writes(), stored, passes)

    figures = pass_figures(result, passes, 0)
    per_position = pairs_by_position(result)
    heavy = [len(pairs) >= 16 for pairs in per_position]
    longest = 0
    run = 0
    for flag in heavy:
        run = run + 1 if flag else 0
        longest = max(longest, run)
    full_tiles = sum(1 for pairs in per_position
                     for tile in range(TILES) if sum(1 for pair in pairs if pair.tile == tile) == 4)
    figures.update({"heavy_atoms": sum(heavy), "longest_heavy_run": longest,
                    "tile_atoms_with_four": full_tiles})
    return figures


# ============================================================================
# Back-to-back passes
# ============================================================================
BACK_TO_BACK_LENGTHS = (1024, 10, 30, 200)
BACK_TO_BACK_FIRST   = 30


def make_back_to_back(directory, seed=4):
    settings = reference_settings(first_block=BACK_TO_BACK_FIRST, pass_count=len(BACK_TO_BACK_LENGTHS))
    source = Source(seed, settings)
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    passes = []
    for number, length in enumerate(BACK_TO_BACK_LENGTHS):
        block = (BACK_TO_BACK_FIRST + number) % 32
        paddings = 2 if length >= 200 else 0
        passes.append(workload_stream(source, settings, stored, block, length, paddings, False))

    write_stored(directory, stored)
    result = write_run(directory, "", settings, settings.register_writes(), stored, passes)
    return {"passes": [pass_figures(result, passes, number) for number in range(len(passes))]}


# ============================================================================
# Two sweeps
# ============================================================================
SWEEP_PASSES = 8
SWEEP_LENGTH = 40


def make_sweeps(directory, seed=5):
    settings = reference_settings(first_block=0, pass_count=SWEEP_PASSES)
    source = Source(seed, settings)
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    passes = [workload_stream(source, settings, stored, block, SWEEP_LENGTH, 1, False)
              for block in range(SWEEP_PASSES)]

    write_stored(directory, stored)
    first = write_run(directory, "", settings, settings.register_writes(), stored, passes)
    second = write_run(directory, "2", settings, [run_write(0, SWEEP_PASSES)], stored, passes, first.sums)
    return {"kept": first.kept, "near": first.near, "kept2": second.kept, "near2": second.near}


# ============================================================================
# Faces and ends of the coordinate range
# ============================================================================
EDGES_BOX_LO = (0x000000, 0xFD0000, 0x7F0000)
EDGES_BOX_HI = (0x030000, 0xFFFFFF, 0x820000)


def three_squares(total):
    for a in range(255, -1, -1):
        rest = total - a * a
        if rest < 0:
            continue
        for b in range(min(a, 255), -1, -1):
            left = rest - b * b
            if left < 0:
                continue
            c = int(left ** 0.5)
            while c * c > left:
                c -= 1
            while (c + 1) * (c + 1) <= left:
                c += 1
            if c * c == left and c <= b:
                return (a, b, c)
    return None


def boundary_vectors(limit):
    """Coarse vectors just below and at or above a radius limit."""
    below = next(three_squares(total) for total in range(limit - 1, 0, -1) if three_squares(total))
    above = next(three_squares(total) for total in range(limit, 3 * 255 * 255 + 1) if three_squares(total))
    return below, above


def edges_settings(first_block, pass_count):
    base = reference_settings()
    return Settings(cutoff_sq=0x10000, near_sq=0x4000, near_shift=base.near_shift,
                    narrow_shift=base.narrow_shift, box_lo=EDGES_BOX_LO, box_hi=EDGES_BOX_HI,
                    near_table=base.near_table, narrow_table=base.narrow_table,
                    first_block=first_block, pass_count=pass_count)


def clamp(position):
    return [min(max(value, 0), COORD_MASK) for value in position]


def edges_block(source, first_deep_index):
    rng = source.rng
    lo = EDGES_BOX_LO
    hi = EDGES_BOX_HI
    centre = [(lo[axis] + hi[axis]) // 2 for axis in range(3)]

    def atom(position, index=None, charge=None):
        return Atom(*clamp(position), source.charge() if charge is None else charge,
                    source.type(), source.home_index() if index is None else index)

    block = [
        atom([lo[axis] + 1000 for axis in range(3)], index=first_deep_index),
        atom([hi[axis] - 1001 for axis in range(3)], index=first_deep_index + 1),
    ]
    for axis in range(3):
        for value in (lo[axis], hi[axis] - 1, hi[axis]):
            position = [centre[other] + rng.randrange(-3000, 3000) for other in range(3)]
            position[axis] = value
            block.append(atom(position))
    block.append(atom([lo[0], lo[1], lo[2]], index=0))
    block.append(atom([hi[0] - 1, hi[1] - 1, hi[2] - 1], index=0x3FFFF))
    block.append(atom([lo[0], hi[1] - 1, lo[2]], charge=-2048))
    block.append(atom([hi[0] - 1, lo[1], hi[2] - 1], charge=2047))
    block.append(atom([0, 0, 0]))
    block.append(atom([COORD_MASK, COORD_MASK, COORD_MASK]))
    block.append(atom([COORD_MASK, 0, centre[2]]))
    block.append(atom([centre[0], centre[1], 0]))
    while len(block) < BLOCK_ATOMS - 2:
        axis = rng.randrange(3)
        position = [rng.randrange(lo[other], hi[other]) for other in range(3)]
        position[axis] = rng.choice((lo[axis] + rng.randrange(2000), hi[axis] - 1 - rng.randrange(2000)))
        block.append(atom(position, charge=rng.choice((-2048, 2047, source.charge()))))
    block.append(source.padding_like(block[2]))
    block.append(source.padding_like(block[0]))
    rng.shuffle(block)
    return block


def edges_stream(source, settings, targets, deep_index):
    rng = source.rng
    lo = settings.box_lo
    hi = settings.box_hi
    records = []
    near_corner = next(atom for atom in targets if atom.type and atom.index == deep_index)
    far_corner = next(atom for atom in targets if atom.type and atom.index == deep_index + 1)

    def streamed(position, index=None, charge=None):
        return Atom(*clamp(position), source.charge() if charge is None else charge,
                    source.type(), source.imported_index() if index is None else index)

    # Pair test range limit
    for axis in range(3):
        for size in (DIFF_LIMIT, DIFF_LIMIT + 1):
            upward = list(near_corner.position)
            upward[axis] += size
            records.append(streamed(upward))
            downward = list(far_corner.position)
            downward[axis] -= size
            records.append(streamed(downward))

    # Cutoff and near radius comparators
    for limit, corner, sign in ((settings.cutoff_sq, near_corner, 1), (settings.near_sq, far_corner, -1)):
        for vector in boundary_vectors(limit):
            for offset in (0, 511):
                position = [p + sign * (c * 512 + offset) for p, c in zip(corner.position, vector)]
                records.append(streamed(position))

    # Faces, ties and atoms just outside
    for t in targets:
        if not t.type:
            continue
        for _ in range(4):
            axis = rng.randrange(3)
            position = [p + rng.randrange(-1500, 1500) for p in t.position]
            choices = [lo[axis] - 1, lo[axis], hi[axis] - 1, hi[axis], hi[axis] + 1]
            position[axis] = rng.choice(choices)
            index = rng.choice((t.index + 1, max(t.index - 1, 0), source.imported_index()))
            records.append(streamed(position, index=index & 0x3FFFF,
                                    charge=rng.choice((-2048, 2047, source.charge()))))

    # Both ends of the coordinate range
    records.append(streamed([0, 0, 0]))
    records.append(streamed([COORD_MASK, COORD_MASK, COORD_MASK]))
    records.append(streamed([COORD_MASK - 300, 200, 1000]))
    records.append(streamed([0, lo[1], lo[2]], index=0x3FFFF))
    records.append(streamed([COORD_MASK, lo[1] + 5, lo[2] + 5]))
    records.append(streamed([lo[0] + 50, COORD_MASK, lo[2] + 50]))
    records.append(streamed([lo[0] + 50, 0, lo[2] + 50]))

    rng.shuffle(records)
    pads = [source.padding_like(rng.choice(records)) for _ in range(6)]
    return insert_padding(rng, records, pads)


def make_edges(directory, seed=6):
    settings = edges_settings(first_block=0, pass_count=2)
    source = Source(seed, settings)
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    stored[0:BLOCK_ATOMS] = edges_block(source, 1)
    stored[BLOCK_ATOMS:2 * BLOCK_ATOMS] = edges_block(source, 3)

    passes = []
    for block, deep_index in ((0, 1), (1, 3)):
        records = edges_stream(source, settings, block_atoms(stored, block), deep_index)
        if block == 1:
            records.append(source.padding_like(records[0]))
        passes.append(finish_pass(records))

    write_stored(directory, stored)
    result = write_run(directory, "", settings, settings.register_writes(), stored, passes)
    return {"kept": result.kept, "near": result.near, **edges_figures(settings, stored, passes),
            "segments": segment_coverage(result, stored, passes, settings)}


def edges_figures(settings, stored, passes):
    figures = {"across_faces": 0, "ties_kept": 0, "ties_dropped": 0, "outside_stored_kept": 0,
               "range_kept": 0, "range_dropped": 0, "padding_records": 0,
               "cutoff_below_kept": 0, "cutoff_above_dropped": 0, "near_below_near": 0, "near_above_far": 0}
    cutoff_totals = [sum(c * c for c in vector) for vector in boundary_vectors(settings.cutoff_sq)]
    near_totals = [sum(c * c for c in vector) for vector in boundary_vectors(settings.near_sq)]
    for pass_number, stream in enumerate(passes):
        targets = block_atoms(stored, (settings.first_block + pass_number) % 32)
        for s in stream:
            figures["padding_records"] += s.padding
            for t in targets:
                kind = pair_test(s, t, settings.cutoff_sq, settings.near_sq, settings.box_lo, settings.box_hi)
                if kind and not inside(s, settings):
                    figures["across_faces"] += 1
                if kind and not inside(t, settings):
                    figures["outside_stored_kept"] += 1
                d = [a - b for a, b in zip(s.position, t.position)]
                if s.type and t.type and max(abs(v) for v in d) in (DIFF_LIMIT, DIFF_LIMIT + 1):
                    figures["range_kept" if kind else "range_dropped"] += 1
                if not (s.type and t.type and max(abs(v) for v in d) <= DIFF_LIMIT):
                    continue
                r2c = coarse_distance_sq(d)
                if not inside(s, settings) and r2c < settings.cutoff_sq and face_tie(s, t, settings):
                    figures["ties_kept" if kind else "ties_dropped"] += 1
                if not manhattan_keeps(s, t, settings.box_lo, settings.box_hi):
                    continue
                if r2c == cutoff_totals[0]:
                    figures["cutoff_below_kept"] += kind is not None
                if r2c == cutoff_totals[1]:
                    figures["cutoff_above_dropped"] += kind is None
                if r2c == near_totals[0]:
                    figures["near_below_near"] += kind == "near"
                if r2c == near_totals[1]:
                    figures["near_above_far"] += kind == "far"
    return figures


def face_tie(s, t, settings):
    outside = 0
    face = 0
    for p, u, lo, hi in zip(s.position, t.position, settings.box_lo, settings.box_hi):
        if p < lo:
            outside += lo - p
            face += u - lo + 1
        elif p >= hi:
            outside += p - hi + 1
            face += hi - u
    return outside == face


# ============================================================================
# Table change between two runs
# ============================================================================
def stress_settings(rng, cutoff_sq, near_sq, shifts, box_lo, box_hi, first_block, pass_count):
    def value(bits):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        roll = rng.randrange(8)
        if roll == 0:
            return low
        if roll == 1:
            return high
        return rng.randint(low, high)

    near = tuple((value(24), value(16), value(16)) for _ in range(16))
    narrow = tuple((value(16), value(16)) for _ in range(8))
    return Settings(cutoff_sq, near_sq, *shifts, box_lo, box_hi, near, narrow, first_block, pass_count)


def coverage_stream(source, settings, targets, length):
    """Streamed atoms from close range out to the range limit of the pair test."""
    rng = source.rng
    lo = settings.box_lo
    hi = settings.box_hi
    real = [t for t in targets if t.type]
    records = []
    seen = set()
    for number in range(length):
        t = rng.choice(real)
        if number % 3 == 0:
            reach = rng.choice((DIFF_LIMIT, 120000, 90000, 60000, 30000, 8000))
            offset = [rng.randint(-reach, reach) for _ in range(3)]
        elif number % 3 == 1:
            magnitude = rng.randrange(DIFF_LIMIT - 4000, DIFF_LIMIT + 1)
            offset = [rng.choice((-1, 1)) * rng.randrange(magnitude - 3000, magnitude + 1) for _ in range(3)]
        else:
            offset = [-rng.randrange(DIFF_LIMIT - 62, DIFF_LIMIT + 1) for _ in range(3)]
        position = clamp([p + o for p, o in zip(t.position, offset)])
        index = source.home_index() | 0x20000
        records.append(Atom(*position, rng.randint(-2048, 2047), source.type(), index))
    pads = [source.padding_like(rng.choice(records)) for _ in range(3)]
    return finish_pass(insert_padding(rng, records, pads))


def segment_coverage(result, stored, passes, settings):
    """Segments reached by the near and far pairs, and pairs clipped on each."""
    near_segments = set()
    narrow_segments = set()
    clipped = {"near": 0, "far": 0}
    records = [record for stream in passes for record in stream]
    for pair in result.pairs:
        s = records[pair.position]
        t = stored[pair.stored]
        d = [a - b for a, b in zip(s.position, t.position)]
        if pair.kind == "near":
            scaled = near_distance_sq(*d) >> settings.near_shift
            near_segments.add(min(scaled, POSITION_LIMIT) >> 12)
        else:
            scaled = narrow_distance_sq(*d) >> settings.narrow_shift
            narrow_segments.add(min(scaled, POSITION_LIMIT) >> 13)
        clipped[pair.kind] += scaled > POSITION_LIMIT
    return sorted(near_segments), sorted(narrow_segments), clipped["near"], clipped["far"]


# Near and narrow scales of the two runs. Run 1 clips near and far pairs at
# u = 65,535 and run 2 near pairs, so the end point of the last segment is used.
TABLES_SHIFTS = ((14, 7), (18, 8))


def make_tables(directory, seed=7):
    rng = random.Random(seed)
    first = stress_settings(rng, 0x3FFFF, 0x2000, TABLES_SHIFTS[0], (0x400000, 0x400000, 0x400000),
                            (0x430000, 0x430000, 0x430000), 2, 2)
    second = stress_settings(rng, 0x3FFFF, 0x20000, TABLES_SHIFTS[1], (0x408000, 0x3F8000, 0x404000),
                             (0x434000, 0x42C000, 0x438000), 3, 1)
    source = Source(seed, first)
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    for number in range(2 * BLOCK_ATOMS, 4 * BLOCK_ATOMS):
        atom = stored[number]
        stored[number] = Atom(atom.x, atom.y, atom.z, rng.randint(-2048, 2047), atom.type, atom.index)

    passes = [coverage_stream(source, first, block_atoms(stored, block), 150) for block in (2, 3)]
    passes2 = [coverage_stream(source, second, block_atoms(stored, 3), 150)]

    write_stored(directory, stored)
    result = write_run(directory, "", first, first.register_writes(), stored, passes)
    result2 = write_run(directory, "2", second, second.register_writes(), stored, passes2, result.sums)
    return {"kept": result.kept, "near": result.near, "kept2": result2.kept, "near2": result2.near,
            "segments": segment_coverage(result, stored, passes, first),
            "segments2": segment_coverage(result2, stored, passes2, second)}


# ============================================================================
# Faces, ties and every segment in every tile
# ============================================================================
# Each pass puts all 32 stored atoms of its block on one point near a corner
# of the box, so that every streamed atom meets every pair test with the
# same distances. The roles give the face distance of that point on x, y and
# z: L is 73,728 to 122,879, S is L with bits 0 to 16 inverted, N is just
# outside the box, T is 1 and M is 88,000 to 97,999. Every face register of
# every slot sees the four roles L, S, N and T over the ten passes.
FACES_PASSES = (
    ((0, 0, 0), "LSN"),
    ((1, 1, 1), "LSN"),
    ((0, 1, 1), "SLT"),
    ((1, 0, 0), "SLT"),
    ((0, 1, 0), "MMM"),
    ((1, 0, 1), "NTL"),
    ((0, 1, 0), "NTL"),
    ((0, 0, 1), "TNS"),
    ((1, 1, 0), "TNS"),
    ((1, 0, 1), "MMM"),
)
FACES_RUN_PASSES = 5
FACES_FIRST      = (4, 9)
FACES_NEAR_SQ    = 0x2000
FACES_SHIFTS     = (14, 7)
FACES_NEAR_EACH  = 8
FACES_FAR_EACH   = 3
FACE_REACH       = DIFF_LIMIT + 1
SUBSETS          = ((0,), (1,), (2,), (0, 1), (0, 2), (1, 2), (0, 1, 2))


def faces_boxes(rng):
    """Two boxes whose bounds differ in every bit but bit 23 of hi.

    The second box takes lo2 = ~lo1, and the sizes of the two boxes add up
    to 2^23, so that hi2 = ~hi1 with bit 23 set in both.
    """
    lows = [[], []]
    highs = [[], []]
    for _ in range(3):
        low = rng.randrange(0x300000, 0x400000)
        second_size = low - rng.randrange(300000, 400000)
        lows[0].append(low)
        highs[0].append(low + (1 << 23) - second_size)
        lows[1].append(COORD_MASK - low)
        highs[1].append(COORD_MASK - low + second_size)
    return [(tuple(lo), tuple(hi)) for lo, hi in zip(lows, highs)]


def random_tables(rng):
    near = tuple((rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-(1 << 15), (1 << 15) - 1),
                  rng.randint(-(1 << 15), (1 << 15) - 1)) for _ in range(16))
    narrow = tuple((rng.randint(-(1 << 15), (1 << 15) - 1), rng.randint(-(1 << 15), (1 << 15) - 1))
                   for _ in range(8))
    return near, narrow


def inverted_tables(near, narrow):
    return (tuple(tuple(~value for value in entry) for entry in near),
            tuple(tuple(~value for value in entry) for entry in narrow))


def role_faces(rng):
    """Face distance of each role on each axis and side."""
    faces = {}
    for axis in range(3):
        for side in range(2):
            large = rng.randrange(65536 + 8192, 131072 - 8192)
            faces[axis, side] = {"L": large, "S": large ^ 0x1FFFF, "N": -rng.randrange(1, 4096), "T": 1}
    return faces


def corner_point(sides, faces, box):
    lo, hi = box
    return [lo[axis] + faces[axis] - 1 if sides[axis] == 0 else hi[axis] - faces[axis] for axis in range(3)]


def split_outside(rng, total, bounds):
    """Outside distances with the given sum, each within its bounds, or None."""
    if not sum(low for low, _ in bounds) <= total <= sum(high for _, high in bounds):
        return None
    values = []
    rest = total
    for number, (low, high) in enumerate(bounds):
        later = bounds[number + 1:]
        least = max(low, rest - sum(top for _, top in later))
        most = min(high, rest - sum(bottom for bottom, _ in later))
        values.append(rng.randint(least, most))
        rest -= values[-1]
    return values


class FacesPass:
    """Streamed atoms of one pass against the corner point of its block."""

    def __init__(self, rng, box, sides, faces, indices):
        self.rng = rng
        self.box = box
        self.sides = sides
        self.faces = faces
        self.point = corner_point(sides, faces, box)
        self.low_index = min(indices)
        self.high_index = max(indices)
        self.records = []

    def charge(self):
        return self.rng.choice((-1, 1)) * self.rng.randint(1536, 2047) if self.rng.randrange(8) else -2048

    def type(self):
        return 1 << self.rng.randrange(6)

    def inside_coordinate(self, axis, spread):
        lo, hi = self.box
        value = self.point[axis] + self.rng.randint(-spread, spread)
        return min(max(value, lo[axis]), hi[axis] - 1)

    def crossing(self, axes, margin, index, spread=None, deep=None):
        """Atom outside on the given axes with d_t - d_s = margin, or None.

        The axis named by deep, if any, takes an outside distance of 2^17 or
        more.
        """
        lo, hi = self.box
        order = list(axes)
        self.rng.shuffle(order)
        bounds = []
        for axis in order:
            room = lo[axis] if self.sides[axis] == 0 else COORD_MASK - hi[axis] + 1
            bounds.append((FACE_REACH if axis == deep else 1, min(FACE_REACH - self.faces[axis], room)))
        total = sum(self.faces[axis] for axis in axes) - margin
        outside = split_outside(self.rng, total, bounds)
        if outside is None:
            return None
        if spread is None:
            spread = self.rng.choice((0, 3000, 30000, 90000))
        position = [self.inside_coordinate(axis, spread) for axis in range(3)]
        for axis, distance in zip(order, outside):
            position[axis] = lo[axis] - distance if self.sides[axis] == 0 else hi[axis] - 1 + distance
        atom = Atom(*position, self.charge(), self.type(), index)
        if any(abs(p - u) > DIFF_LIMIT for p, u in zip(position, self.point)):
            raise AssertionError("crossing atom out of range")
        return atom

    def margin_range(self, axes):
        total = sum(self.faces[axis] for axis in axes)
        return total - sum(FACE_REACH - self.faces[axis] for axis in axes), total - len(axes)

    def add(self, atom):
        if atom is not None:
            self.records.append(atom)
        return atom is not None

    def kept_index(self):
        return self.high_index + 1 + self.rng.randrange(8)

    def dropped_index(self):
        return self.low_index - 1 - self.rng.randrange(8)

    def ties(self):
        """Ties both ways, one step either side, and a spread of margins."""
        for axes in SUBSETS:
            self.add(self.crossing(axes, 0, self.kept_index()))
            self.add(self.crossing(axes, 0, self.dropped_index()))
            self.add(self.crossing(axes, 1, self.dropped_index()))
            self.add(self.crossing(axes, -1, self.kept_index()))
            bit = self.rng.randrange(18)
            magnitude = self.rng.randrange(1 << bit, 2 << bit)
            self.add(self.crossing(axes, self.rng.choice((-1, 1)) * magnitude,
                                   self.rng.choice((self.kept_index(), self.dropped_index()))))

    def index_probes(self, indices):
        """Ties whose index is one above or equal to that of one stored atom."""
        for index in indices:
            for offset in (1, 0):
                for axes in self.rng.sample(SUBSETS, len(SUBSETS)):
                    if self.add(self.crossing(axes, 0, index + offset)):
                        break
                else:
                    raise RuntimeError("no tie for an index probe")

    def deep_outside(self):
        """Dropped pairs whose outside distance on a face behind the point has bit 17 set."""
        for axis in range(3):
            if self.faces[axis] > 0:
                continue
            for axes in SUBSETS:
                if axis in axes and len(axes) > 1:
                    least, most = self.margin_range(axes)
                    most = min(most - FACE_REACH, -1)
                    if max(least, -FACE_REACH) <= most:
                        margin = self.rng.randint(max(least, -FACE_REACH), most)
                        self.add(self.crossing(axes, margin, self.kept_index(), deep=axis))

    def exact_margin(self, margin):
        """A pair kept by a margin of one bit, which the index drops once the bit is lost."""
        for axes in self.rng.sample(SUBSETS, len(SUBSETS)):
            if self.add(self.crossing(axes, margin, self.dropped_index())):
                return True
        return False

    def sweep(self, settings, kind, segment, clipped=False):
        """Atom inside the box at a distance that falls in the given segment."""
        lo, hi = self.box
        inward = [1 if side == 0 else -1 for side in self.sides]
        shift = settings.near_shift if kind == "near" else settings.narrow_shift
        size = 4096 if kind == "near" else 8192
        for _ in range(10000):
            if clipped:
                target = POSITION_LIMIT + 1 + self.rng.randrange(1 << 14)
            else:
                target = segment * size + self.rng.randrange(size * 5 // 8, size)
            if kind == "near":
                length = (target << shift) ** 0.5
            else:
                length = 64 * ((target << shift) ** 0.5)
            weights = [self.rng.random() for _ in range(3)]
            norm = sum(w * w for w in weights) ** 0.5
            base = [min(max(p, lo[axis]), hi[axis] - 1) for axis, p in enumerate(self.point)]
            position = [b + int(round(inward[axis] * length * weights[axis] / norm)) for axis, b in enumerate(base)]
            d = [p - u for p, u in zip(position, self.point)]
            if any(abs(v) > DIFF_LIMIT for v in d):
                continue
            if not all(lo[axis] <= position[axis] < hi[axis] for axis in range(3)):
                continue
            atom = Atom(*position, self.charge(), self.type(), self.kept_index())
            t = Atom(*self.point, 1, 1, self.low_index)
            if pair_test(atom, t, settings.cutoff_sq, settings.near_sq, lo, hi) != kind:
                continue
            if kind == "near":
                scaled = near_distance_sq(*d) >> shift
                found = min(scaled, POSITION_LIMIT) >> 12
            else:
                scaled = narrow_distance_sq(*d) >> shift
                found = min(scaled, POSITION_LIMIT) >> 13
            if found == segment and (scaled > POSITION_LIMIT) == clipped:
                self.records.append(atom)
                return
        raise RuntimeError(f"no {kind} atom found for segment {segment}")


# Addresses of the radii, scales and box that every tile keeps
TILE_REGISTERS = (REG_CUTOFF_SQ, REG_NEAR_SQ, REG_NEAR_SHIFT, REG_NARROW_SHIFT) + REG_BOX_LO + REG_BOX_HI


def address_probes(rng, point):
    """Streamed atoms out of range whose bits 43:32 hold each tile register's address.

    The bits 31:0 that a write would take hold a tiny radius, a scale of 21
    and a box bound far from the box, so a register that takes them changes
    the pairs that follow.
    """
    probes = []
    for address in TILE_REGISTERS:
        y = ((point[1] >> 20) ^ 8) << 20 | address << 8 | rng.randrange(256)
        x = rng.randrange(1 << 6) << 18 | rng.randrange(0x8, 0x80) << 5 | 21
        probes.append(Atom(x, y, rng.randrange(COORD_MASK + 1), rng.randint(-2048, 2047), rng.randint(1, 63),
                           rng.randrange(1 << 18)))
    return probes


def faces_block(rng, point, indices, number):
    """Stored atoms whose types of one set bit reach every bit in every slot over the passes."""
    return [Atom(*point, rng.choice((-1, 1)) * rng.randint(1536, 2047), 1 << ((number + j) % 6), index)
            for j, index in enumerate(indices)]


def make_faces(directory, seed=8):
    rng = random.Random(seed)
    boxes = faces_boxes(rng)
    near, narrow = random_tables(rng)
    tables = [(near, narrow), inverted_tables(near, narrow)]
    runs = [Settings(0x3FFFF, FACES_NEAR_SQ, *FACES_SHIFTS, *boxes[number], *tables[number],
                     FACES_FIRST[number], FACES_RUN_PASSES) for number in range(2)]

    source = Source(seed, runs[0])
    stored = [source.home() for _ in range(MEMORY_ATOMS)]
    streams = [[], []]
    orders = []
    for number, (sides, roles) in enumerate(FACES_PASSES):
        run = number // FACES_RUN_PASSES
        settings = runs[run]
        if number % FACES_RUN_PASSES == 0:
            role_table = role_faces(rng)
        values = [rng.randrange(88000, 98000) if role == "M" else role_table[axis, sides[axis]][role]
                  for axis, role in enumerate(roles)]
        # Stored indices are a multiple of 32 plus a shuffled 0 to 31. The
        # second run inverts the low five bits of each slot's index, and each
        # slot gets index probes in one pass of each run.
        share = number % FACES_RUN_PASSES
        if run == 0:
            order = list(range(BLOCK_ATOMS))
            rng.shuffle(order)
            orders.append(order)
        else:
            order = [value ^ (BLOCK_ATOMS - 1) for value in orders[share]]
        first_index = BLOCK_ATOMS * rng.randrange(8, 0x3FFF0 // BLOCK_ATOMS)
        indices = [first_index + value for value in order]
        block = settings.first_block + number % FACES_RUN_PASSES
        point = corner_point(sides, values, boxes[run])
        stored[BLOCK_ATOMS * block:BLOCK_ATOMS * (block + 1)] = faces_block(rng, point, indices, number)

        work = FacesPass(rng, boxes[run], sides, values, indices)
        if number % FACES_RUN_PASSES == 0:
            margin_bits = list(range(18, -1, -1))
        wanted = margin_bits if "M" in roles else [bit for bit in margin_bits if bit < 17][:5]
        margin_bits = [bit for bit in margin_bits if bit not in wanted or not work.exact_margin(1 << bit)]
        if "M" in roles:
            if margin_bits:
                raise RuntimeError(f"no margins of 2^{margin_bits}")
            for _ in range(12):
                axes = rng.choice(SUBSETS)
                least, most = work.margin_range(axes)
                work.add(work.crossing(axes, rng.randint(max(least, 1), most), work.kept_index()))
        else:
            work.ties()
            work.index_probes([indices[j] for j in range(share, BLOCK_ATOMS, 4)])
            work.deep_outside()
        for segment in range(16):
            for count in range(FACES_NEAR_EACH):
                if (segment * FACES_NEAR_EACH + count) % FACES_RUN_PASSES == share:
                    work.sweep(settings, "near", segment)
        for segment in range(8):
            for count in range(FACES_FAR_EACH):
                if (segment * FACES_FAR_EACH + count) % FACES_RUN_PASSES == share:
                    work.sweep(settings, "far", segment)
        if share == 1:
            work.sweep(settings, "near", 15, clipped=True)
            work.sweep(settings, "far", 7, clipped=True)
        rng.shuffle(work.records)
        if share == 0:
            work.records[0:0] = address_probes(rng, point)
        streams[run].append(finish_pass(work.records))

    write_stored(directory, stored)
    result = write_run(directory, "", runs[0], runs[0].register_writes(), stored, streams[0])
    result2 = write_run(directory, "2", runs[1], runs[1].register_writes(), stored, streams[1], result.sums)
    figures = {}
    for suffix, settings, passes, run_result in (("", runs[0], streams[0], result),
                                                 ("2", runs[1], streams[1], result2)):
        figures["records" + suffix] = sum(len(stream) for stream in passes)
        figures["kept" + suffix] = run_result.kept
        figures["near" + suffix] = run_result.near
        figures.update({key + suffix: value for key, value in faces_figures(settings, stored, passes).items()})
        figures.update({key + suffix: value
                        for key, value in segment_counts(settings, stored, passes, run_result).items()})
    return figures


def faces_figures(settings, stored, passes):
    """Pairs across a face by the sign of d_t - d_s, ties split by the index."""
    figures = {"ties_kept": 0, "ties_dropped": 0, "kept_by_margin": 0, "dropped_by_margin": 0}
    for pass_number, stream in enumerate(passes):
        targets = block_atoms(stored, (settings.first_block + pass_number) % 32)
        for s in stream:
            if inside(s, settings):
                continue
            for t in targets:
                d = [a - b for a, b in zip(s.position, t.position)]
                if max(abs(v) for v in d) > DIFF_LIMIT or coarse_distance_sq(d) >= settings.cutoff_sq:
                    continue
                kept = manhattan_keeps(s, t, settings.box_lo, settings.box_hi)
                if face_tie(s, t, settings):
                    figures["ties_kept" if kept else "ties_dropped"] += 1
                else:
                    figures["kept_by_margin" if kept else "dropped_by_margin"] += 1
    return figures


def segment_counts(settings, stored, passes, result):
    """Fewest near pairs in a near segment and far pairs in a narrow segment of one tile."""
    records = [record for stream in passes for record in stream]
    near = [0] * 16
    far = [[0] * 8 for _ in range(TILES)]
    for pair in result.pairs:
        d = [a - b for a, b in zip(records[pair.position].position, stored[pair.stored].position)]
        if pair.kind == "near":
            near[scaled_position(near_distance_sq(*d), settings.near_shift) >> 12] += 1
        else:
            far[pair.tile][scaled_position(narrow_distance_sq(*d), settings.narrow_shift) >> 13] += 1
    return {"fewest_near_in_segment": min(near), "fewest_far_in_tile_segment": min(min(row) for row in far)}


# ============================================================================
# Driver
# ============================================================================
CASES = {
    "workload":     make_workload,
    "cluster":      make_cluster,
    "sorted":       make_sorted,
    "back_to_back": make_back_to_back,
    "sweeps":       make_sweeps,
    "edges":        make_edges,
    "tables":       make_tables,
    "faces":        make_faces,
}


def generate(root, names=None):
    figures = {}
    for name in names or CASES:
        directory = os.path.join(root, name)
        os.makedirs(directory, exist_ok=True)
        figures[name] = CASES[name](directory)
    return figures


def default_root():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of Oolong-PIE.")
    parser.add_argument("--out", default=default_root(), help="directory that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}, choose from {list(CASES)}")

    figures = generate(arguments.out, arguments.cases)
    for name, values in figures.items():
        rest = {key: value for key, value in values.items() if key != "passes"}
        for number, figures_of_pass in enumerate(values.get("passes", [])):
            print(f"{name} pass {number}: {describe(figures_of_pass)}")
        if rest:
            print(f"{name}: {describe(rest)}")


def describe(values):
    def text(value):
        if isinstance(value, float):
            return f"{value:.3f}"
        if isinstance(value, (list, tuple)):
            return "[" + " ".join(text(item) for item in value) + "]"
        return str(value)

    return ", ".join(f"{key} {text(value)}" for key, value in values.items())


if __name__ == "__main__":
    sys.exit(main())
