# ============================================================================
# test_arithmetic.py : rounding, kernels and record packing
# ============================================================================

import random
from fractions import Fraction

import pytest

import pie_model
import pie_kernel
from pie_model import (Atom, rhe, wrap32, near_force, narrow_force, narrow_diff, scaled_position,
                       pack_atom, unpack_atom, pack_result, unpack_result, pack_sum, unpack_sum)


# ============================================================================
# Rounding and wrap
# ============================================================================
RHE_CASES = [
    (5, 1, 2),
    (7, 1, 4),
    (-5, 1, -2),
    (-7, 1, -4),
    (6, 2, 2),
    (10, 2, 2),
    (-6, 2, -2),
    (-10, 2, -2),
    (9, 2, 2),
    (11, 2, 3),
    (-9, 2, -2),
    (-11, 2, -3),
    (384, 8, 2),
    (640, 8, 2),
    (-384, 8, -2),
    (-640, 8, -2),
    (383, 8, 1),
    (385, 8, 2),
    (-129, 8, -1),
    (-128, 8, 0),
    (128, 8, 0),
    (0, 8, 0),
    (12, 0, 12),
]


@pytest.mark.parametrize("value, shift, expected", RHE_CASES)
def test_rhe_hand_cases(value, shift, expected):
    assert rhe(value, shift) == expected


def test_rhe_matches_exact_half_even():
    rng = random.Random(11)
    for _ in range(20000):
        shift = rng.choice((1, 2, 8))
        value = rng.randint(-(1 << 40), 1 << 40)
        assert rhe(value, shift) == round(Fraction(value, 1 << shift))


def test_wrap32():
    assert wrap32(0x7FFFFFFF) == 0x7FFFFFFF
    assert wrap32(0x80000000) == -0x80000000
    assert wrap32(-0x80000001) == 0x7FFFFFFF
    assert wrap32(0x1_0000_0005) == 5
    assert wrap32(-1) == -1


# ============================================================================
# Hand-computed pairs
# ============================================================================
NEAR_TABLE = tuple({1: (20000, -8000, 3000), 15: (30000, -1000, 200)}.get(segment, (0, 0, 0))
                   for segment in range(16))
NARROW_TABLE = tuple({2: (300, -120), 7: (200, -90)}.get(segment, (0, 0)) for segment in range(8))


def near_by_hand():
    # dx = 70000, dy = -50000, dz = 20000, qs = 700, qt = -900, NEAR_SHIFT = 20
    r2 = 70000 ** 2 + 50000 ** 2 + 20000 ** 2
    assert r2 == 7_800_000_000
    u = 7438                                   # 7,800,000,000 / 2^20 = 7438.66
    segment, t = 1, 3342                       # 7438 = 4096 + 3342
    h = -8000 + 2447                           # 3000 * 3342 = 10,026,000, / 4096 = 2447.75
    f = 20000 - 4531                           # -5553 * 3342 = -18,558,126, / 4096 = -4530.79
    qq = -630000
    g = -581                                   # -630,000 * 15,469 / 2^24 = -580.88
    fx = -158867                               # -581 * 70000 / 256 = -158,867.1875
    fy = 113477                                # -581 * -50000 / 256 = 113,476.5625
    fz = -45391                                # -581 * 20000 / 256 = -45,390.625
    assert (u, segment, t, h, f, qq, g) == (7438, 1, 3342, -5553, 15469, -630000, -581)
    return fx, fy, fz


def near_clipped_by_hand():
    # The same pair with NEAR_SHIFT = 16
    u = 65535                                  # 7,800,000,000 / 2^16 = 119,018.55, clipped
    segment, t = 15, 4095
    h = -1000 + 199                            # 200 * 4095 = 819,000, / 4096 = 199.95
    f = 30000 - 801                            # -801 * 4095 = -3,280,095, / 4096 = -800.80
    g = -1097                                  # -630,000 * 29,199 / 2^24 = -1096.45
    fx = -299961                               # -1097 * 70000 / 256 = -299,960.9375
    fy = 214258                                # -1097 * -50000 / 256 = 214,257.8125
    fz = -85703                                # -1097 * 20000 / 256 = -85,703.125
    assert (u, segment, t, h, f, g) == (65535, 15, 4095, -801, 29199, -1097)
    return fx, fy, fz


