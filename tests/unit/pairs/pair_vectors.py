# ============================================================================
# pair_vectors.py : stimulus and expected forces for pair benches
# ============================================================================
"""Records and expected forces for the pair pipeline benches."""

import argparse
import importlib.util
import math
import random
from pathlib import Path

# ----------------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------------
KIND_PAIR = 0
KIND_WRITE = 1
KIND_RESET = 2
KIND_END = 3
KIND_SHIFT = 4

FIELDS = {
    "kind": (0, 4),
    "gap": (4, 8),
    "addr": (12, 12),
    "data": (24, 32),
    "dx": (56, 18),
    "dy": (74, 18),
    "dz": (92, 18),
    "qs": (110, 12),
    "qt": (122, 12),
    "route": (134, 3),
    "slot": (137, 2),
    "tag": (139, 6),
    "fx": (160, 32),
    "fy": (192, 32),
    "fz": (224, 32),
}

NEAR_BASE = 0x200
NARROW_BASE = 0x100
FULL_LIMIT = 131072
NARROW_LIMIT = 2048
CHARGE_LIMIT = 2048
POSITION_LIMIT = 65535
SHIFTS = 32
MASK32 = 0xFFFFFFFF


def pack(**values):
    word = 0
    for name, value in values.items():
        lsb, width = FIELDS[name]
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Arithmetic as read from the specification
# ----------------------------------------------------------------------------
def rhe(value, shift):
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def read_near_force(dx, dy, dz, qs, qt, near_table, shift):
    r2 = dx * dx + dy * dy + dz * dz
    u = min(r2 >> shift, POSITION_LIMIT)
    segment, t = u >> 12, u & 4095
    a, b, c = near_table[segment]
    h = b + ((c * t) >> 12)
    f = a + ((h * t) >> 12)
    g = (qs * qt * f) >> 24
    return tuple(rhe(g * d, 8) & MASK32 for d in (dx, dy, dz))


def read_narrow_force(ex, ey, ez, qs, qt, narrow_table, shift):
    r2 = ex * ex + ey * ey + ez * ez
    u = min(r2 >> shift, POSITION_LIMIT)
    segment, t = u >> 13, (u >> 1) & 4095
    a, b = narrow_table[segment]
    f = a + ((b * t) >> 12)
    g = (qs * qt * f) >> 16
    return tuple(rhe(g * e, 2) & MASK32 for e in (ex, ey, ez))


