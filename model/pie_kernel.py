# ============================================================================
# pie_kernel.py : reference kernel tables, radii and home box
# ============================================================================

from pie_model import Settings, NEAR_SEGMENTS, NARROW_SEGMENTS

# ----------------------------------------------------------------------------
# Kernel and radii
# ----------------------------------------------------------------------------
# Both kernels take u = r2 >> 20, with r2 the squared distance in coordinate
# units. The force on an axis is about qs * qt * f * d / 2^32 for a near pair
# and qs * qt * f * d / 2^24 for a far pair, so the narrow table holds the
# near kernel divided by 256.
#
# The kernel is the softened Coulomb force scale
#   f(u) = PEAK * (1 + u / SOFTENING) ** -1.5,
# which falls as 1 / r^3 beyond the softening length. The near table's b and
# c have 16 bits, so f may drop by less than 32,768 across one 4,096-wide
# segment of u. With SOFTENING = 8192 (r of about 92,700 units), PEAK = 48,000
# is the largest whole thousand that fits, with b = -32,144 in segment 0. The
# fitted near kernel is within 0.9% of f. The narrow values run from about
# 126 at the near radius to about 60 at the cutoff, so after rounding the
# narrow kernel is within 9% of f / 256.
#
# The cutoff is 192 coarse units (CUTOFF_SQ = 36,864). A kept pair then has
# |d| >> 9 <= 191 on each axis, so |d| <= 98,303, inside the pair test's
# 131,071. The home box is 114,688 by 122,880 by 131,072 units, longer than
# the cutoff on every axis, so only face, edge and corner neighbours share a
# pair and the Manhattan rule keeps each pair once. The box starts at
# 0x7C0000, which leaves more than 8 million units on either side for
# imported atoms. NEAR_SQ = 10,000 (100 coarse units) makes about a quarter
# of the kept pairs of the reference workload near. A far pair has
# r2 >= 2^18 * NEAR_SQ, so u >= NEAR_SQ / 4 = 2,500, and the narrow table is
# fitted from there up.
PEAK         = 48000
SOFTENING    = 8192
NARROW_SCALE = 256
CUTOFF_SQ    = 192 * 192
NEAR_SQ      = 100 * 100

BOX_LO = (0x7C0000, 0x7C0000, 0x7C0000)
BOX_HI = (0x7DC000, 0x7DE000, 0x7E0000)

# ----------------------------------------------------------------------------
# Fitted tables (reproduced by fit_near_table and fit_narrow_table)
# ----------------------------------------------------------------------------
NEAR_TABLE = (
    (47708, -32144, 10789),
    (26068, -12296,  3248),
    (16952,  -6128,  1336),
    (12136,  -3550,   659),
    ( 9234,  -2266,   366),
    ( 7329,  -1549,   221),
    ( 5999,  -1112,   143),
    ( 5028,   -831,    97),
    ( 4293,   -639,    68),
    ( 3721,   -504,    49),
    ( 3266,   -406,    37),
    ( 2896,   -333,    28),
    ( 2592,   -277,    22),
    ( 2337,   -233,    17),
    ( 2121,   -198,    14),
    ( 1937,   -170,    11),
)

NARROW_TABLE = (
    (145, -83),
    ( 63, -29),
    ( 35, -12),
    ( 23,  -7),
    ( 17,  -4),
    ( 13,  -3),
    ( 10,  -2),
    (  8,  -1),
)


def kernel(u):
    return PEAK * (1.0 + u / SOFTENING) ** -1.5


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


# No pair reaches u above 49,152, so near segments 12 to 15 and narrow
# segment 7 are fitted only to give their registers sensible values.
def fit_near_table(function=kernel):
    """Quadratic in t / 4096 over each 4,096-wide segment of u."""
    table = []
    for segment in range(NEAR_SEGMENTS):
        rows = [(1.0, t / 4096.0, (t / 4096.0) ** 2) for t in range(4096)]
        targets = [function(4096 * segment + t) for t in range(4096)]
        table.append(tuple(int(round(value)) for value in least_squares(rows, targets)))
    return tuple(table)


def fit_narrow_table(function=kernel, u_low=NEAR_SQ // 4):
    """Line in t / 4096 over each 8,192-wide segment of u, from u_low up."""
    table = []
    for segment in range(NARROW_SEGMENTS):
        span = range(max(8192 * segment, u_low), 8192 * (segment + 1))
        rows = [(1.0, ((u >> 1) & 4095) / 4096.0) for u in span]
        targets = [function(u) / NARROW_SCALE for u in span]
        table.append(tuple(int(round(value)) for value in least_squares(rows, targets)))
    return tuple(table)


def reference_settings(first_block=0, pass_count=1):
    return Settings(cutoff_sq=CUTOFF_SQ, near_sq=NEAR_SQ, box_lo=BOX_LO, box_hi=BOX_HI,
                    near_table=NEAR_TABLE, narrow_table=NARROW_TABLE,
                    first_block=first_block, pass_count=pass_count)