def narrow_by_hand():
    # ex = 1501, ey = -1198, ez = -901, qs = -1500, qt = 1300, NARROW_SHIFT = 8
    r2 = 1501 ** 2 + 1198 ** 2 + 901 ** 2
    assert r2 == 4_500_006
    u = 17578                                  # 4,500,006 / 256 = 17,578.15
    segment, t = 2, 597                        # 17578 >> 13 = 2, (17578 >> 1) & 4095 = 597
    f = 300 - 18                               # -120 * 597 = -71,640, / 4096 = -17.49
    qq = -1950000
    g = -8391                                  # -1,950,000 * 282 / 65536 = -8390.81
    fx = -3148723                              # -8391 * 1501 / 4 = -3,148,722.75
    fy = 2513104                               # -8391 * -1198 / 4 = 2,513,104.5, half to even
    fz = 1890073                               # -8391 * -901 / 4 = 1,890,072.75
    assert (u, segment, t, f, qq, g) == (17578, 2, 597, 282, -1950000, -8391)
    return fx, fy, fz


def narrow_clipped_by_hand():
    # The same pair with NARROW_SHIFT = 6
    u = 65535                                  # 4,500,006 / 64 = 70,312.59, clipped
    segment, t = 7, 4095                       # (65535 >> 1) & 4095 = 4095
    f = 200 - 90                               # -90 * 4095 = -368,550, / 4096 = -89.98
    g = -3274                                  # -1,950,000 * 110 / 65536 = -3273.01
    fx = -1228568                              # -3274 * 1501 / 4 = -1,228,568.5, half to even
    fy = 980563                                # -3274 * -1198 / 4 = 980,563
    fz = 737468                                # -3274 * -901 / 4 = 737,468.5, half to even
    assert (u, segment, t, f, g) == (65535, 7, 4095, 110, -3274)
    return fx, fy, fz


def test_near_pair_by_hand():
    assert near_force(70000, -50000, 20000, 700, -900, NEAR_TABLE, 20) == near_by_hand()
    assert near_force(70000, -50000, 20000, 700, -900, NEAR_TABLE, 16) == near_clipped_by_hand()


def test_narrow_pair_by_hand():
    assert narrow_force(1501, -1198, -901, -1500, 1300, NARROW_TABLE, 8) == narrow_by_hand()
    assert narrow_force(1501, -1198, -901, -1500, 1300, NARROW_TABLE, 6) == narrow_clipped_by_hand()


def test_scaled_position_clips():
    assert scaled_position(65535 << 20, 20) == 65535
    assert scaled_position((65536 << 20) - 1, 20) == 65535
    assert scaled_position(65536 << 20, 20) == 65535
    assert scaled_position((1 << 36) - 1, 0) == 65535
    assert scaled_position((1 << 36) - 1, 31) == 31
    assert scaled_position(12345, 0) == 12345
    assert scaled_position(65536, 0) == 65535


def test_wrapped_position_is_caught(monkeypatch):
    monkeypatch.setattr(pie_model, "scaled_position", lambda r2, shift: (r2 >> shift) & 0xFFFF)
    near = near_force(70000, -50000, 20000, 700, -900, NEAR_TABLE, 16)
    narrow = narrow_force(1501, -1198, -901, -1500, 1300, NARROW_TABLE, 6)
    assert near != near_clipped_by_hand() and narrow != narrow_clipped_by_hand()


def test_narrow_diff_rounds_down():
    assert narrow_diff(131071) == 2047
    assert narrow_diff(-131071) == -2048
    assert narrow_diff(-1) == -1
    assert narrow_diff(63) == 0
    assert narrow_diff(-64) == -1
    assert narrow_diff(-65) == -2


@pytest.mark.parametrize("wrong", ["floor", "half_up"])
def test_wrong_rounding_is_caught(monkeypatch, wrong):
    def floor(value, shift):
        return value >> shift

    def half_up(value, shift):
        return (value + (1 << (shift - 1))) >> shift if shift else value

    monkeypatch.setattr(pie_model, "rhe", floor if wrong == "floor" else half_up)
    near = near_force(70000, -50000, 20000, 700, -900, NEAR_TABLE, 20)
    narrow = narrow_force(1501, -1198, -901, -1500, 1300, NARROW_TABLE, 8)
    assert near != near_by_hand() or narrow != narrow_by_hand()


def test_width_check_fails_outside_specification():
    with pytest.raises(ArithmeticError):
        near_force(131072, 0, 0, 1, 1, NEAR_TABLE, 20)
    with pytest.raises(ArithmeticError):
        narrow_force(2048, 0, 0, 1, 1, NARROW_TABLE, 8)
    with pytest.raises(ArithmeticError):
        near_force(1000, 0, 0, 4096, 4096, NEAR_TABLE, 20)


