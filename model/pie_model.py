# ============================================================================
# pie_model.py : bit-exact reference model of Oolong-PIE
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Record widths
# ----------------------------------------------------------------------------
COORD_BITS   = 24
CHARGE_BITS  = 12
TYPE_BITS    = 6
INDEX_BITS   = 18
FORCE_BITS   = 32
RESULT_BITS  = 3 * FORCE_BITS + INDEX_BITS
ATOM_BITS    = 128
SUM_BITS     = 128

COORD_MASK   = (1 << COORD_BITS) - 1
CHARGE_MASK  = (1 << CHARGE_BITS) - 1
TYPE_MASK    = (1 << TYPE_BITS) - 1
INDEX_MASK   = (1 << INDEX_BITS) - 1
FORCE_MASK   = (1 << FORCE_BITS) - 1

# ----------------------------------------------------------------------------
# Block organisation and pair arithmetic
# ----------------------------------------------------------------------------
TILES             = 8
SLOTS             = 4
BLOCK_ATOMS       = TILES * SLOTS
BLOCKS            = 32
MEMORY_ATOMS      = BLOCKS * BLOCK_ATOMS
SRAMS             = 4
DIFF_LIMIT        = 131071
COARSE_SHIFT      = 9
NARROW_DIFF_SHIFT = 6
RADIUS_SQ_MASK    = (1 << 18) - 1
SCALE_MASK        = 0x1F
POSITION_LIMIT    = 65535
NEAR_SEGMENTS     = 16
NARROW_SEGMENTS   = 8

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID           = 0x000
REG_CONTROL      = 0x001
REG_STATUS       = 0x002
REG_RUN          = 0x003
REG_CUTOFF_SQ    = 0x004
REG_NEAR_SQ      = 0x005
REG_NEAR_SHIFT   = 0x006
REG_NARROW_SHIFT = 0x007
REG_BOX_LO       = (0x008, 0x009, 0x00A)
REG_BOX_HI       = (0x00C, 0x00D, 0x00E)
REG_PASS_DONE    = 0x010
REG_LOAD_PTR     = 0x011
REG_NEAR_COUNT   = 0x012
REG_NARROW       = 0x100
REG_NEAR         = 0x200
RELEASE_ID       = {"1.0": 0x50494501, "1.1": 0x50494502}
ID_VALUE         = RELEASE_ID["1.0"]

NEAR_COUNT_BITS  = 32
NEAR_COUNT_MASK  = (1 << NEAR_COUNT_BITS) - 1

CONTROL_START        = 1 << 0
CONTROL_CLEAR        = 1 << 1
CONTROL_UNLOAD       = 1 << 2
CONTROL_LOAD_RESTART = 1 << 3


# ============================================================================
# Integer helpers
# ============================================================================
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def wrap32(value):
    return signed(value, FORCE_BITS)


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def add3(left, right):
    return tuple(wrap32(a + b) for a, b in zip(left, right))


def sub3(left, right):
    return tuple(wrap32(a - b) for a, b in zip(left, right))


ZERO3 = (0, 0, 0)


# ============================================================================
# Records
# ============================================================================
@dataclass(frozen=True)
class Atom:
    x: int
    y: int
    z: int
    charge: int
    type: int
    index: int
    last: bool = False

    @property
    def position(self):
        return (self.x, self.y, self.z)

    @property
    def padding(self):
        return self.type == 0

    def with_last(self, last=True):
        return Atom(self.x, self.y, self.z, self.charge, self.type, self.index, last)


def pack_atom(atom):
    for coordinate in atom.position:
        if not 0 <= coordinate <= COORD_MASK:
            raise ValueError(f"coordinate {coordinate} outside 24 bits")
    if not fits_signed(atom.charge, CHARGE_BITS):
        raise ValueError(f"charge {atom.charge} outside 12 bits")
    if not 0 <= atom.type <= TYPE_MASK:
        raise ValueError(f"type {atom.type} outside 6 bits")
    if not 0 <= atom.index <= INDEX_MASK:
        raise ValueError(f"index {atom.index} outside 18 bits")
    return (atom.x
            | atom.y << 24
            | atom.z << 48
            | (atom.charge & CHARGE_MASK) << 72
            | atom.type << 84
            | atom.index << 90
            | int(bool(atom.last)) << 108)


def unpack_atom(word):
    return Atom(x=word & COORD_MASK,
                y=(word >> 24) & COORD_MASK,
                z=(word >> 48) & COORD_MASK,
                charge=signed(word >> 72, CHARGE_BITS),
                type=(word >> 84) & TYPE_MASK,
                index=(word >> 90) & INDEX_MASK,
                last=bool((word >> 108) & 1))


def pack_force(fx, fy, fz):
    return (fx & FORCE_MASK) | (fy & FORCE_MASK) << 32 | (fz & FORCE_MASK) << 64


