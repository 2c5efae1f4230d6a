from dataclasses import dataclass, field

# SIZES
SECTOR_POSITIONS = 36864
SLICES = 4
QUARTER = SECTOR_POSITIONS // SLICES
CONDITIONS = 16
VALUES = ("f1", "f2", "f3", "m", "v")
SETS = 64
STORE_WORDS = SETS * CONDITIONS
SMP_BEATS = SECTOR_POSITIONS // 8
SD_BEATS = SECTOR_POSITIONS // 16

# Each slice keeps this many neighbours of its quarter, from the tap counts
# (2 of target memory plus 3 of predictor order before, 1 bit of condition after).
SOFT_BEFORE = 5
SAMPLES_BEFORE = 3
SOFT_AFTER = 1
WINDOW_BEFORE = SOFT_BEFORE

GRAD_BITS = 40
SUM_BITS = 42


# NUMBER FORMATS
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat10(value):
    return clamp(value, -512, 511)


def sat12(value):
    return clamp(value, -2048, 2047)


def satu16(value):
    return clamp(value, 0, 65535)


def rsr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# TAP WORD
@dataclass(frozen=True)
class TapWord:
    f1: int
    f2: int
    f3: int
    m: int
    v: int

    @classmethod
    def unpack(cls, word):
        if not 0 <= word < 1 << 64:
            raise ValueError(f"tap word {word:#x} is not a 64-bit value")
        return cls(
            f1=to_signed(word, 12),
            f2=to_signed(word >> 12, 12),
            f3=to_signed(word >> 24, 12),
            m=to_signed(word >> 36, 12),
            v=(word >> 48) & 0xFFFF,
        )

    def pack(self):
        for name in ("f1", "f2", "f3", "m"):
            if not -2048 <= getattr(self, name) <= 2047:
                raise ValueError(f"{name} = {getattr(self, name)} does not fit 12 bits")
        if not 0 <= self.v <= 65535:
            raise ValueError(f"v = {self.v} does not fit 16 bits")
        return ((self.f1 & 0xFFF)
                | (self.f2 & 0xFFF) << 12
                | (self.f3 & 0xFFF) << 24
                | (self.m & 0xFFF) << 36
                | self.v << 48)


# REGISTERS
def decode_sets(value):
    return value & 0x3F, (value >> 8) & 0x3F


def encode_sets(source, target):
    return (source & 0x3F) | (target & 0x3F) << 8


def decode_step(value):
    return value & 0x3F, (value >> 8) & 0x3F, (value >> 16) & 0x3F


def encode_step(tap_shift, bias_shift, variance_shift):
    return (tap_shift & 0x3F) | (bias_shift & 0x3F) << 8 | (variance_shift & 0x3F) << 16


def decode_target(value):
    return to_signed(value, 8), to_signed(value >> 8, 8), to_signed(value >> 16, 8)


def encode_target(g0, g1, g2):
    return (g0 & 0xFF) | (g1 & 0xFF) << 8 | (g2 & 0xFF) << 16


# PER-POSITION DATAPATH
def hard_bit(llr):
    return 1 if llr < 0 else 0


def weight(llr):
    return min(abs(llr), 127) >> 3


def condition(b_minus2, b_minus1, b_0, b_plus1):
    return 8 * b_minus2 + 4 * b_minus1 + 2 * b_0 + b_plus1


def position_gradients(noise, history, weight_value, tap):
    """Return the f1, f2, f3, m and v gradients of a position from n[p] and (n[p-1], n[p-2], n[p-3])."""
    s = tap.f1 * history[0] + tap.f2 * history[1] + tap.f3 * history[2] + tap.m * 256
    prediction = (s + 512) >> 10
    error = sat10(noise - prediction)
    return (
        weight_value * error * history[0],
        weight_value * error * history[1],
        weight_value * error * history[2],
        weight_value * error,
        weight_value * (error * error - 4 * tap.v),
    )


# SLICE INPUTS
@dataclass(frozen=True)
class Halo:
    """Neighbours a slice keeps and the values it takes outside the sector."""
    soft_before: int = SOFT_BEFORE
    samples_before: int = SAMPLES_BEFORE
    soft_after: int = SOFT_AFTER
    outside_sample: int = 0
    outside_soft: int = 0


HALO = Halo()


def check_sector(samples, softs):
    if len(samples) != SECTOR_POSITIONS or len(softs) != SECTOR_POSITIONS:
        raise ValueError(f"a sector has {SECTOR_POSITIONS} samples and soft decisions, "
                         f"got {len(samples)} and {len(softs)}")
    for name, values in (("sample", samples), ("soft decision", softs)):
        if min(values) < -128 or max(values) > 127:
            raise ValueError(f"{name} out of the signed 8-bit range")


def slice_window(samples, softs, slice_index, halo=HALO):
    """Return the slice's samples and soft decisions for positions first - 5 .. last + 1.

    A neighbour that the slice does not keep reads as 0, like the cleared halo flops.
    """
    first = slice_index * QUARTER
    length = WINDOW_BEFORE + QUARTER + SOFT_AFTER
    y = [0] * length
    llr = [0] * length
    for index in range(length):
        offset = index - WINDOW_BEFORE
        position = first + offset
        inside = 0 <= position < SECTOR_POSITIONS
        if 0 <= offset < QUARTER:
            y[index] = samples[position]
            llr[index] = softs[position]
            continue
        if -halo.samples_before <= offset < 0:
            y[index] = samples[position] if inside else halo.outside_sample
        if -halo.soft_before <= offset < 0 or QUARTER <= offset < QUARTER + halo.soft_after:
            llr[index] = softs[position] if inside else halo.outside_soft
    return y, llr


