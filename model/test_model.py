import filecmp
import random
import sys
import tempfile
from pathlib import Path

import gen_cases
import npa_model as model
from npa_model import CONDITIONS, QUARTER, SECTOR_POSITIONS, SLICES, Halo, TapWord


def flat_sector(sample, soft):
    return [sample] * SECTOR_POSITIONS, [soft] * SECTOR_POSITIONS


def zero_taps():
    return [0] * CONDITIONS


def raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return True
    return False


# FORMATS
def test_tap_word_layout():
    word = TapWord(f1=-1, f2=2, f3=-2048, m=5, v=0xBEEF).pack()
    assert word == 0xBEEF_005_800_002_FFF
    assert TapWord.unpack(word) == TapWord(f1=-1, f2=2, f3=-2048, m=5, v=0xBEEF)


def test_register_fields():
    assert model.decode_sets(0x0100) == (0, 1)
    assert model.decode_step(0x080808) == (8, 8, 8)
    assert model.decode_target(0x081008) == (8, 16, 8)
    assert model.decode_target(0x80FF7F) == (127, -1, -128)
    assert model.decode_target(0x7FFF80) == (-128, -1, 127)


def test_beat_packing():
    samples = [0] * SECTOR_POSITIONS
    samples[8], samples[15] = -1, 0x12
    softs = [0] * SECTOR_POSITIONS
    softs[16 * 3 + 15] = -128
    assert model.sample_beats(samples)[1] == 0x12000000_000000FF
    assert model.soft_beats(softs)[3] == 0x80 << 120


def test_rounding_shift():
    assert model.rsr(5, 0) == 5
    assert model.rsr(5, 1) == 3
    assert model.rsr(-5, 1) == -2
    assert model.rsr(-6, 2) == -1
    assert model.rsr(-(1 << 41), 41) == -1
    assert model.rsr(-(1 << 41), 42) == 0


# ONE POSITION
def test_prediction_rounds_half_up():
    tap = TapWord(f1=0, f2=0, f3=0, m=-2, v=0)
    assert model.position_gradients(0, (0, 0, 0), 1, tap)[3] == 0
    tap = TapWord(f1=-1, f2=0, f3=0, m=-2, v=0)
    assert model.position_gradients(0, (1, 0, 0), 1, tap)[3] == 1


def test_error_saturates_to_ten_bits():
    low_bias = TapWord(f1=0, f2=0, f3=0, m=-400, v=0)
    high_bias = TapWord(f1=0, f2=0, f3=0, m=400, v=0)
    assert model.position_gradients(511, (0, 0, 0), 15, low_bias)[3] == 15 * 511
    assert model.position_gradients(-512, (0, 0, 0), 15, high_bias)[3] == 15 * -512
    assert model.position_gradients(-512, (0, 0, 0), 1, high_bias)[4] == 512 * 512


def test_hand_computed_position():
    samples, softs = flat_sector(0, 0)
    softs[100] = -128
    samples[99], samples[100] = 8, 20
    taps = zero_taps()
    taps[2] = TapWord(f1=512, f2=0, f3=0, m=6, v=10).pack()

    # n[97] = n[98] = 32, n[99] = 40, n[100] = 36, s = 22016, pred = 22, e = 14
    slices = model.sector_gradients(samples, softs, (8, 16, 8), taps)
    assert slices[0].grads[2] == [8400, 6720, 6720, 210, 2340]
    assert all(value == 0 for s, part in enumerate(slices) for c, row in enumerate(part.grads)
               for value in row if (s, c) != (0, 2))
    assert [slices[0].hits[c] for c in (0, 1, 2, 4, 8)] == [QUARTER - 4, 1, 1, 1, 1]

    words = model.commit(taps, slices, (4, 2, 3)).words
    assert TapWord.unpack(words[2]) == TapWord(f1=1037, f2=420, f3=420, m=59, v=303)
    assert words[0] == 0


# SECTOR ENDS AND QUARTER EDGES
def test_outside_values_match_zero_bits():
    samples, softs = flat_sector(0, 127)
    taps = zero_taps()
    taps[0] = TapWord(f1=100, f2=-50, f3=30, m=8, v=20).pack()

    # Every position, the first three included, sees n = 17 and e = 14.
    slices = model.sector_gradients(samples, softs, (5, 9, 3), taps)
    expected = [QUARTER * value for value in (3570, 3570, 3570, 210, 1740)]
    for part in slices:
        assert part.grads[0] == expected
        assert part.hits[0] == QUARTER

    for halo in (Halo(outside_sample=1), Halo(outside_soft=-1)):
        changed = model.sector_gradients(samples, softs, (5, 9, 3), taps,
                                         [halo] + [model.HALO] * (SLICES - 1))
        assert changed[0].grads[0] != expected


def test_outside_bits_at_sector_ends():
    samples, softs = flat_sector(0, -127)
    slices = model.sector_gradients(samples, softs, (8, 16, 8), zero_taps())
    assert slices[0].hits[3] == 1 and slices[0].hits[7] == 1
    assert slices[0].hits[15] == QUARTER - 2
    assert slices[3].hits[14] == 1 and slices[3].hits[15] == QUARTER - 1
    assert slices[1].hits[15] == QUARTER


def test_edges_case_detects_halo_faults():
    case = gen_cases.edges_case()
    expected = gen_cases.expected_words(case)
    mutations = gen_cases.edge_mutations()
    assert "soft 9211..9212 dropped" in mutations
    for label, halos in mutations.items():
        assert gen_cases.expected_words(case, [halos]) != expected, label


