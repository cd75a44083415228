import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as dm
import pa_model

ROWS = 128

# Clock cycles after the history reads in which GRAM_BUSY stays high: hand-over, drain and bank write
GRAM_TAIL_CYCLES = 18

# VERDICTS
ACCEPTED = 0
ABORTED = 1
REJECTED_SATURATED = 2
REJECTED_RANGE = 3
DISCARDED = 4


class SolveAbort(Exception):
    pass


# BINARY32
# A value is a pair (mantissa, exponent) worth mantissa * 2**exponent, always
# a normal binary32 number or zero. None stands for an infinity or a NaN input.
ZERO = (0, 0)
ONE = (1, 0)
HALF = (1, -1)
ONE_AND_HALF = (3, -1)


def from_bits(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return ZERO
    if exponent == 0xFF:
        return None
    mantissa = fraction | 1 << 23
    if bits >> 31 & 1:
        mantissa = -mantissa
    return (mantissa, exponent - 150)


def to_bits(value):
    mantissa, exponent = value
    if mantissa == 0:
        return 0
    sign = 1 if mantissa < 0 else 0
    magnitude = abs(mantissa)
    while magnitude < 1 << 23:
        magnitude <<= 1
        exponent -= 1
    while magnitude >= 1 << 24:
        assert magnitude & 1 == 0
        magnitude >>= 1
        exponent += 1
    return sign << 31 | (exponent + 150) << 23 | (magnitude & 0x7FFFFF)


def round_exact(numerator, exponent):
    """Round numerator * 2**exponent once to binary32, nearest even."""
    if numerator == 0:
        return ZERO
    negative = numerator < 0
    magnitude = -numerator if negative else numerator
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length
    biased = exponent + 150
    if biased >= 0xFF:
        raise SolveAbort("overflow")
    if biased <= 0:
        # below 2**-126 after rounding, flushed to +0
        return ZERO
    return (-magnitude if negative else magnitude, exponent)


def fma(a, b, c):
    if a is None or b is None or c is None:
        raise SolveAbort("infinity or NaN operand")
    product_mantissa = a[0] * b[0]
    product_exponent = a[1] + b[1]
    if product_mantissa == 0:
        return round_exact(c[0], c[1])
    if c[0] == 0:
        return round_exact(product_mantissa, product_exponent)
    low = min(product_exponent, c[1])
    total = (product_mantissa << (product_exponent - low)) + (c[0] << (c[1] - low))
    return round_exact(total, low)


def mul(a, b):
    return fma(a, b, ZERO)


def neg(a):
    return (-a[0], a[1])


def positive(a):
    return a[0] > 0


def conv(entry):
    return round_exact(entry, -30)


def rsqrt(d):
    y = from_bits(0x5F3759DF - (to_bits(d) >> 1))
    h = mul(d, HALF)
    for _ in range(3):
        t = mul(y, y)
        u = fma(neg(h), t, ONE_AND_HALF)
        y = mul(y, u)
    return y


def quantize(value):
    """value times 4096 rounded to an integer, nearest even."""
    mantissa, exponent = value
    exponent += 12
    if exponent >= 0:
        return mantissa << exponent
    negative = mantissa < 0
    magnitude = -mantissa if negative else mantissa
    shift = -exponent
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return -kept if negative else kept


# CAPTURE
def align(sample, gain_i, gain_q):
    i, q = sample
    gi = dm.signed(gain_i, 16)
    gq = dm.signed(gain_q, 16)
    real = i * gi - q * gq
    imag = i * gq + q * gi
    return (dm.sat16((real + 8192) >> 14), dm.sat16((imag + 8192) >> 14))


def capture_rows(orx, target, sel, gain_i=0x4000, gain_q=0, delta=0):
    """Rows of a periodic capture.

    orx and target are one period of the ORx stream (before the gain) and of
    the DAC stream. Row n holds the kernels of aligned ORx sample n and target
    sample (n - delta) mod period.
    """
    period = len(orx)
    aligned = [align(sample, gain_i, gain_q) for sample in orx]
    rows = []
    for n in range(period):
        taps = [aligned[(n - t) % period] for t in range(4)]
        kern = dm.select(dm.candidates(taps), sel)
        rows.append((kern, target[(n - delta) % period], aligned[n]))
    return rows


def energies(rows):
    e_orx = sum(dm.magnitude2(row[2]) for row in rows)
    e_target = sum(dm.magnitude2(row[1]) for row in rows)
    return (e_orx, e_target)


# GRAM
def entry_count(k):
    return dm.check_k(k) * (k + 3) // 2


def passes(k):
    """Passes of the engine over the history, K/2 entries each."""
    return dm.check_k(k) + 3


def gram_cycles(k):
    """clk_slv cycles of history reads for one capture (GRAM_CYCLES)."""
    return ROWS * passes(k)


def gram_busy_cycles(k):
    """clk_dsp cycles in which GRAM_BUSY reads 1 for a capture that finds a free bank."""
    return 2 * gram_cycles(k) + GRAM_TAIL_CYCLES


def conj_product(x, y):
    a, b = x
    c, e = y
    return (a * c + b * e, a * e - b * c)


def gram_entries(rows, k):
    """Entries in the specified order: the upper triangle of G row by row, then B."""
    dm.check_k(k)
    assert all(len(kern) == k for kern, _, _ in rows)
    entries = []
    for i in range(k):
        for j in range(i, k):
            real = 0
            imag = 0
            for kern, _, _ in rows:
                re, im = conj_product(kern[i], kern[j])
                real += re
                imag += im
            entries.append((real, imag))
    for i in range(k):
        real = 0
        imag = 0
        for kern, target, _ in rows:
            re, im = conj_product(kern[i], target)
            real += re
            imag += im
        entries.append((real, imag))
    for real, imag in entries:
        assert -(1 << 63) <= real < 1 << 63 and -(1 << 63) <= imag < 1 << 63
    assert len(entries) == entry_count(k)
    return entries


def split_entries(entries, k):
    gram = {}
    index = 0
    for i in range(k):
        for j in range(i, k):
            gram[i, j] = entries[index]
            index += 1
    return gram, entries[index:index + k]


# SOLVER
def factor(gram, k, diag_load):
    """Upper factor U and reciprocal pivots r; raises SolveAbort."""
    lam = from_bits(diag_load)
    upper = {}
    recip = []
    for i in range(k):
        d = fma(conv(gram[i, i][0]), ONE, lam)
        for m in range(i):
            re, im = upper[m, i]
            d = fma(neg(re), re, d)
            d = fma(neg(im), im, d)
        if not positive(d):
            raise SolveAbort("pivot %d not positive" % i)
        recip.append(rsqrt(d))
        for j in range(i + 1, k):
            sr = conv(gram[i, j][0])
            si = conv(gram[i, j][1])
            for m in range(i):
                a, b = upper[m, i]
                c, e = upper[m, j]
                sr = fma(neg(a), c, sr)
                sr = fma(neg(b), e, sr)
                si = fma(neg(a), e, si)
                si = fma(b, c, si)
            upper[i, j] = (mul(sr, recip[i]), mul(si, recip[i]))
    return upper, recip


def substitute(upper, recip, cross, k):
    z = []
    for i in range(k):
        sr = conv(cross[i][0])
        si = conv(cross[i][1])
        for m in range(i):
            a, b = upper[m, i]
            c, e = z[m]
            sr = fma(neg(a), c, sr)
            sr = fma(neg(b), e, sr)
            si = fma(neg(a), e, si)
            si = fma(b, c, si)
        z.append((mul(sr, recip[i]), mul(si, recip[i])))
    w = [None] * k
    for i in range(k - 1, -1, -1):
        sr, si = z[i]
        for j in range(k - 1, i, -1):
            a, b = upper[i, j]
            c, e = w[j]
            sr = fma(neg(a), c, sr)
            sr = fma(b, e, sr)
            si = fma(neg(a), e, si)
            si = fma(neg(b), c, si)
        w[i] = (mul(sr, recip[i]), mul(si, recip[i]))
    return w


def quantize_result(w, sel, lin_min, lin_max):
    coef = []
    saturated = False
    for re, im in w:
        part = []
        for value in (re, im):
            level = quantize(value)
            if level < -8192 or level > 8191:
                saturated = True
                level = max(-8192, min(8191, level))
            part.append(level)
        coef.append(tuple(part))
    if saturated:
        return REJECTED_SATURATED, coef
    for lane, code in enumerate(sel):
        if code == 0 and not lin_min <= coef[lane][0] <= lin_max:
            return REJECTED_RANGE, coef
    return ACCEPTED, coef


class Settings:
    def __init__(self, **values):
        self.gain_i = 0x4000
        self.gain_q = 0x0000
        self.floor_target = 64
        self.floor_orx = 64
        self.diag_load = 0x3A800000
        self.lin_min = 2048
        self.lin_max = 8191
        self.target_delay = 0
        for name, value in values.items():
            setattr(self, name, value)


def solve(entries, sel, settings):
    """Verdict and coefficients (zero for an abort) from the Gram entries."""
    k = len(sel)
    assert len(entries) == entry_count(k)
    gram, cross = split_entries(entries, k)
    try:
        upper, recip = factor(gram, k, settings.diag_load)
        w = substitute(upper, recip, cross, k)
    except SolveAbort:
        return ABORTED, [(0, 0)] * k
    return quantize_result(w, sel, dm.signed(settings.lin_min, 14), dm.signed(settings.lin_max, 14))


def learn(rows, sel, settings):
    e_orx, e_target = energies(rows)
    if (e_target >> 7) < settings.floor_target or (e_orx >> 7) < settings.floor_orx:
        return DISCARDED, [(0, 0)] * len(sel)
    return solve(gram_entries(rows, len(sel)), sel, settings)


def dac_period(tx_period, sel, coef):
    return dm.apply_periodic(tx_period, sel, coef)


def learn_table(tx_period, active_sel, active_coef, settings, pa=pa_model.pa_sample):
    """Verdict and coefficients for every delta of a periodic TX stream, at K = len(active_sel)."""
    dm.check_k(len(active_sel))
    assert len(active_coef) == len(active_sel)
    dac = dac_period(tx_period, active_sel, active_coef)
    orx = [pa(sample) for sample in dac]
    table = []
    for delta in range(len(tx_period)):
        rows = capture_rows(orx, dac, active_sel, settings.gain_i, settings.gain_q, delta)
        table.append(learn(rows, active_sel, settings))
    return table


# SELF-TEST
def _self_test(count=20000, seed=7):
    import random
    from fractions import Fraction

    rng = random.Random(seed)

    def exact(value):
        return Fraction(value[0]) * Fraction(2) ** value[1]

    def reference_round(q):
        """Nearest binary32 by search over neighbours, tininess after rounding."""
        if q == 0:
            return 0
        magnitude = abs(q)
        exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        if Fraction(2) ** exponent > magnitude:
            exponent -= 1
        if Fraction(2) ** (exponent + 1) <= magnitude:
            exponent += 1
        scaled = abs(q) / Fraction(2) ** (exponent - 23)
        low = scaled.numerator // scaled.denominator
        rest = scaled - low
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2):
            low += 1
        result = Fraction(low) * Fraction(2) ** (exponent - 23)
        if result >= Fraction(2) ** 128:
            return "overflow"
        if result < Fraction(2) ** -126:
            return 0
        return result if q > 0 else -result

    def random_value(kind):
        if kind == "any":
            bits = rng.getrandbits(32)
            if (bits >> 23) & 0xFF == 0xFF:
                bits &= 0xBFFFFFFF
            return from_bits(bits)
        if kind == "mid":
            exponent = rng.randint(100, 154)
        elif kind == "big":
            exponent = rng.randint(230, 254)
        else:
            exponent = rng.randint(1, 30)
        bits = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        return from_bits(bits)

    def check(a, b, c):
        expected = reference_round(exact(a) * exact(b) + exact(c))
        try:
            result = exact(fma(a, b, c))
        except SolveAbort:
            result = "overflow"
        assert result == expected, (a, b, c, result, expected)

    checked = 0
    for kind in ("any", "mid", "big", "tiny"):
        for _ in range(count // 4):
            check(random_value(kind), random_value(kind), random_value(kind))
            checked += 1

    # cancellation, c close to -a*b
    for _ in range(count // 4):
        a = random_value("mid")
        b = random_value("mid")
        c = round_exact(-a[0] * b[0], a[1] + b[1])
        offset = rng.randint(-3, 3)
        c = (c[0] + offset, c[1]) if abs(c[0] + offset) < 1 << 24 else c
        check(a, b, c)
        checked += 1

    # ties, exactly halfway between two neighbours
    for _ in range(count // 4):
        mantissa = rng.randint(1 << 23, (1 << 24) - 1) * rng.choice([1, -1])
        exponent = rng.randint(-100, 100)
        half_step = (rng.choice([1, -1]), exponent - 1)
        check(half_step, ONE, (mantissa, exponent))
        check((half_step[0], half_step[1] - 7), (1, 7), (mantissa, exponent))
        small = rng.choice([3, 5, 7, 9, 11, 13, 15])
        check((small, rng.randint(-60, 60)), (rng.randint(1 << 23, (1 << 24) - 1), -23), ZERO)
        checked += 3

    # around the smallest normal and the largest finite value
    smallest = (1 << 23, -149)
    for _ in range(count // 8):
        offset = rng.randint(1, 1 << 10)
        check(smallest, ONE, neg(((1 << 23) + offset, -149)))
        check((rng.randint(1 << 23, (1 << 24) - 1), -87), (rng.randint(1 << 23, (1 << 24) - 1), -86), ZERO)
        check(((1 << 24) - 1, 104), ONE, (rng.randint(1 << 23, (1 << 24) - 1), 79 + rng.randint(0, 3)))
        checked += 3

    # named cases
    assert fma(ONE, ONE, ((1, 0))) == (1 << 23, -22)
    assert fma((1 << 23, -149), HALF, ZERO) == ZERO
    assert fma((1 << 23, -126 - 23), ONE, neg((1 << 23, -126 - 23))) == ZERO
    try:
        fma(((1 << 24) - 1, 104), (2, 0), ZERO)
        raise AssertionError("no overflow")
    except SolveAbort:
        pass
    try:
        fma(from_bits(0x7F800000), ZERO, ONE)
        raise AssertionError("no abort on infinity")
    except SolveAbort:
        pass
    assert from_bits(0x00400000) == ZERO and from_bits(0x80000001) == ZERO
    assert to_bits(fma(ONE, ONE, ONE)) == 0x40000000
    assert to_bits(from_bits(0x3A800000)) == 0x3A800000

    # cycle counts of both parts
    assert (gram_cycles(8), gram_busy_cycles(8), entry_count(8)) == (1408, 2834, 44)
    assert (gram_cycles(4), gram_busy_cycles(4), entry_count(4)) == (896, 1810, 14)

    # conv and quantize
    for _ in range(count // 4):
        entry = rng.randint(-(1 << 63), (1 << 63) - 1) >> rng.randint(0, 62)
        assert exact(conv(entry)) == reference_round(Fraction(entry, 1 << 30))
        checked += 1
    for _ in range(count // 4):
        value = random_value("mid")
        q = exact(value) * 4096
        low = q.numerator // q.denominator
        rest = q - low
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2):
            low += 1
        assert quantize(value) == low
        checked += 1
    assert quantize((1, -13)) == 0 and quantize((3, -13)) == 2 and quantize((-3, -13)) == -2
    assert quantize((-1, -13)) == 0 and quantize((5, -13)) == 2 and quantize((7, -13)) == 4

    # rsqrt against the exact root
    worst = 0.0
    for _ in range(2000):
        d = random_value("mid")
        d = (abs(d[0]), d[1])
        y = exact(rsqrt(d))
        error = abs(float(y * y * exact(d)) - 1.0)
        worst = max(worst, error)
    assert worst < 1e-6, worst
    return checked, worst


if __name__ == "__main__":
    checked, worst = _self_test()
    print("binary32 self-test passed: %d operations, worst rsqrt relative error %.3g" % (checked, worst))
