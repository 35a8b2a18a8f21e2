#!/usr/bin/env python3
"""Self-checks of the reference model and of the committed cases."""

import cmath
import math
import pathlib
import random
import sys

import gen_cases
import ircr_model as model

CASES = gen_cases.REPOSITORY / "tests" / "cases"


def case_result(name):
    return gen_cases.solve(gen_cases.decode_case(gen_cases.read_case(CASES / f"{name}.hex")))


def test_sincos_matches_cosine():
    for index in range(1024):
        c, s = model.sincos(index << 6 | 0x2A)
        angle = 2 * math.pi * (index + 0.5) / 1024
        assert abs(c - 2047 * math.cos(angle)) <= 0.5, index
        assert abs(s - 2047 * math.sin(angle)) <= 0.5, index


def test_packing_round_trip():
    rng = random.Random(1)
    entries = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(model.BINS)]
    words = model.preamble_words(entries)
    assert all(0 <= w < 1 << 64 for w in words)
    assert model.preamble_entries(words) == entries
    assert model.preamble_entries([0x0000_0000_0000_00F1])[0] == (1, -1)
    assert model.bin_value(model.bin_word((-32768, 32767))) == (-32768, 32767)
    assert model.bin_word((-1, 2)) == 0x0002_FFFF


def test_lone_modem_cancels():
    rng = random.Random(2)
    preamble = gen_cases.qpsk_preamble(rng)
    gain, delay, phase = 1000, 23, 0.7
    bins = gen_cases.received(preamble, [(gain, delay, phase)], 0.0, rng)
    result = model.resolve(bins, preamble, gen_cases.nominal_mag(gain, preamble) // 100, 0, 128, 1,
                           gen_cases.recip_for(preamble))

    assert result.count == 1 and result.delay[0] == delay
    assert result.best_mag[1] <= result.mag[0] // 1000
    before = sum(i * i + q * q for i, q in bins)
    after = sum(i * i + q * q for i, q in result.residual)
    assert after < 0.005 * before, after / before

    # the estimate is half the gain, turned by the table's half step
    expected = gain / 2 * 2047 / 2048 * cmath.exp(1j * (phase + math.pi / 1024))
    for word in result.estimates[0]:
        e_i, e_q = model.bin_value(word)
        assert abs(complex(e_i, e_q) - expected) < 2, (e_i, e_q, expected)


def test_peak_rules():
    sums = [(0, 0)] * model.HYPOTHESES
    sums[9] = sums[40] = (1 << 20, 1 << 20)
    assert model.peak(sums) == (9, 512)

    rng = random.Random(3)
    preamble = gen_cases.qpsk_preamble(rng)
    bins = gen_cases.scene(rng, preamble, [(600, 12)], 0, 128)
    mag = model.resolve(bins, preamble, 0, 0, 128, 1, 2621).mag[0]
    assert model.resolve(bins, preamble, mag, 0, 128, 1, 2621).count == 0
    assert model.resolve(bins, preamble, mag - 1, 0, 128, 1, 2621).count == 1
    assert model.resolve(bins, preamble, 0xFFFF_FFFF, 0, 128, 1, 2621).count == 0


def test_subtract_saturates():
    preamble = [(5, 5)] * model.BINS
    for sign in (1, -1):
        estimate = [model.bin_word((-1000 * sign, 0))] * model.ESTIMATE_WORDS
        residual, clamped = model.regenerate([(32000 * sign, 32000 * sign)] * model.BINS, estimate, preamble,
                                             0, 0, 0)
        assert clamped == 2 * model.BINS
        assert set(residual) == {(32767, 32767) if sign > 0 else (-32768, -32768)}

    result = case_result("saturate")
    assert result.clamped[0] > 0
    assert result.delay == [result.delay[0]] * 4


def test_estimate_saturates():
    words = case_result("estimate_clip").estimates[0]
    values = [model.bin_value(w) for w in words]
    assert all(max(abs(e_i), abs(e_q)) >= 32767 for e_i, e_q in values)
    assert {-32768, 32767} & {e_i for e_i, e_q in values}


def test_fourth_regeneration_skipped():
    result = case_result("four_b")
    assert result.count == 4 and len(result.clamped) == 3
    sums = model.correlate(model.strip(result.residual, gen_cases.decode_case(
        gen_cases.read_case(CASES / "four_b.hex"))["preamble"]), 32, 128)
    assert model.magnitude(sums[result.delay[3]]) == result.mag[3]


def test_width_check_fires():
    model.strip([(-32768, -32768)] * model.BINS, [(-8, -8)] * model.BINS)
    try:
        model.strip([(70000, 70000)] * model.BINS, [(-8, -8)] * model.BINS)
    except OverflowError:
        return
    raise AssertionError("a 17-bit bin passed the strip's width check")


def test_estimate_scales_by_bins_in_use():
    rng = random.Random(4)
    comb = gen_cases.qpsk_preamble(rng, every=2)
    bins = gen_cases.received(comb, [(1000, 0, 0.0)], 0.0, rng)
    words = model.estimate(model.strip(bins, comb), comb, 0, 0, 128, 3, gen_cases.recip_for(comb))
    e_i, e_q = model.bin_value(words[0])
    assert abs(e_i - 500) <= 2 and abs(e_q) <= 3, (e_i, e_q)


def test_case_files_resolve_to_their_expectations():
    listed = [line.split()[0] for line in (CASES / "index.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    files = sorted(p.stem for p in CASES.glob("*.hex"))
    assert sorted(listed) == files, (listed, files)
    assert len(files) >= 14

    for name in files:
        text = (CASES / f"{name}.hex").read_text()
        assert text.startswith(gen_cases.HEADER)
        assert len(text.splitlines()) == gen_cases.CASE_WORDS + 1
        mismatches = gen_cases.check_words(gen_cases.read_case(CASES / f"{name}.hex"))
        assert not mismatches, (name, mismatches[:4])


def test_corrupted_expectation_is_detected():
    words = gen_cases.read_case(CASES / "single.hex")
    assert gen_cases.check_words(words) == []
    for offset in (gen_cases.COUNT_WORD, gen_cases.MAG_WORD, gen_cases.WRITTEN_WORD, gen_cases.ESTIMATE_WORD + 77,
                   gen_cases.ESTIMATE_WORD + model.ESTIMATE_WORDS):
        bad = list(words)
        bad[offset] ^= 1
        assert gen_cases.check_words(bad), offset


def test_design_review_outcomes():
    expected_counts = dict(single=1, fullscale=1, close_w2=1, close_clean=2, four_a=4, four_b=4, four_c=4,
                           none=0, threshold_equal=0, threshold_below=1, tie=1, comb=2, bpsk=2)
    for name, count in expected_counts.items():
        assert case_result(name).count == count, name

    bins = gen_cases.decode_case(gen_cases.read_case(CASES / "fullscale.hex"))["bins"]
    assert max(max(abs(i), abs(q)) for i, q in bins) > 30000
    assert sorted(case_result("close_wide").delay[:2]) == [20, 30]
    assert case_result("tie").delay[0] == 0


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_") and callable(f)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
