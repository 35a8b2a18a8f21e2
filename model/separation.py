#!/usr/bin/env python3
"""Smallest delay separation that each estimator window resolves, printed as an RST table."""

import argparse
import multiprocessing
import random
import time

import gen_cases
import ircr_model as model

GAINS = (1000, 700)
LARGEST = 63
PREAMBLE = gen_cases.qpsk_preamble(random.Random(7))
RECIP = gen_cases.recip_for(PREAMBLE)
THRESHOLD = gen_cases.nominal_mag(GAINS[1], PREAMBLE) // 100
NOISE = 2.0


def trial(job):
    """Outcome of every window for one placement: (found both, nothing else reported) a window."""
    delta, sample = job
    rng = random.Random(1000 * delta + sample)
    low = rng.randint(0, LARGEST - delta)
    delays = [low, low + delta]
    rng.shuffle(delays)
    bins = gen_cases.scene(rng, PREAMBLE, list(zip(GAINS, delays)), 0, 128, NOISE)

    outcome = []
    for window in range(1, 7):
        result = model.resolve(bins, PREAMBLE, THRESHOLD, 0, 128, window, RECIP)
        found = result.count >= 2 and sorted(result.delay[:2]) == sorted(delays)
        outcome.append((found, found and result.count == 2))
    return delta, outcome


def smallest(passing):
    """Smallest delta from which every larger tested delta passes, or None."""
    best = None
    for delta in range(LARGEST, 0, -1):
        if not passing[delta]:
            break
        best = delta
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=6, help="placements and phases at each separation")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    jobs = [(delta, sample) for delta in range(1, LARGEST + 1) for sample in range(args.samples)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(trial, jobs, chunksize=4)

    found = {w: {d: True for d in range(1, LARGEST + 1)} for w in range(1, 7)}
    clean = {w: {d: True for d in range(1, LARGEST + 1)} for w in range(1, 7)}
    for delta, outcome in results:
        for window, (both, only) in enumerate(outcome, start=1):
            found[window][delta] &= both
            clean[window][delta] &= only

    def cell(value):
        return str(value) if value is not None else f"none up to {LARGEST}"

    rows = [("``WINDOW``", "window (bins)", "both delays right from", "no third report from")]
    for window in range(1, 7):
        rows.append((str(window), str(1 << window), cell(smallest(found[window])), cell(smallest(clean[window]))))
    widths = [max(len(r[i]) for r in rows) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    for n, row in enumerate(rows):
        print("  ".join(text.ljust(w) for text, w in zip(row, widths)).rstrip())
        if n == 0:
            print(rule)
    print(rule)

    print()
    print(f"Modems of gain {GAINS[0]} and {GAINS[1]}, QPSK preamble (M = 50, all bins in use), STEP = 128, "
          f"BASE = 0, THRESHOLD = {THRESHOLD} (20 dB below the weaker modem), noise {NOISE:g} LSB rms. "
          f"Separations 1 to {LARGEST}, {args.samples} placements each with random start, order and phases, "
          f"the same placements for every window; {len(jobs) * 6} runs in {time.time() - start:.0f} s "
          f"on {args.jobs} processes.")

    print()
    print("Separations that fail (both delays right / no third modem), by window:")
    for window in range(1, 7):
        missed = [d for d in range(1, LARGEST + 1) if not found[window][d]]
        extra = [d for d in range(1, LARGEST + 1) if found[window][d] and not clean[window][d]]
        print(f"  WINDOW {window}: not found {compress(missed)}; third modem {compress(extra)}")


def compress(values):
    if not values:
        return "none"
    spans = []
    first = last = values[0]
    for v in values[1:]:
        if v == last + 1:
            last = v
            continue
        spans.append((first, last))
        first = last = v
    spans.append((first, last))
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


if __name__ == "__main__":
    main()