def unpack_force(word):
    return (signed(word, 32), signed(word >> 32, 32), signed(word >> 64, 32))


def pack_result(fx, fy, fz, index):
    if not 0 <= index <= INDEX_MASK:
        raise ValueError(f"index {index} outside 18 bits")
    return pack_force(fx, fy, fz) | index << 96


def unpack_result(word):
    return unpack_force(word) + ((word >> 96) & INDEX_MASK,)


def pack_sum(fx, fy, fz):
    return pack_force(fx, fy, fz)


def unpack_sum(word):
    if word >> 96:
        raise ValueError("force-sum word has nonzero bits 127:96")
    return unpack_force(word)


# ============================================================================
# Pair test
# ============================================================================
def manhattan_keeps(s, t, box_lo, box_hi):
    outside = 0
    face = 0
    for p, u, lo, hi in zip(s.position, t.position, box_lo, box_hi):
        if p < lo:
            outside += lo - p
            face += u - lo + 1
        elif p >= hi:
            outside += p - hi + 1
            face += hi - u
    return face > outside or (face == outside and t.index < s.index)


def coarse_distance_sq(d):
    return sum((abs(v) >> COARSE_SHIFT) ** 2 for v in d)


def pair_test(s, t, cutoff_sq, near_sq, box_lo, box_hi):
    if s.type == 0 or t.type == 0:
        return None

    d = (s.x - t.x, s.y - t.y, s.z - t.z)
    if any(abs(v) > DIFF_LIMIT for v in d):
        return None

    r2c = coarse_distance_sq(d)
    if r2c >= cutoff_sq:
        return None

    if not manhattan_keeps(s, t, box_lo, box_hi):
        return None

    return "near" if r2c < near_sq else "far"


# ============================================================================
# Kernels
# ============================================================================
def width(value, bits, is_signed=True):
    """Raise when an intermediate leaves the specification's width."""
    if is_signed:
        fits = fits_signed(value, bits)
    else:
        fits = 0 <= value < (1 << bits)
    if not fits:
        raise ArithmeticError(f"{value} outside {bits} bits")
    return value


def scaled_position(r2, shift):
    """u of step 2: the squared distance scaled onto the segments."""
    return min(r2 >> shift, POSITION_LIMIT)


def near_force(dx, dy, dz, qs, qt, near_table, shift):
    for d in (dx, dy, dz):
        width(d, 18)
    r2 = width(dx * dx + dy * dy + dz * dz, 36, False)
    u = scaled_position(r2, shift)
    segment = u >> 12
    t = u & 4095

    a, b, c = near_table[segment]
    h = width(b + ((c * t) >> 12), 17)
    f = width(a + ((h * t) >> 12), 25)

    qq = width(qs * qt, 24)
    g = width((qq * f) >> 24, 25)
    return tuple(wrap32(rhe(g * d, 8)) for d in (dx, dy, dz))


def narrow_diff(d):
    return d >> NARROW_DIFF_SHIFT


def narrow_force(ex, ey, ez, qs, qt, narrow_table, shift):
    for e in (ex, ey, ez):
        width(e, 12)
    r2 = width(ex * ex + ey * ey + ez * ez, 24, False)
    u = scaled_position(r2, shift)
    segment = u >> 13
    t = (u >> 1) & 4095

    a, b = narrow_table[segment]
    f = width(a + ((b * t) >> 12), 17)

    qq = width(qs * qt, 24)
    g = width((qq * f) >> 16, 25)
    return tuple(wrap32(rhe(g * e, 2)) for e in (ex, ey, ez))


def near_distance_sq(dx, dy, dz):
    return dx * dx + dy * dy + dz * dz


def narrow_distance_sq(dx, dy, dz):
    ex, ey, ez = (narrow_diff(d) for d in (dx, dy, dz))
    return ex * ex + ey * ey + ez * ez


def pair_force(s, t, kind, settings):
    d = (s.x - t.x, s.y - t.y, s.z - t.z)
    if kind == "near":
        return near_force(*d, s.charge, t.charge, settings.near_table, settings.near_shift)
    e = tuple(narrow_diff(v) for v in d)
    return narrow_force(*e, s.charge, t.charge, settings.narrow_table, settings.narrow_shift)