# SLICE
@dataclass
class SliceResult:
    grads: list      # grads[c][j], j in VALUES order
    hits: list       # positions per condition


def quarter_gradients(y, llr, target, taps):
    g0, g1, g2 = target
    words = [TapWord.unpack(word) for word in taps]
    bits = [hard_bit(value) for value in llr]
    symbols = [1 if bit else -1 for bit in bits]

    noise = [0] * len(y)
    for index in range(2, len(y)):
        ideal = g0 * symbols[index] + g1 * symbols[index - 1] + g2 * symbols[index - 2]
        noise[index] = y[index] - ideal
        if not -512 <= noise[index] <= 511:
            raise AssertionError(f"noise {noise[index]} outside 10 bits")

    grads = [[0] * len(VALUES) for _ in range(CONDITIONS)]
    hits = [0] * CONDITIONS
    for index in range(WINDOW_BEFORE, WINDOW_BEFORE + QUARTER):
        cond = condition(bits[index - 2], bits[index - 1], bits[index], bits[index + 1])
        history = (noise[index - 1], noise[index - 2], noise[index - 3])
        values = position_gradients(noise[index], history, weight(llr[index]), words[cond])
        accumulator = grads[cond]
        for j, value in enumerate(values):
            accumulator[j] += value
        hits[cond] += 1

    for row in grads:
        for value in row:
            if not -(1 << (GRAD_BITS - 1)) <= value < 1 << (GRAD_BITS - 1):
                raise AssertionError(f"slice sum {value} outside {GRAD_BITS} bits")
    return SliceResult(grads, hits)


def sector_gradients(samples, softs, target, taps, halos=None):
    """Run the four slices on one sector, optionally with a different halo for each."""
    check_sector(samples, softs)
    if len(taps) != CONDITIONS:
        raise ValueError(f"a tap set has {CONDITIONS} words")
    halos = halos or [HALO] * SLICES
    results = []
    for slice_index in range(SLICES):
        y, llr = slice_window(samples, softs, slice_index, halos[slice_index])
        results.append(quarter_gradients(y, llr, target, taps))
    return results


# COMMIT
FIELD_BOUNDS = {"f1": (-2048, 2047), "f2": (-2048, 2047), "f3": (-2048, 2047),
                "m": (-2048, 2047), "v": (0, 65535)}


@dataclass
class CommitResult:
    words: list
    sums: list                                        # sums[c][j], 42-bit
    saturated: list = field(default_factory=list)     # (condition, field, "low" or "high")


def commit(source, slices, shifts):
    tap_shift, bias_shift, variance_shift = shifts
    field_shifts = (tap_shift, tap_shift, tap_shift, bias_shift, variance_shift)
    result = CommitResult(words=[], sums=[])
    for cond in range(CONDITIONS):
        old = TapWord.unpack(source[cond])
        sums = [sum(part.grads[cond][j] for part in slices) for j in range(len(VALUES))]
        for value in sums:
            if not -(1 << (SUM_BITS - 1)) <= value < 1 << (SUM_BITS - 1):
                raise AssertionError(f"slice total {value} outside {SUM_BITS} bits")
        result.sums.append(sums)

        new = {}
        for j, name in enumerate(VALUES):
            low, high = FIELD_BOUNDS[name]
            raw = getattr(old, name) + rsr(sums[j], field_shifts[j])
            if raw < low:
                result.saturated.append((cond, name, "low"))
            elif raw > high:
                result.saturated.append((cond, name, "high"))
            new[name] = clamp(raw, low, high)
        result.words.append(TapWord(**new).pack())
    return result


# ENGINE
@dataclass
class IterationResult:
    source_set: int
    target_set: int
    shifts: tuple
    target: tuple
    slices: list
    commit: CommitResult


class Engine:
    """Tap store and iteration sequence as firmware sees them through the registers."""

    def __init__(self):
        self.store = [None] * STORE_WORDS

    def write_set(self, set_number, words):
        if len(words) != CONDITIONS:
            raise ValueError(f"a tap set has {CONDITIONS} words")
        for cond, word in enumerate(words):
            TapWord.unpack(word)
            self.store[set_number * CONDITIONS + cond] = word

    def read_set(self, set_number):
        words = self.store[set_number * CONDITIONS:(set_number + 1) * CONDITIONS]
        if None in words:
            raise ValueError(f"tap set {set_number} is read before it is written")
        return list(words)

    def iterate(self, samples, softs, sets, step, target, halos=None):
        source_set, target_set = decode_sets(sets)
        shifts = decode_step(step)
        taps_target = decode_target(target)
        source = self.read_set(source_set)
        slices = sector_gradients(samples, softs, taps_target, source, halos)
        result = commit(source, slices, shifts)
        self.write_set(target_set, result.words)
        return IterationResult(source_set, target_set, shifts, taps_target, slices, result)


# BEATS
def sample_beats(samples):
    return [sum((samples[8 * k + i] & 0xFF) << (8 * i) for i in range(8))
            for k in range(SMP_BEATS)]


def soft_beats(softs):
    return [sum((softs[16 * j + i] & 0xFF) << (8 * i) for i in range(16))
            for j in range(SD_BEATS)]
