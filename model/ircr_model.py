"""Bit-exact reference model of the resolver for one ranging opportunity."""

import functools
from dataclasses import dataclass, field

import gen_tables

BINS = 512
HYPOTHESES = 64
MODEMS = 4
ESTIMATE_WORDS = 256
PREAMBLE_WORDS = 64

SINE = gen_tables.sine_table()
RECIPROCAL = gen_tables.reciprocal_table()


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def check_width(values, bits, name):
    """Raises where a value does not fit the signed width that the datapath gives it."""
    limit = 1 << (bits - 1)
    for value in values:
        if not -limit <= value < limit:
            raise OverflowError(f"{name} = {value} does not fit {bits} bits")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Packing

def preamble_entries(words):
    """Table words (64 x 64 bits) to 512 (I, Q) entries."""
    entries = []
    for word in words:
        for b in range(8):
            entries.append((signed(word >> (8 * b), 4), signed(word >> (8 * b + 4), 4)))
    return entries


def preamble_words(entries):
    words = []
    for j in range(PREAMBLE_WORDS):
        word = 0
        for b in range(8):
            p_i, p_q = entries[8 * j + b]
            word |= ((p_i & 0xF) | (p_q & 0xF) << 4) << (8 * b)
        words.append(word)
    return words


def bin_word(value):
    i, q = value
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def bin_value(word):
    return signed(word, 16), signed(word >> 16, 16)


# Phase and rotation

def sincos(phase):
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 0xFF
    low = SINE[index]
    high = SINE[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def increment(h, base, step):
    return (base + h * step) & 0xFFFF


@functools.lru_cache(maxsize=16)
def phase_ramp(inc):
    """Cosine and sine of phi(h, k) for k = 0..511, as two tuples."""
    pairs = [sincos((inc * k) & 0xFFFF) for k in range(BINS)]
    return tuple(c for c, s in pairs), tuple(s for c, s in pairs)


def rotate(x, c, s):
    x_i, x_q = x
    return (x_i * c - x_q * s) >> 11, (x_i * s + x_q * c) >> 11


# Strip

def strip(bins, preamble):
    stripped = []
    for (r_i, r_q), (p_i, p_q) in zip(bins, preamble):
        stripped.append((r_i * p_i + r_q * p_q, r_q * p_i - r_i * p_q))
    check_width([v for x in stripped for v in x], 21, "S")
    return stripped


# Correlation lanes

def correlate(stripped, base, step):
    """Sum A(h) of the forward-rotated strip for every hypothesis h."""
    s_i = [x[0] for x in stripped]
    s_q = [x[1] for x in stripped]
    sums = []
    for h in range(HYPOTHESES):
        cosine, sine = phase_ramp(increment(h, base, step))
        a_i = sum((x * c - y * s) >> 11 for x, y, c, s in zip(s_i, s_q, cosine, sine))
        a_q = sum((x * s + y * c) >> 11 for x, y, c, s in zip(s_i, s_q, cosine, sine))
        sums.append((a_i, a_q))
    check_width([v for x in sums for v in x], 32, "A")
    return sums


# Peak detector

def magnitude(total):
    a_i = total[0] >> 10
    a_q = total[1] >> 10
    return (a_i * a_i + a_q * a_q) >> 12


def peak(sums):
    """Best hypothesis and its magnitude; the lowest h wins a tie."""
    best, best_mag = 0, -1
    for h, total in enumerate(sums):
        mag = magnitude(total)
        if mag > best_mag:
            best, best_mag = h, mag
    return best, best_mag


# Channel estimator

def estimate(stripped, preamble, h, base, step, window, recip):
    """Estimate RAM image: 256 words of {E_Q, E_I}, one word a bin pair."""
    width = 1 << window
    cosine, sine = phase_ramp(increment(h, base, step))
    derotated = [rotate(x, c, s) for x, c, s in zip(stripped, cosine, sine)]
    check_width([v for x in derotated for v in x], 23, "D")

    words = []
    for start in range(0, BINS, width):
        in_use = sum(1 for p in preamble[start:start + width] if p != (0, 0))
        scale = RECIPROCAL[in_use]
        sum_i = sum(d[0] for d in derotated[start:start + width])
        sum_q = sum(d[1] for d in derotated[start:start + width])
        check_width((sum_i, sum_q), 29, "SUM")
        mean_i = (sum_i * scale + (1 << 15)) >> 16
        mean_q = (sum_q * scale + (1 << 15)) >> 16
        e_i = saturate((mean_i * recip + (1 << 17)) >> 18, 16)
        e_q = saturate((mean_q * recip + (1 << 17)) >> 18, 16)
        words += [bin_word((e_i, e_q))] * (width // 2)
    return words


# Regenerator

def regenerate(residual, estimate_words, preamble, h, base, step):
    """Residual after the saturating subtract, and the count of clamped components."""
    cosine, sine = phase_ramp(increment(h, base, step))
    result = []
    clamped = 0
    for k in range(BINS):
        e_i, e_q = bin_value(estimate_words[k // 2])
        c, s = cosine[k], sine[k]
        f_i = e_i * c + e_q * s
        f_q = e_q * c - e_i * s
        p_i, p_q = preamble[k]
        g_i = (f_i * p_i - f_q * p_q + (1 << 9)) >> 10
        g_q = (f_i * p_q + f_q * p_i + (1 << 9)) >> 10
        check_width((g_i, g_q), 22, "G")
        r_i, r_q = residual[k]
        d_i, d_q = r_i - g_i, r_q - g_q
        new = saturate(d_i, 16), saturate(d_q, 16)
        clamped += (new[0] != d_i) + (new[1] != d_q)
        result.append(new)
    return result, clamped


# Engine

@dataclass
class Result:
    count: int = 0
    delay: list = field(default_factory=lambda: [0] * MODEMS)
    mag: list = field(default_factory=lambda: [0] * MODEMS)
    estimates: list = field(default_factory=lambda: [None] * MODEMS)
    residual: list = field(default_factory=list)
    best_mag: list = field(default_factory=list)
    clamped: list = field(default_factory=list)

    @property
    def written(self):
        return sum(1 << m for m in range(MODEMS) if self.estimates[m] is not None)


def resolve(bins, preamble, threshold, base, step, window, recip):
    """Resolve one opportunity.

    bins are 512 (I, Q) pairs; preamble is either 64 table words or 512 (I, Q) entries. Estimate RAMs of modems
    beyond the count are not written and stay None. best_mag keeps the peak of every iteration, found or not, and
    clamped the number of saturated components of every regeneration.
    """
    if len(preamble) == PREAMBLE_WORDS:
        preamble = preamble_entries(preamble)
    if not 1 <= window <= 6:
        raise ValueError(f"WINDOW {window} outside 1..6")
    result = Result()
    residual = [tuple(b) for b in bins]

    for m in range(MODEMS):
        stripped = strip(residual, preamble)
        h, mag = peak(correlate(stripped, base, step))
        result.best_mag.append(mag)
        if mag <= threshold:
            break

        result.count = m + 1
        result.delay[m] = h
        result.mag[m] = mag
        result.estimates[m] = estimate(stripped, preamble, h, base, step, window, recip)

        # the last modem's regeneration is skipped
        if m < MODEMS - 1:
            residual, clamped = regenerate(residual, result.estimates[m], preamble, h, base, step)
            result.clamped.append(clamped)

    result.residual = residual
    return result
