#!/usr/bin/env python3
# ============================================================================
# bpu_model.py
# Bit-exact reference model of the refinement unit
# ============================================================================

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Arithmetic constants
# ----------------------------------------------------------------------------

COEFFS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

BLOCK          = 16
L0_SIZE        = 23
L1_SIZE        = 27
TAPS           = 8
OFFSET         = 8192
SAMPLE_MAX     = 1023
CENTRE         = 12
COST_REJECTED  = 131071

SAMPLE_RANGE   = (0, 1023)
H_RANGE        = (-14330, 14314)
P_RANGE        = (-25072, 25055)
COST_RANGE     = (0, 130944)
ORIGIN_RANGE   = (-8197, 24556)
VECTOR_RANGE   = (-32768, 32767)


class RangeError(AssertionError):
    pass


def check_range(name, values, bounds):
    values = np.asarray(values)
    low, high = bounds
    if values.size and (values.min() < low or values.max() > high):
        raise RangeError(f"{name} {values.min()}..{values.max()} outside {low}..{high}")


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def pack_vector(vector):
    x, y = vector
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_vector(word):
    return (wrap16(word & 0xFFFF), wrap16((word >> 16) & 0xFFFF))


@dataclass
class Descriptor:
    cand: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    mvd: tuple = (0, 0)
    mvp_idx: int = 0
    merge_idx: int = 0
    merge: list = field(default_factory=lambda: [(0, 0)] * 4)
    ref_l0: int = 0
    ref_l1: int = 1
    bx: int = 0
    by: int = 0
    refine: int = 1

    def pack(self):
        fields = (
            (self.mvp_idx, 1), (self.merge_idx, 2), (self.ref_l0, 4),
            (self.ref_l1, 4), (self.bx, 10), (self.by, 10), (self.refine, 1),
        )
        for value, width in fields:
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {value} exceeds {width} bits")
        for vector in [*self.cand, self.mvd, *self.merge]:
            check_range("vector", vector, VECTOR_RANGE)

        word = pack_vector(self.cand[0])
        word |= pack_vector(self.cand[1]) << 32
        word |= pack_vector(self.mvd) << 64
        word |= self.mvp_idx << 96
        word |= self.merge_idx << 97
        for index, vector in enumerate(self.merge):
            word |= pack_vector(vector) << (99 + 32 * index)
        word |= self.ref_l0 << 227
        word |= self.ref_l1 << 231
        word |= self.bx << 235
        word |= self.by << 245
        word |= self.refine << 255
        return word

    @classmethod
    def unpack(cls, word):
        def bits(low, width):
            return (word >> low) & ((1 << width) - 1)

        return cls(
            cand=[unpack_vector(bits(0, 32)), unpack_vector(bits(32, 32))],
            mvd=unpack_vector(bits(64, 32)),
            mvp_idx=bits(96, 1),
            merge_idx=bits(97, 2),
            merge=[unpack_vector(bits(99 + 32 * k, 32)) for k in range(4)],
            ref_l0=bits(227, 4),
            ref_l1=bits(231, 4),
            bx=bits(235, 10),
            by=bits(245, 10),
            refine=bits(255, 1),
        )


def list0_vector(desc):
    cand = desc.cand[desc.mvp_idx]
    return (wrap16(cand[0] + desc.mvd[0]), wrap16(cand[1] + desc.mvd[1]))


def list1_vector(desc):
    return desc.merge[desc.merge_idx]


# ----------------------------------------------------------------------------
# Fetch requests and windows
# ----------------------------------------------------------------------------

def window_origin(desc, vector, margin):
    x = BLOCK * desc.bx + (vector[0] >> 2) - margin
    y = BLOCK * desc.by + (vector[1] >> 2) - margin
    check_range("window origin", (x, y), ORIGIN_RANGE)
    return x, y