# The reference model gives the expected forces once it exists. The reading
# above then checks it on every pair, and a difference stops the script.
def load_model(root):
    path = root / "model" / "pie_model.py"
    if not path.exists():
        return None
    spec = importlib.util.spec_from_file_location("pie_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# Pipelines
# ----------------------------------------------------------------------------
# The squared distance stays at or below 3 * 2^34 for 18-bit differences and
# 3 * 2^22 for 12-bit ones. A segment can be reached while its first squared
# distance stays below that, so the largest shift that reaches every segment
# is 19 for the full pipeline and 7 for the narrow one. Larger shifts leave
# the upper segments unread, and smaller ones clip more pairs.
class Pipe:
    def __init__(self, model):
        self.model = model
        self.table = [self.empty] * self.segments
        self.known = [False] * self.segments
        self.shift = 0

    @property
    def position_lsb(self):
        return self.shift + self.t_lsb

    @property
    def segment_lsb(self):
        return self.shift + self.u_segment_lsb

    def locate(self, pair):
        """Segment, t and whether the pair is clipped, at the current shift."""
        scaled = self.distance_sq(pair) >> self.shift
        u = min(scaled, POSITION_LIMIT)
        return u >> self.u_segment_lsb, (u >> self.t_lsb) & 4095, scaled > POSITION_LIMIT


class Full(Pipe):
    base = NEAR_BASE
    words = 32
    other_base = NARROW_BASE
    limit = FULL_LIMIT
    segments = 16
    empty = (0, 0, 0)
    t_lsb = 0
    u_segment_lsb = 12
    distance_limit = 3 << 34
    widest_shift = 19

    @staticmethod
    def random_entry(rng, extreme=False):
        if extreme:
            return (rng.choice([-(1 << 23), (1 << 23) - 1]),
                    rng.choice([-(1 << 15), (1 << 15) - 1]),
                    rng.choice([-(1 << 15), (1 << 15) - 1]))
        return (rng.randrange(-(1 << 23), 1 << 23),
                rng.randrange(-(1 << 15), 1 << 15),
                rng.randrange(-(1 << 15), 1 << 15))

    def writes(self, segment, entry, rng):
        # Bits 31:24 of a NEAR_A word are ignored, so they carry noise.
        a, b, c = entry
        return [(NEAR_BASE + 2 * segment, (a & 0xFFFFFF) | (rng.getrandbits(8) << 24)),
                (NEAR_BASE + 2 * segment + 1, (b & 0xFFFF) | ((c & 0xFFFF) << 16))]

    @staticmethod
    def distance_sq(pair):
        return sum(d * d for d in pair[:3])

    def apply_write(self, addr, data):
        offset = addr - NEAR_BASE
        if not 0 <= offset < 2 * self.segments:
            return
        segment = offset // 2
        a, b, c = self.table[segment]
        if offset % 2 == 0:
            a = signed(data, 24)
        else:
            b, c = signed(data, 16), signed(data >> 16, 16)
        self.table[segment] = (a, b, c)
        self.known[segment] = True

    def force(self, pair):
        dx, dy, dz, qs, qt = pair
        reading = read_near_force(dx, dy, dz, qs, qt, self.table, self.shift)
        if self.model is None:
            return reading
        modelled = tuple(v & MASK32 for v in
                         self.model.near_force(dx, dy, dz, qs, qt, list(self.table), self.shift))
        if modelled != reading:
            raise SystemExit(
                f"model and reading disagree: near_force{(dx, dy, dz, qs, qt)} "
                f"shift {self.shift} at {self.locate(pair)} "
                f"model={[hex(v) for v in modelled]} reading={[hex(v) for v in reading]}")
        return modelled


class Narrow(Pipe):
    base = NARROW_BASE
    words = 8
    other_base = NEAR_BASE
    limit = NARROW_LIMIT
    segments = 8
    empty = (0, 0)
    t_lsb = 1
    u_segment_lsb = 13
    distance_limit = 3 << 22
    widest_shift = 7

    @staticmethod
    def random_entry(rng, extreme=False):
        if extreme:
            return (rng.choice([-(1 << 15), (1 << 15) - 1]),
                    rng.choice([-(1 << 15), (1 << 15) - 1]))
        return (rng.randrange(-(1 << 15), 1 << 15),
                rng.randrange(-(1 << 15), 1 << 15))

    def writes(self, segment, entry, rng):
        a, b = entry
        return [(NARROW_BASE + segment, (a & 0xFFFF) | ((b & 0xFFFF) << 16))]

    @staticmethod
    def distance_sq(pair):
        return sum(e * e for e in pair[:3])

    def apply_write(self, addr, data):
        segment = addr - NARROW_BASE
        if not 0 <= segment < self.segments:
            return
        self.table[segment] = (signed(data, 16), signed(data >> 16, 16))
        self.known[segment] = True

    def force(self, pair):
        ex, ey, ez, qs, qt = pair
        reading = read_narrow_force(ex, ey, ez, qs, qt, self.table, self.shift)
        if self.model is None:
            return reading
        modelled = tuple(v & MASK32 for v in
                         self.model.narrow_force(ex, ey, ez, qs, qt, list(self.table), self.shift))
        if modelled != reading:
            raise SystemExit(
                f"model and reading disagree: narrow_force{(ex, ey, ez, qs, qt)} "
                f"shift {self.shift} at {self.locate(pair)} "
                f"model={[hex(v) for v in modelled]} reading={[hex(v) for v in reading]}")
        return modelled


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def distance_for(pipe, segment, position, rng):
    """Differences whose squared distance falls in the given segment and t.

    Segment pipe.segments with t 0 asks for the first clipped distance.
    """
    low = (segment << pipe.segment_lsb) | (position << pipe.position_lsb)
    target = low + ((1 << pipe.position_lsb) >> 1)
    if low > pipe.distance_limit:
        return None
    parts = []
    rest = target
    for _ in range(3):
        part = min(math.isqrt(rest), pipe.limit - 1)
        parts.append(part)
        rest -= part * part
    r2 = sum(p * p for p in parts)
    if not low <= r2 < low + (1 << pipe.position_lsb):
        return None
    rng.shuffle(parts)
    return [p if rng.random() < 0.5 else -p for p in parts]


def random_charge(rng):
    if rng.random() < 0.2:
        return rng.choice([-CHARGE_LIMIT, CHARGE_LIMIT - 1, 0, 1, -1])
    return rng.randrange(-CHARGE_LIMIT, CHARGE_LIMIT)


def random_difference(pipe, rng):
    roll = rng.random()
    if roll < 0.15:
        edge = [-pipe.limit, -pipe.limit + 1, pipe.limit - 1, 0, 1, -1]
        return rng.choice(edge)
    if roll < 0.35:
        return rng.randrange(-(pipe.limit >> 5), pipe.limit >> 5)
    return rng.randrange(-pipe.limit, pipe.limit)


def pair_stream(pipe, rng, count):
    pairs = []
    targets = [(segment, position) for segment in range(pipe.segments)
               for position in (0, 1, 2048, 4094, 4095, rng.randrange(4096))]
    targets += [(pipe.segments, 0)] * 3
    for segment, position in targets:
        diffs = distance_for(pipe, segment, position, rng)
        if diffs is not None:
            pairs.append(diffs + [random_charge(rng), random_charge(rng)])
    for dx in (-pipe.limit, pipe.limit - 1):
        for qs in (-CHARGE_LIMIT, CHARGE_LIMIT - 1):
            for qt in (-CHARGE_LIMIT, CHARGE_LIMIT - 1):
                pairs.append([dx, dx, dx, qs, qt])
                pairs.append([dx, 0, min(-dx, pipe.limit - 1), qs, qt])
    while len(pairs) < count:
        pairs.append([random_difference(pipe, rng) for _ in range(3)]
                     + [random_charge(rng), random_charge(rng)])
    rng.shuffle(pairs)
    return pairs


def random_gap(rng):
    roll = rng.random()
    if roll < 0.75:
        return 0
    if roll < 0.97:
        return rng.randrange(1, 6)
    return rng.randrange(12, 40)


def decoy_addresses(pipe):
    base, span = pipe.base, pipe.words
    addresses = {base ^ (1 << bit) for bit in range(12)} | {base - 1, base + span}
    addresses |= {(base + offset) ^ 0x400 for offset in range(span)}
    addresses |= {pipe.other_base + offset for offset in range(8)}
    return sorted(a & 0xFFF for a in addresses if not base <= (a & 0xFFF) < base + span)


class Script:
    def __init__(self, pipe, rng):
        self.pipe = pipe
        self.rng = rng
        self.records = []
        self.pairs = 0
        self.segments = set()
        self.positions = set()
        self.shifts = set()
        self.clipped = 0

    def write(self, addr, data):
        self.pipe.apply_write(addr, data)
        self.records.append(pack(kind=KIND_WRITE, gap=self.rng.randrange(3), addr=addr, data=data))

    def load_table(self, segments, extreme=False):
        for segment in segments:
            entry = self.pipe.random_entry(self.rng, extreme)
            for addr, data in self.pipe.writes(segment, entry, self.rng):
                self.write(addr, data)

    def decoys(self):
        for addr in decoy_addresses(self.pipe):
            self.write(addr, self.rng.getrandbits(32))

    def run_pairs(self, pairs, gaps=True):
        for pair in pairs:
            dx, dy, dz, qs, qt = pair
            assert all(-self.pipe.limit <= d < self.pipe.limit for d in (dx, dy, dz))
            assert all(-CHARGE_LIMIT <= q < CHARGE_LIMIT for q in (qs, qt))
            segment, position, clipped = self.pipe.locate(pair)
            self.segments.add(segment)
            self.positions.add(position)
            self.shifts.add(self.pipe.shift)
            self.clipped += clipped
            fx, fy, fz = self.pipe.force(pair)
            self.records.append(pack(
                kind=KIND_PAIR, gap=random_gap(self.rng) if gaps else 0,
                dx=dx, dy=dy, dz=dz, qs=qs, qt=qt,
                route=self.rng.getrandbits(3), slot=self.rng.getrandbits(2),
                tag=self.rng.getrandbits(6), fx=fx, fy=fy, fz=fz))
            self.pairs += 1

    def set_shift(self, shift):
        # Bits above 4:0 carry noise, as the tile keeps only the field.
        self.pipe.shift = shift
        self.records.append(pack(kind=KIND_SHIFT, gap=self.rng.randrange(3),
                                 data=shift | (self.rng.getrandbits(27) << 5)))

    def reset(self, gap):
        self.records.append(pack(kind=KIND_RESET, gap=gap))

    def end(self):
        self.records.append(pack(kind=KIND_END))


def build(pipe, seed, count):
    rng = random.Random(seed)
    script = Script(pipe, rng)
    segments = list(range(pipe.segments))

    # random table, decoys, a shift that reaches every segment, dense stream
    rng.shuffle(segments)
    script.load_table(segments)
    script.decoys()
    script.set_shift(pipe.widest_shift - rng.randrange(3))
    script.run_pairs(pair_stream(pipe, rng, count), gaps=False)

    # same table with gaps, reset with pairs in flight
    script.run_pairs(pair_stream(pipe, rng, count // 2))
    script.run_pairs(pair_stream(pipe, rng, 40), gaps=False)
    script.reset(gap=0)
    script.run_pairs(pair_stream(pipe, rng, 40), gaps=False)
    script.reset(gap=3)
    script.run_pairs(pair_stream(pipe, rng, count // 4))

    # extreme coefficients on half the segments, then every shift in turn
    script.load_table(rng.sample(range(pipe.segments), pipe.segments // 2), extreme=True)
    script.run_pairs(pair_stream(pipe, rng, count // 2))
    shifts = list(range(SHIFTS))
    rng.shuffle(shifts)
    for shift in shifts:
        script.set_shift(shift)
        script.run_pairs(pair_stream(pipe, rng, count // 32))

    # a fresh random table at a random shift
    script.load_table(range(pipe.segments))
    script.set_shift(rng.randrange(SHIFTS))
    script.run_pairs(pair_stream(pipe, rng, count // 2))
    script.end()
    assert all(pipe.known)
    assert script.segments == set(range(pipe.segments))
    assert script.shifts == set(range(SHIFTS))
    assert {0, 4095} <= script.positions
    assert script.clipped > count // 10
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pipeline", choices=["full", "narrow"])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=4000)
    parser.add_argument("--source", choices=["auto", "model", "reading"], default="auto")
    parser.add_argument("--corrupt", type=int, metavar="PAIR",
                        help="flip one bit of the expected fx of this pair")
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[3]
    model = None if args.source == "reading" else load_model(root)
    if args.source == "model" and model is None:
        raise SystemExit("model/pie_model.py not found")

    pipe = Full(model) if args.pipeline == "full" else Narrow(model)
    script = build(pipe, args.seed, args.pairs)

    records = script.records
    if args.corrupt is not None:
        pair_records = [i for i, r in enumerate(records) if r & 0xF == KIND_PAIR]
        index = pair_records[args.corrupt]
        records[index] ^= 1 << (FIELDS["fx"][0] + 5)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as out:
        for record in records:
            out.write(f"{record:064x}\n")
    source = "model" if model is not None else "reading"
    print(f"{args.output}: {len(records)} records, {script.pairs} pairs in segments "
          f"0 to {max(script.segments)} at shifts 0 to {max(script.shifts)}, "
          f"{script.clipped} clipped, expected from {source}")


if __name__ == "__main__":
    main()