# WHOLE SECTOR AGAINST THE FORMULAS
def reference_iteration(samples, softs, target, source, shifts):
    g0, g1, g2 = target

    def y(p):
        return samples[p] if 0 <= p < SECTOR_POSITIONS else 0

    def b(p):
        return 1 if 0 <= p < SECTOR_POSITIONS and softs[p] < 0 else 0

    def a(p):
        return 2 * b(p) - 1

    def n(p):
        return y(p) - (g0 * a(p) + g1 * a(p - 1) + g2 * a(p - 2))

    def field(word, low, bits, signed=True):
        value = (word >> low) & ((1 << bits) - 1)
        return value - (1 << bits) if signed and value >> (bits - 1) else value

    totals = [[0] * 5 for _ in range(CONDITIONS)]
    for p in range(SECTOR_POSITIONS):
        c = 8 * b(p - 2) + 4 * b(p - 1) + 2 * b(p) + b(p + 1)
        word = source[c]
        f = [field(word, 0, 12), field(word, 12, 12), field(word, 24, 12)]
        m, v = field(word, 36, 12), field(word, 48, 16, signed=False)
        w = min(abs(softs[p]), 127) // 8
        s = f[0] * n(p - 1) + f[1] * n(p - 2) + f[2] * n(p - 3) + m * 256
        e = min(511, max(-512, n(p) - (s + 512) // 1024))
        gradient = [w * e * n(p - 1), w * e * n(p - 2), w * e * n(p - 3), w * e, w * (e * e - 4 * v)]
        for j in range(5):
            totals[c][j] += gradient[j]

    words = []
    for c in range(CONDITIONS):
        word = source[c]
        new = []
        for j, (low, bits, bounds, shift) in enumerate(
                [(0, 12, (-2048, 2047), shifts[0]), (12, 12, (-2048, 2047), shifts[0]),
                 (24, 12, (-2048, 2047), shifts[0]), (36, 12, (-2048, 2047), shifts[1]),
                 (48, 16, (0, 65535), shifts[2])]):
            step = totals[c][j] if shift == 0 else (totals[c][j] + 2 ** (shift - 1)) // 2 ** shift
            value = min(bounds[1], max(bounds[0], field(word, low, bits, signed=bits == 12) + step))
            new.append((value % (1 << bits)) << low)
        words.append(sum(new))
    return words


def test_model_matches_formulas_on_random_sector():
    rng = random.Random(11)
    samples = [rng.randint(-128, 127) for _ in range(SECTOR_POSITIONS)]
    softs = [rng.randint(-128, 127) for _ in range(SECTOR_POSITIONS)]
    source = [rng.getrandbits(64) for _ in range(CONDITIONS)]
    for target, shifts in (((-128, 127, -77), (9, 3, 11)), ((33, -5, 90), (0, 40, 2))):
        engine = model.Engine()
        engine.write_set(3, source)
        result = engine.iterate(samples, softs, model.encode_sets(3, 3), model.encode_step(*shifts),
                                model.encode_target(*target))
        assert result.commit.words == reference_iteration(samples, softs, target, source, shifts)


# ENGINE SEQUENCE AND INPUT CHECKS
def test_inplace_and_chained_sets():
    samples = [((p * 37) % 200) - 100 for p in range(SECTOR_POSITIONS)]
    softs = [((p * 53) % 255) - 127 for p in range(SECTOR_POSITIONS)]
    source = [TapWord(f1=300, f2=-40, f3=10, m=c, v=50).pack() for c in range(CONDITIONS)]
    step, target = model.encode_step(12, 10, 16), model.encode_target(10, 20, 10)

    chained = model.Engine()
    chained.write_set(0, source)
    first = chained.iterate(samples, softs, model.encode_sets(0, 1), step, target).commit.words
    second = chained.iterate(samples, softs, model.encode_sets(1, 2), step, target).commit.words

    inplace = model.Engine()
    inplace.write_set(5, source)
    inplace.iterate(samples, softs, model.encode_sets(5, 5), step, target)
    assert inplace.read_set(5) == first
    inplace.iterate(samples, softs, model.encode_sets(5, 5), step, target)
    assert inplace.read_set(5) == second
    assert chained.read_set(0) == source


def test_bad_inputs_are_rejected():
    samples, softs = flat_sector(0, 0)
    assert raises(ValueError, model.sector_gradients, samples[:-1], softs, (8, 16, 8), zero_taps())
    samples[5] = 128
    assert raises(ValueError, model.sector_gradients, samples, softs, (8, 16, 8), zero_taps())
    assert raises(ValueError, model.Engine().read_set, 2)
    assert raises(ValueError, TapWord(f1=2048, f2=0, f3=0, m=0, v=0).pack)
    assert raises(ValueError, TapWord.unpack, 1 << 64)


# COMMITTED CASES
def test_committed_cases_are_current():
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        gen_cases.build(list(gen_cases.CASE_BUILDERS), fresh, quiet=True)
        for name in gen_cases.CASE_BUILDERS:
            files = sorted(path.name for path in (fresh / name).glob("*.hex"))
            assert files == sorted(path.name for path in (committed / name).glob("*.hex")), name
            match, mismatch, errors = filecmp.cmpfiles(fresh / name, committed / name, files,
                                                       shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


if __name__ == "__main__":
    failed = 0
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
