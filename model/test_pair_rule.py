# ============================================================================
# test_pair_rule.py : pair test and Manhattan rule across nodes
# ============================================================================

import itertools
import random

import pytest

import pie_model
from pie_model import Atom, pair_test, coarse_distance_sq, DIFF_LIMIT, COORD_MASK
from pie_kernel import CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI

EDGE = tuple(hi - lo for lo, hi in zip(BOX_LO, BOX_HI))
ORIGIN = (0x700000, 0x700000, 0x700000)
REACH = 110000


def with_index(atom, index):
    return Atom(atom.x, atom.y, atom.z, atom.charge, atom.type, index)


# ============================================================================
# Nodes around a shared face, edge or corner
# ============================================================================
def node_box(cell):
    lo = tuple(origin + c * edge for origin, c, edge in zip(ORIGIN, cell, EDGE))
    hi = tuple(low + edge for low, edge in zip(lo, EDGE))
    return lo, hi


def owner(position, cells):
    for cell in cells:
        lo, hi = node_box(cell)
        if all(low <= p < high for p, low, high in zip(position, lo, hi)):
            return cell
    return None


def contact(cells):
    """Centre of the face, edge or corner that all the cells share."""
    point = []
    for axis in range(3):
        values = {cell[axis] for cell in cells}
        if len(values) == 2:
            point.append(ORIGIN[axis] + EDGE[axis])
        else:
            point.append(ORIGIN[axis] + values.pop() * EDGE[axis] + EDGE[axis] // 2)
    return point


def make_atoms(rng, cells, count, reach=REACH):
    centre = contact(cells)
    atoms = []
    index = iter(rng.sample(range(1, 1 << 18), 4 * count))
    while len(atoms) < count:
        position = [c + rng.randint(-reach, reach) for c in centre]
        if owner(position, cells) is None:
            continue
        atoms.append(Atom(*position, rng.randint(-2048, 2047), 1, next(index)))

        # Mirror image across the shared planes, which ties the Manhattan rule
        mirrored = list(position)
        for axis in range(3):
            if len({cell[axis] for cell in cells}) == 2 and rng.randrange(4):
                plane = ORIGIN[axis] + EDGE[axis]
                mirrored[axis] = 2 * plane - 1 - position[axis]
        if mirrored != position and owner(mirrored, cells) is not None:
            atoms.append(Atom(*mirrored, rng.randint(-2048, 2047), 1, next(index)))
    return atoms


def pair_counts(cells, atoms):
    """Times each unordered pair is kept over all nodes."""
    counts = {}
    for cell in cells:
        lo, hi = node_box(cell)
        home = [atom for atom in atoms if owner(atom.position, [cell])]
        for s in atoms:
            for t in home:
                if pair_test(s, t, CUTOFF_SQ, NEAR_SQ, lo, hi):
                    key = tuple(sorted((s.index, t.index)))
                    counts[key] = counts.get(key, 0) + 1
    return counts


def within_cutoff(a, b):
    d = [p - q for p, q in zip(a.position, b.position)]
    return max(abs(v) for v in d) <= DIFF_LIMIT and coarse_distance_sq(d) < CUTOFF_SQ


CONFIGURATIONS = {
    "face":   [(0, 0, 0), (1, 0, 0)],
    "edge":   [(0, 0, 0), (1, 1, 0)],
    "corner": [(0, 0, 0), (1, 1, 1)],
    "corner_mixed": [(1, 0, 1), (0, 1, 0)],
    "eight":  list(itertools.product((0, 1), repeat=3)),
}


def check_once(cells, atoms):
    counts = pair_counts(cells, atoms)
    problems = []
    ties = 0
    for a, b in itertools.combinations(atoms, 2):
        key = tuple(sorted((a.index, b.index)))
        expected = 1 if within_cutoff(a, b) else 0
        if counts.get(key, 0) != expected:
            problems.append((a, b, counts.get(key, 0)))
        ties += expected and owner(a.position, cells) != owner(b.position, cells) and is_tie(a, b, cells)
    selfs = [atom for atom in atoms if (atom.index, atom.index) in counts]
    return problems, selfs, ties


def is_tie(a, b, cells):
    lo, hi = node_box(owner(b.position, cells))
    outside = 0
    face = 0
    for p, u, low, high in zip(a.position, b.position, lo, hi):
        if p < low:
            outside += low - p
            face += u - low + 1
        elif p >= high:
            outside += p - high + 1
            face += high - u
    return outside == face


@pytest.mark.parametrize("name", list(CONFIGURATIONS))
def test_neighbouring_nodes_keep_each_pair_once(name):
    cells = CONFIGURATIONS[name]
    reach = REACH if name == "face" else REACH // 2
    atoms = make_atoms(random.Random(name), cells, 240 if name == "eight" else 160, reach)
    problems, selfs, ties = check_once(cells, atoms)
    assert not problems, problems[:5]
    assert not selfs
    assert ties > 0


def test_home_pairs_kept_once_and_self_never():
    rng = random.Random(5)
    atoms = [Atom(*(rng.randrange(lo, hi) for lo, hi in zip(BOX_LO, BOX_HI)),
                  rng.randint(-2048, 2047), 1, index)
             for index in rng.sample(range(1 << 18), 120)]
    for a, b in itertools.combinations(atoms, 2):
        kept = [pair_test(s, t, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is not None for s, t in ((a, b), (b, a))]
        assert sum(kept) == (1 if within_cutoff(a, b) else 0)
    for atom in atoms:
        assert pair_test(atom, atom, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is None


def test_self_pair_outside_box_never_kept():
    for position in ((BOX_LO[0] - 1, BOX_LO[1], BOX_LO[2]), (BOX_HI[0], BOX_HI[1], BOX_HI[2]),
                     (BOX_LO[0] - 5, BOX_HI[1] + 7, BOX_LO[2] + 9)):
        atom = Atom(*position, 100, 1, 77)
        assert pair_test(atom, atom, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is None


@pytest.mark.parametrize("mutant", ["no_plus_one", "tie_lower_or_equal", "tie_reversed"])
def test_wrong_rule_is_caught(monkeypatch, mutant):
    def wrong(s, t, box_lo, box_hi):
        outside = 0
        face = 0
        for p, u, lo, hi in zip(s.position, t.position, box_lo, box_hi):
            if p < lo:
                outside += lo - p
                face += u - lo + (0 if mutant == "no_plus_one" else 1)
            elif p >= hi:
                outside += p - hi + 1
                face += hi - u
        if mutant == "tie_lower_or_equal":
            return face > outside or (face == outside and t.index <= s.index)
        if mutant == "tie_reversed":
            return face > outside or (face == outside and t.index > s.index)
        return face > outside or (face == outside and t.index < s.index)

    monkeypatch.setattr(pie_model, "manhattan_keeps", wrong)
    cells = CONFIGURATIONS["eight"]
    atoms = make_atoms(random.Random("eight"), cells, 240)
    problems, selfs, _ = check_once(cells, atoms)

    # A reversed tie still keeps each pair once, so only the face ties show it
    assert problems or selfs or not face_ties_hold()


# ============================================================================
# Faces, range ends and padding
# ============================================================================
def face_ties_hold():
    """Streamed atom one unit outside a face, stored atom one unit inside it."""
    outcomes = []
    middle = [(lo + hi) // 2 for lo, hi in zip(BOX_LO, BOX_HI)]
    for axis in range(3):
        inner_hi = list(middle)
        inner_hi[axis] = BOX_HI[axis] - 1
        outer_hi = list(middle)
        outer_hi[axis] = BOX_HI[axis]
        inner_lo = list(middle)
        inner_lo[axis] = BOX_LO[axis]
        outer_lo = list(middle)
        outer_lo[axis] = BOX_LO[axis] - 1
        for inner, outer in ((inner_hi, outer_hi), (inner_lo, outer_lo)):
            t = Atom(*inner, 5, 1, 1000)
            outcomes.append(pair_test(Atom(*outer, 5, 1, 1001), t, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) == "near")
            outcomes.append(pair_test(Atom(*outer, 5, 1, 999), t, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is None)

        # One unit further out the streamed atom loses the tie
        further = list(outer_hi)
        further[axis] += 1
        t = Atom(*inner_hi, 5, 1, 1000)
        outcomes.append(pair_test(Atom(*further, 5, 1, 1001), t, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is None)
    return all(outcomes)


def test_ties_on_faces():
    assert face_ties_hold()


def test_every_face_against_neighbour():
    rng = random.Random(8)
    for axis, side in itertools.product(range(3), (-1, 1)):
        cell = [0, 0, 0]
        cell[axis] = side
        cells = [(0, 0, 0), tuple(cell)]
        atoms = []
        for value in (BOX_LO[axis] - 1, BOX_LO[axis], BOX_LO[axis] + 1,
                      BOX_HI[axis] - 2, BOX_HI[axis] - 1, BOX_HI[axis], BOX_HI[axis] + 1):
            for _ in range(3):
                position = [rng.randrange(lo + 2000, hi - 2000) for lo, hi in zip(BOX_LO, BOX_HI)]
                position[axis] = value
                atoms.append(Atom(*position, 9, 1, rng.randrange(1 << 18)))
        shifted = [Atom(*(p - o + c for p, o, c in zip(atom.position, BOX_LO, ORIGIN)), 9, 1, atom.index)
                   for atom in atoms]
        shifted = [atom for atom in shifted if owner(atom.position, cells)]
        problems, selfs, _ = check_once(cells, shifted)
        assert not problems and not selfs


def test_range_ends_never_pair():
    big_lo = (0, 0, 0)
    big_hi = (COORD_MASK, COORD_MASK, COORD_MASK)
    for axis in range(3):
        low = [100, 100, 100]
        high = [100, 100, 100]
        low[axis] = 0
        high[axis] = COORD_MASK
        a = Atom(*low, 1, 1, 1)
        b = Atom(*high, 1, 1, 2)
        for s, t in ((a, b), (b, a)):
            assert pair_test(s, t, 0x3FFFF, 0x3FFFF, big_lo, big_hi) is None
            assert pair_test(s, t, CUTOFF_SQ, NEAR_SQ, BOX_LO, BOX_HI) is None


def test_range_ends_pair_with_close_atoms():
    for corner in ((0, 0, 0), (COORD_MASK, COORD_MASK, COORD_MASK)):
        step = 1 if corner[0] == 0 else -1
        lo = tuple(0 if step == 1 else COORD_MASK - 200000 for _ in range(3))
        hi = tuple(200000 if step == 1 else COORD_MASK for _ in range(3))
        t = Atom(*corner, 3, 1, 10)
        s = Atom(*(c + step * 1000 for c in corner), 3, 1, 11)
        # At the top end t lies outside the box, but s is home, so the index decides
        assert pair_test(s, t, CUTOFF_SQ, NEAR_SQ, lo, hi) == "near"
        assert pair_test(with_index(s, 9), t, CUTOFF_SQ, NEAR_SQ, lo, hi) is None


def test_range_limit_of_pair_test():
    lo = (0x100000, 0x100000, 0x100000)
    hi = (0x200000, 0x200000, 0x200000)
    t = Atom(0x180000, 0x180000, 0x180000, 1, 1, 1)
    for axis in range(3):
        for size, kept in ((DIFF_LIMIT, True), (DIFF_LIMIT + 1, False)):
            for sign in (1, -1):
                position = list(t.position)
                position[axis] += sign * size
                s = Atom(*position, 1, 1, 2)
                assert (pair_test(s, t, 0x3FFFF, 0, lo, hi) is not None) == kept


def test_radius_comparators():
    lo = (0x100000, 0x100000, 0x100000)
    hi = (0x200000, 0x200000, 0x200000)
    t = Atom(0x180000, 0x180000, 0x180000, 1, 1, 1)

    def streamed(coarse, offset):
        return Atom(*(p + c * 512 + offset for p, c in zip(t.position, coarse)), 1, 1, 2)

    # 191^2 = 36,481 and 192^2 = 36,864 = CUTOFF_SQ
    assert pair_test(streamed((191, 0, 0), 511), t, CUTOFF_SQ, NEAR_SQ, lo, hi) == "far"
    assert pair_test(streamed((192, 0, 0), 0), t, CUTOFF_SQ, NEAR_SQ, lo, hi) is None
    # 99^2 + 14^2 + 1^2 = 9,998 and 100^2 = 10,000 = NEAR_SQ
    assert pair_test(streamed((99, 14, 1), 511), t, CUTOFF_SQ, NEAR_SQ, lo, hi) == "near"
    assert pair_test(streamed((100, 0, 0), 0), t, CUTOFF_SQ, NEAR_SQ, lo, hi) == "far"
    # Coarse distance takes |d| >> 9 on each axis
    assert coarse_distance_sq((511, -511, 0)) == 0
    assert coarse_distance_sq((512, -512, -1023)) == 3


def test_padding_never_kept():
    rng = random.Random(9)
    for _ in range(3000):
        position = [rng.randrange(lo - 1000, hi + 1000) for lo, hi in zip(BOX_LO, BOX_HI)]
        near = [p + rng.randint(-30000, 30000) for p in position]
        s = Atom(*position, 7, rng.choice((0, 1)), rng.randrange(1 << 18))
        t = Atom(*near, 7, 0 if s.type else rng.choice((0, 1)), rng.randrange(1 << 18))
        assert pair_test(s, t, 0x3FFFF, 0x3FFFF, BOX_LO, BOX_HI) is None
        assert pair_test(t, s, 0x3FFFF, 0x3FFFF, BOX_LO, BOX_HI) is None