def test_largest_pairs_stay_in_widths():
    for low in (True, False):
        a24 = -(1 << 23) if low else (1 << 23) - 1
        a16 = -(1 << 15) if low else (1 << 15) - 1
        near_table = tuple((a24, a16, a16) for _ in range(16))
        narrow_table = tuple((a16, a16) for _ in range(8))
        for shift in (0, 16, 31):
            for d in (131071, -131071, -131072):
                near_force(d, d, d, -2048, -2048, near_table, shift)
            for e in (2047, -2048):
                narrow_force(e, e, e, -2048, -2048, narrow_table, shift)


# ============================================================================
# Reference kernel
# ============================================================================
def test_reference_tables_are_the_fit():
    assert pie_kernel.fit_near_table() == pie_kernel.NEAR_TABLE
    assert pie_kernel.fit_narrow_table() == pie_kernel.NARROW_TABLE


def test_reference_kernel_falls_and_agrees_between_pipelines():
    def near_f(u):
        a, b, c = pie_kernel.NEAR_TABLE[u >> 12]
        t = u & 4095
        return a + (((b + ((c * t) >> 12)) * t) >> 12)

    def narrow_f(u):
        a, b = pie_kernel.NARROW_TABLE[u >> 13]
        return a + ((b * ((u >> 1) & 4095)) >> 12)

    # The two floor steps make f rise by a unit or two between neighbours
    values = [near_f(u) for u in range(0, 65536)]
    assert all(later <= earlier + 2 for earlier, later in zip(values, values[1:]))
    assert all(values[u + 256] < values[u] for u in range(len(values) - 256))

    # A narrow position counts 2^(NARROW_SHIFT + 12) of r2, a near one 2^NEAR_SHIFT
    step = pie_kernel.NARROW_SHIFT + 12 - pie_kernel.NEAR_SHIFT
    for u in range(pie_kernel.far_position_low() << step, 65536, 97):
        assert abs(near_f(u) / 256 - narrow_f(u >> step)) <= 0.031 * near_f(u) / 256 + 1
    for u in range(0, 65536, 89):
        assert abs(near_f(u) - pie_kernel.near_kernel(u)) <= 0.0001 * pie_kernel.near_kernel(u) + 1


def test_reference_settings_fit_registers():
    pie_kernel.reference_settings().check()


# ============================================================================
# Record packing
# ============================================================================
def test_atom_fields():
    atom = Atom(x=0xABCDEF, y=0x123456, z=0xFEDCBA, charge=-2048, type=63, index=0x3FFFF, last=True)
    word = pack_atom(atom)
    assert word & 0xFFFFFF == 0xABCDEF
    assert (word >> 24) & 0xFFFFFF == 0x123456
    assert (word >> 48) & 0xFFFFFF == 0xFEDCBA
    assert (word >> 72) & 0xFFF == 0x800
    assert (word >> 84) & 0x3F == 63
    assert (word >> 90) & 0x3FFFF == 0x3FFFF
    assert (word >> 108) == 1
    assert unpack_atom(word) == atom


def test_atom_round_trip():
    rng = random.Random(3)
    for _ in range(2000):
        atom = Atom(rng.randrange(1 << 24), rng.randrange(1 << 24), rng.randrange(1 << 24),
                    rng.randint(-2048, 2047), rng.randrange(64), rng.randrange(1 << 18),
                    bool(rng.randrange(2)))
        assert unpack_atom(pack_atom(atom)) == atom


def test_atom_outside_fields_is_refused():
    with pytest.raises(ValueError):
        pack_atom(Atom(1 << 24, 0, 0, 0, 1, 0))
    with pytest.raises(ValueError):
        pack_atom(Atom(0, 0, 0, 2048, 1, 0))
    with pytest.raises(ValueError):
        pack_atom(Atom(0, 0, 0, 0, 1, 1 << 18))


def test_result_and_sum_words():
    word = pack_result(-1, 2, -0x80000000, 0x2ABCD)
    assert word == (0x2ABCD << 96) | (0x80000000 << 64) | (2 << 32) | 0xFFFFFFFF
    assert word >> 114 == 0
    assert unpack_result(word) == (-1, 2, -0x80000000, 0x2ABCD)
    total = pack_sum(5, -6, 7)
    assert total >> 96 == 0
    assert unpack_sum(total) == (5, -6, 7)
    with pytest.raises(ValueError):
        unpack_sum(total | 1 << 100)