def request_word(origin, ref_idx, list_bit):
    x, y = origin
    return (list_bit << 36) | (ref_idx << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


# Padding of the reference cache outside the picture. The unit sees only the
# returned windows, so the bench's cache model may pad either way.
PADDING_CLAMP = 0
PADDING_WRAP  = 1


def window_indices(shape, origin, size, padding=PADDING_CLAMP):
    height, width = shape
    rows = origin[1] + np.arange(size)
    cols = origin[0] + np.arange(size)
    if padding == PADDING_WRAP:
        return rows % height, cols % width
    if padding != PADDING_CLAMP:
        raise ValueError(f"unknown padding {padding}")
    return np.clip(rows, 0, height - 1), np.clip(cols, 0, width - 1)


def read_window(picture, origin, size, padding=PADDING_CLAMP):
    rows, cols = window_indices(picture.shape, origin, size, padding)
    window = picture[np.ix_(rows, cols)].astype(np.int64)
    check_range("window sample", window, SAMPLE_RANGE)
    return window


def picture_for(pictures, ref_idx):
    return pictures[ref_idx % len(pictures)]


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def interpolate(window, fraction, col0=0, row0=0):
    fx, fy = fraction
    rows = BLOCK + TAPS - 1
    source = window[row0:row0 + rows, col0:col0 + rows]
    if source.shape != (rows, rows):
        raise RangeError(f"interpolation reads beyond the window at ({col0}, {row0})")

    # horizontal pass
    horizontal = np.zeros((rows, BLOCK), dtype=np.int64)
    for tap, coeff in enumerate(COEFFS[fx]):
        horizontal += coeff * source[:, tap:tap + BLOCK]
    horizontal = (horizontal >> 2) - OFFSET
    check_range("H", horizontal, H_RANGE)

    # vertical pass
    prediction = np.zeros((BLOCK, BLOCK), dtype=np.int64)
    for tap, coeff in enumerate(COEFFS[fy]):
        prediction += coeff * horizontal[tap:tap + BLOCK, :]
    prediction >>= 6
    check_range("P", prediction, P_RANGE)
    return prediction


def fraction_of(vector):
    return (vector[0] & 3, vector[1] & 3)


# ----------------------------------------------------------------------------
# Bilateral matching
# ----------------------------------------------------------------------------

def offset_of(index):
    return (index % 5 - 2, index // 5 - 2)


def refined_vector(mv1, offset):
    return (mv1[0] + 4 * offset[0], mv1[1] + 4 * offset[1])


def in_vector_range(vector):
    low, high = VECTOR_RANGE
    return all(low <= v <= high for v in vector)


def matcher_samples(p0):
    q = np.clip((p0 + 8200) >> 4, 0, SAMPLE_MAX)
    check_range("Q", q, SAMPLE_RANGE)
    return q


def match_costs(p0, window1, mv1):
    q = matcher_samples(p0)[0:BLOCK - 1:2, :]
    costs = []
    for index in range(25):
        dx, dy = offset_of(index)
        if not in_vector_range(refined_vector(mv1, (dx, dy))):
            costs.append(COST_REJECTED)
            continue
        reference = window1[dy + 5:dy + 5 + BLOCK - 1:2, dx + 5:dx + 5 + BLOCK]
        if reference.shape != q.shape:
            raise RangeError(f"matching reads beyond the window at ({dx}, {dy})")
        cost = int(np.abs(q - reference).sum())
        check_range("cost", cost, COST_RANGE)
        costs.append(cost)
    return costs


def choose_offset(costs, applied):
    if not applied:
        return CENTRE
    best = min(costs)
    if costs[CENTRE] == best:
        return CENTRE
    return costs.index(best)


# ----------------------------------------------------------------------------
# Averaging and output words
# ----------------------------------------------------------------------------

def average(p0, p1):
    return np.clip((p0 + p1 + 16400) >> 5, 0, SAMPLE_MAX)


def sample_beats(samples):
    beats = []
    for row in range(BLOCK):
        for group in range(BLOCK // 4):
            word = 0
            for i in range(4):
                word |= int(samples[row, 4 * group + i]) << (10 * i)
            beats.append(word)
    return beats


def rv_word(ref_l1, vector):
    return (ref_l1 << 32) | pack_vector(vector)


# ----------------------------------------------------------------------------
# Whole descriptor
# ----------------------------------------------------------------------------

@dataclass
class Result:
    mv0: tuple
    mv1: tuple
    requests: list
    window0: np.ndarray
    window1: np.ndarray
    p0: np.ndarray
    costs: list
    applied: bool
    winner: int
    offset: tuple
    refined: tuple
    rv: int
    p1: np.ndarray
    samples: np.ndarray
    beats: list


def predict(desc, pictures, ctrl_refine=1, padding=PADDING_CLAMP):
    mv0 = list0_vector(desc)
    mv1 = list1_vector(desc)

    # requests, list 0 first
    origin0 = window_origin(desc, mv0, 3)
    origin1 = window_origin(desc, mv1, 5)
    requests = [request_word(origin0, desc.ref_l0, 0), request_word(origin1, desc.ref_l1, 1)]

    # windows as the reference cache pads them
    window0 = read_window(picture_for(pictures, desc.ref_l0), origin0, L0_SIZE, padding)
    window1 = read_window(picture_for(pictures, desc.ref_l1), origin1, L1_SIZE, padding)

    # list 0 prediction and matching
    p0 = interpolate(window0, fraction_of(mv0))
    costs = match_costs(p0, window1, mv1)
    applied = bool(desc.refine and ctrl_refine)
    winner = choose_offset(costs, applied)
    offset = offset_of(winner)
    refined = refined_vector(mv1, offset)

    # list 1 prediction at the refined vector
    p1 = interpolate(window1, fraction_of(mv1), col0=2 + offset[0], row0=2 + offset[1])
    samples = average(p0, p1)

    return Result(
        mv0=mv0, mv1=mv1, requests=requests, window0=window0, window1=window1,
        p0=p0, costs=costs, applied=applied, winner=winner, offset=offset,
        refined=refined, rv=rv_word(desc.ref_l1, refined), p1=p1,
        samples=samples, beats=sample_beats(samples),
    )


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def load_case(folder):
    folder = Path(folder)
    count, width, height, refs, padding = read_hex(folder / "meta.hex")
    samples = np.array(read_hex(folder / "pic.hex"), dtype=np.int64)
    pictures = list(samples.reshape(refs, height, width))
    descs = [Descriptor.unpack(word) for word in read_hex(folder / "desc.hex")]
    if len(descs) != count:
        raise ValueError(f"{folder}: meta gives {count} descriptors, desc.hex holds {len(descs)}")
    return descs, pictures, padding


# ----------------------------------------------------------------------------
# Command line: explain one descriptor of a case
# ----------------------------------------------------------------------------

def explain(folder, index):
    descs, pictures, padding = load_case(folder)
    desc = descs[index]
    folder = Path(folder)
    expected = {name: read_hex(folder / f"{name}.hex")
                for name in ("req", "rv1", "rv0", "smp1", "smp0")}

    print(f"descriptor {index}: {desc.pack():064x}")
    for ctrl in (1, 0):
        result = predict(desc, pictures, ctrl, padding)
        print(f"CTRL refine {ctrl}")
        print(f"  MV0 {result.mv0}  MV1 {result.mv1}  refine applied {int(result.applied)}")
        print("  requests " + " ".join(f"{word:010x}" for word in result.requests))
        print("  costs (rows dy -2..2, columns dx -2..2)")
        for dy in range(5):
            print("   " + " ".join(f"{cost:7d}" for cost in result.costs[5 * dy:5 * dy + 5]))
        print(f"  winner {result.offset}  refined {result.refined}  rv {result.rv:09x}")

        checks = (
            ("req", result.requests, expected["req"][2 * index:2 * index + 2]),
            (f"rv{ctrl}", [result.rv], expected[f"rv{ctrl}"][index:index + 1]),
            (f"smp{ctrl}", result.beats, expected[f"smp{ctrl}"][64 * index:64 * index + 64]),
        )
        for name, model, stored in checks:
            print(f"  {name}.hex {'matches' if model == stored else 'DIFFERS'}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bpu_model.py CASE_FOLDER DESCRIPTOR_INDEX")
    explain(sys.argv[1], int(sys.argv[2]))