# ============================================================================
# Register settings
# ============================================================================
@dataclass
class Settings:
    cutoff_sq: int
    near_sq: int
    near_shift: int
    narrow_shift: int
    box_lo: tuple
    box_hi: tuple
    near_table: tuple
    narrow_table: tuple
    first_block: int = 0
    pass_count: int = 1

    def check(self):
        if len(self.near_table) != NEAR_SEGMENTS or len(self.narrow_table) != NARROW_SEGMENTS:
            raise ValueError("table length")
        for a, b, c in self.near_table:
            if not (fits_signed(a, 24) and fits_signed(b, 16) and fits_signed(c, 16)):
                raise ValueError(f"near coefficients {(a, b, c)} outside 24/16/16 bits")
        for a, b in self.narrow_table:
            if not (fits_signed(a, 16) and fits_signed(b, 16)):
                raise ValueError(f"narrow coefficients {(a, b)} outside 16 bits")
        for value in (self.cutoff_sq, self.near_sq):
            if not 0 <= value <= RADIUS_SQ_MASK:
                raise ValueError(f"radius {value} outside 18 bits")
        for value in (self.near_shift, self.narrow_shift):
            if not 0 <= value <= SCALE_MASK:
                raise ValueError(f"kernel scale {value} outside 0 to 31")
        for value in self.box_lo + self.box_hi:
            if not 0 <= value <= COORD_MASK:
                raise ValueError(f"box bound {value} outside 24 bits")
        if not 0 <= self.first_block < BLOCKS or not 0 <= self.pass_count <= 255:
            raise ValueError("RUN fields")

    def register_writes(self, run=True):
        self.check()
        writes = []
        for segment, (a, b) in enumerate(self.narrow_table):
            writes.append((REG_NARROW + segment, (a & 0xFFFF) | (b & 0xFFFF) << 16))
        for segment, (a, b, c) in enumerate(self.near_table):
            writes.append((REG_NEAR + 2 * segment, a & 0xFFFFFF))
            writes.append((REG_NEAR + 2 * segment + 1, (b & 0xFFFF) | (c & 0xFFFF) << 16))
        writes.append((REG_CUTOFF_SQ, self.cutoff_sq))
        writes.append((REG_NEAR_SQ, self.near_sq))
        writes.append((REG_NEAR_SHIFT, self.near_shift))
        writes.append((REG_NARROW_SHIFT, self.narrow_shift))
        for axis in range(3):
            writes.append((REG_BOX_LO[axis], self.box_lo[axis]))
            writes.append((REG_BOX_HI[axis], self.box_hi[axis]))
        if run:
            writes.append(run_write(self.first_block, self.pass_count))
        return writes

    def with_run(self, first_block, pass_count):
        return Settings(self.cutoff_sq, self.near_sq, self.near_shift, self.narrow_shift,
                        self.box_lo, self.box_hi, self.near_table, self.narrow_table,
                        first_block, pass_count)


def run_write(first_block, pass_count):
    return (REG_RUN, (first_block & 0x1F) | (pass_count & 0xFF) << 8)


def apply_register_writes(writes, base=None):
    """Decode register writes on top of base, as the register file would."""
    near = [list(entry) for entry in base.near_table] if base else [[0, 0, 0] for _ in range(NEAR_SEGMENTS)]
    narrow = [list(entry) for entry in base.narrow_table] if base else [[0, 0] for _ in range(NARROW_SEGMENTS)]
    box_lo = list(base.box_lo) if base else [0, 0, 0]
    box_hi = list(base.box_hi) if base else [0, 0, 0]
    cutoff_sq = base.cutoff_sq if base else 0
    near_sq = base.near_sq if base else 0
    near_shift = base.near_shift if base else 0
    narrow_shift = base.narrow_shift if base else 0
    first_block = base.first_block if base else 0
    pass_count = base.pass_count if base else 0

    for address, data in writes:
        if address == REG_RUN:
            first_block = data & 0x1F
            pass_count = (data >> 8) & 0xFF
        elif address == REG_CUTOFF_SQ:
            cutoff_sq = data & RADIUS_SQ_MASK
        elif address == REG_NEAR_SQ:
            near_sq = data & RADIUS_SQ_MASK
        elif address == REG_NEAR_SHIFT:
            near_shift = data & SCALE_MASK
        elif address == REG_NARROW_SHIFT:
            narrow_shift = data & SCALE_MASK
        elif address in REG_BOX_LO:
            box_lo[REG_BOX_LO.index(address)] = data & COORD_MASK
        elif address in REG_BOX_HI:
            box_hi[REG_BOX_HI.index(address)] = data & COORD_MASK
        elif REG_NARROW <= address < REG_NARROW + NARROW_SEGMENTS:
            narrow[address - REG_NARROW] = [signed(data, 16), signed(data >> 16, 16)]
        elif REG_NEAR <= address < REG_NEAR + 2 * NEAR_SEGMENTS:
            segment = (address - REG_NEAR) >> 1
            if address & 1:
                near[segment][1] = signed(data, 16)
                near[segment][2] = signed(data >> 16, 16)
            else:
                near[segment][0] = signed(data, 24)
        else:
            raise ValueError(f"register write to 0x{address:03x} is not a setting")

    return Settings(cutoff_sq, near_sq, near_shift, narrow_shift, tuple(box_lo), tuple(box_hi),
                    tuple(tuple(entry) for entry in near),
                    tuple(tuple(entry) for entry in narrow),
                    first_block, pass_count)


