# ============================================================================
# pie_kernel.py : reference kernel tables, radii, scales and home box
# ============================================================================

from pie_model import Settings, NEAR_SEGMENTS, NARROW_SEGMENTS, NARROW_DIFF_SHIFT

# ----------------------------------------------------------------------------
# Kernel, scales and radii
# ----------------------------------------------------------------------------
# The kernel is the softened Coulomb force scale
#   f(r2) = PEAK * (1 + r2 / SOFTENING_SQ) ** -1.5,
# with r2 the squared distance in coordinate units. It falls as 1 / r^3
# beyond the softening length of about 92,700 units. The force on an axis is
# about qs * qt * f * d / 2^32 for a near pair and qs * qt * f * d / 2^24 for
# a far pair, so the narrow table holds the kernel divided by 256.
#
# The cutoff is 192 coarse units (CUTOFF_SQ = 36,864). A kept pair then has
# |d| >> 9 <= 191 on each axis, so |d| <= 98,303, inside the pair test's
# 131,071. The home box is 114,688 by 122,880 by 131,072 units, longer than
# the cutoff on every axis, so only face, edge and corner neighbours share a
# pair and the Manhattan rule keeps each pair once. The box starts at
# 0x7C0000, which leaves more than 8 million units on either side for
# imported atoms. NEAR_SQ = 10,000 (100 coarse units) makes about a quarter
# of the kept pairs of the reference workload near.
#
# A near pair has r2 below about 2.72e9, so NEAR_SHIFT = 16 puts it at u up
# to 41,400, in segments 0 to 10. A far pair has r2 >= 2^18 * NEAR_SQ and
# 12-bit differences with r2 below about 2.41e6, so NARROW_SHIFT = 6 puts it
# at u from NEAR_SQ = 10,000 to about 37,600, in narrow segments 1 to 4. One
# step less on either scale would clip 22% of the near or 14% of the far
# pairs of the workload case to the end point of the last segment. The near
# table is within 0.01% of f, and the narrow table, whose values of about 40
# to 130 are rounded to whole units, within 3.1% of f / 256. At PEAK = 48,000
# the b and c coefficients take at most 13 of their 16 bits.
PEAK         = 48000
SOFTENING_SQ = 1 << 33
NARROW_SCALE = 256
CUTOFF_SQ    = 192 * 192
NEAR_SQ      = 100 * 100
NEAR_SHIFT   = 16
NARROW_SHIFT = 6

BOX_LO = (0x7C0000, 0x7C0000, 0x7C0000)
BOX_HI = (0x7DC000, 0x7DE000, 0x7E0000)

# ----------------------------------------------------------------------------
# Fitted tables (reproduced by fit_near_table and fit_narrow_table)
# ----------------------------------------------------------------------------
NEAR_TABLE = (
    (48000, -2248, 83),
    (45835, -2082, 75),
    (43827, -1932, 68),
    (41963, -1797, 61),
    (40226, -1675, 55),
    (38607, -1564, 50),
    (37093, -1463, 46),
    (35675, -1371, 42),
    (34346, -1287, 39),
    (33097, -1210, 35),
    (31922, -1140, 33),
    (30815, -1074, 30),
    (29771, -1014, 28),
    (28784,  -959, 26),
    (27850,  -908, 24),
    (26966,  -860, 22),
)

NARROW_TABLE = (
    (185, -53),
    (132, -30),
    (101, -21),
    ( 81, -15),
    ( 66, -11),
    ( 55,  -8),
    ( 47,  -6),
    ( 41,  -5),
)


def kernel(r2):
    return PEAK * (1.0 + r2 / SOFTENING_SQ) ** -1.5


def near_kernel(u, shift=NEAR_SHIFT):
    """Kernel at position u of the near table."""
    return kernel(u << shift)


def narrow_kernel(u, shift=NARROW_SHIFT):
    """Kernel at position u of the narrow table, in the narrow table's units."""
    return kernel(u << (shift + 2 * NARROW_DIFF_SHIFT)) / NARROW_SCALE


def far_position_low(shift=NARROW_SHIFT, near_sq=NEAR_SQ):
    """Lowest narrow position of a far pair."""
    return (near_sq << 18) >> (shift + 2 * NARROW_DIFF_SHIFT)


def least_squares(rows, targets):
    """Solve the normal equations of a small linear fit."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)]
              + [sum(row[i] * target for row, target in zip(rows, targets))]
              for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def fit_near_table(function=near_kernel):
    """Quadratic in t / 4096 over each 4,096-wide segment of u."""
    table = []
    for segment in range(NEAR_SEGMENTS):
        rows = [(1.0, t / 4096.0, (t / 4096.0) ** 2) for t in range(4096)]
        targets = [function(4096 * segment + t) for t in range(4096)]
        table.append(tuple(int(round(value)) for value in least_squares(rows, targets)))
    return tuple(table)


# Segments below the far pairs are fitted over their whole span, only to
# give their registers sensible values.
def fit_narrow_table(function=narrow_kernel, u_low=None):
    """Line in t / 4096 over each 8,192-wide segment of u, from u_low up."""
    u_low = far_position_low() if u_low is None else u_low
    table = []
    for segment in range(NARROW_SEGMENTS):
        start = 8192 * segment
        end = 8192 * (segment + 1)
        span = range(max(start, u_low), end) if u_low < end else range(start, end)
        rows = [(1.0, ((u >> 1) & 4095) / 4096.0) for u in span]
        targets = [function(u) for u in span]
        table.append(tuple(int(round(value)) for value in least_squares(rows, targets)))
    return tuple(table)


def reference_settings(first_block=0, pass_count=1):
    return Settings(cutoff_sq=CUTOFF_SQ, near_sq=NEAR_SQ, near_shift=NEAR_SHIFT,
                    narrow_shift=NARROW_SHIFT, box_lo=BOX_LO, box_hi=BOX_HI,
                    near_table=NEAR_TABLE, narrow_table=NARROW_TABLE,
                    first_block=first_block, pass_count=pass_count)