# ============================================================================
# Block model
# ============================================================================
def memory_address(atom_number):
    """Stored atom i lives at word i / 4 of SRAM i mod 4."""
    return atom_number % SRAMS, atom_number // SRAMS


def tile_and_slot(j):
    return j % TILES, j // TILES


def block_atom(block, tile, slot):
    return BLOCK_ATOMS * block + TILES * slot + tile


@dataclass(frozen=True)
class KeptPair:
    pass_number: int
    position: int
    tile: int
    slot: int
    stored: int
    kind: str
    force: tuple


@dataclass
class RunResult:
    forces: list
    sums: list
    pairs: list = field(default_factory=list)
    pass_lengths: list = field(default_factory=list)

    @property
    def kept(self):
        return len(self.pairs)

    @property
    def near(self):
        return sum(1 for pair in self.pairs if pair.kind == "near")

    @property
    def near_by_pass(self):
        counts = [0] * len(self.pass_lengths)
        for pair in self.pairs:
            if pair.kind == "near":
                counts[pair.pass_number] += 1
        return counts

    @property
    def near_count(self):
        return reported_near_count(self.near_by_pass)

    def packed_forces(self):
        return [pack_result(*result) for result in self.forces]

    def packed_sums(self):
        return [pack_sum(*word) for word in self.sums]


def reported_near_count(pass_near_pairs, before=0):
    """NEAR_COUNT once a run has ended, from the near pairs of each pass.

    A START with a pass count of 0 begins no run, so the count read before
    it stays.
    """
    if not pass_near_pairs:
        return before
    count = 0
    for pairs in pass_near_pairs:
        count = (count + pairs) & NEAR_COUNT_MASK
    return count


def split_passes(records):
    passes = []
    current = []
    for record in records:
        current.append(record)
        if record.last:
            passes.append(current)
            current = []
    if current:
        raise ValueError("stream ends without a record flagged last")
    return passes


def run_block(settings, stored, passes, sums=None):
    """Return force results, force-sum memory and kept pairs of one run."""
    settings.check()
    if len(stored) != MEMORY_ATOMS:
        raise ValueError("stored-atom memory must hold 1,024 records")
    if len(passes) != settings.pass_count:
        raise ValueError(f"{len(passes)} passes given for a pass count of {settings.pass_count}")

    sums = list(sums) if sums is not None else [ZERO3] * MEMORY_ATOMS
    forces = []
    pairs = []
    position = 0

    for pass_number, stream in enumerate(passes):
        for record_number, record in enumerate(stream):
            if record.last != (record_number == len(stream) - 1):
                raise ValueError(f"pass {pass_number}: last flag must mark only the final record")

        block = (settings.first_block + pass_number) % BLOCKS
        bank = [ZERO3] * BLOCK_ATOMS

        for s in stream:
            total = ZERO3
            for j in range(BLOCK_ATOMS):
                tile, slot = tile_and_slot(j)
                t = stored[BLOCK_ATOMS * block + j]
                kind = pair_test(s, t, settings.cutoff_sq, settings.near_sq,
                                 settings.box_lo, settings.box_hi)
                if kind is None:
                    continue
                force = pair_force(s, t, kind, settings)
                total = add3(total, force)
                bank[j] = sub3(bank[j], force)
                pairs.append(KeptPair(pass_number, position, tile, slot,
                                      BLOCK_ATOMS * block + j, kind, force))
            forces.append(total + (s.index,))
            position += 1

        for j in range(BLOCK_ATOMS):
            atom_number = BLOCK_ATOMS * block + j
            sums[atom_number] = add3(sums[atom_number], bank[j])

    return RunResult(forces, sums, pairs, [len(stream) for stream in passes])


def tile_pair_counts(result, pass_number=None):
    """Kept pairs per tile, as [far, near] for each of the eight tiles."""
    counts = [[0, 0] for _ in range(TILES)]
    for pair in result.pairs:
        if pass_number is None or pair.pass_number == pass_number:
            counts[pair.tile][pair.kind == "near"] += 1
    return counts


def pairs_by_position(result):
    """Kept pairs of each streamed record, as a list of KeptPair lists."""
    table = [[] for _ in result.forces]
    for pair in result.pairs:
        table[pair.position].append(pair)
    return table


# ============================================================================
# Hex files
# ============================================================================
def hex_digits(bits):
    return (bits + 3) // 4


def write_hex(path, words, digits):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            if word < 0 or word >> (4 * digits):
                raise ValueError(f"{word} does not fit {digits} hex digits")
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def register_word(address, data):
    return (address & 0xFFF) << 32 | (data & 0xFFFFFFFF)


def split_register_word(word):
    return (word >> 32) & 0xFFF, word & 0xFFFFFFFF
