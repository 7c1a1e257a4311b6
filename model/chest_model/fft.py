import math

POINTS = 256
STAGES = 8
DATA_W = 20
SAMPLE_W = 16
TWIDDLE_FRACTION = 12     # twiddles are 14-bit two's complement, 1.0 = 2^12
INVERSE_GUARD = 3         # extra fraction bits of inverse frames inside the transform
FORWARD_SHIFT = 2         # forward frames are held with a least significant bit of 2^-13


def bitreverse8(value):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def wrap(value, width=DATA_W):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width=SAMPLE_W):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def _round_scaled(value):
    return math.floor(value * (1 << TWIDDLE_FRACTION) + 0.5)


def octant(offset):
    """cos and sin of 2 pi offset / 256 for offset 0..32, in units of 2^-12."""
    angle = 2.0 * math.pi * offset / POINTS
    return _round_scaled(math.cos(angle)), _round_scaled(math.sin(angle))


def twiddle(exponent):
    """W256^exponent as (real, imaginary) integers in units of 2^-12, for exponents 0..191.

    Every entry is derived from the first octant by exchange and negation, as in the RTL table.
    """
    region = exponent >> 5
    offset = exponent & 31
    if region % 2 == 1:
        offset = 32 - offset
    cosine, sine = octant(offset)
    if region == 0:
        return cosine, -sine
    if region == 1:
        return sine, -cosine
    if region == 2:
        return -sine, -cosine
    if region == 3:
        return -cosine, -sine
    if region == 4:
        return -cosine, sine
    if region == 5:
        return -sine, cosine
    raise ValueError(exponent)


def twiddle_table():
    return [twiddle(k) for k in range(192)]


def twiddle_exponent(pair, position):
    """Exponent of W256 applied after stage 2*pair+2 to the sample at this position."""
    quarter = 64 >> (2 * pair)
    n3 = position % quarter
    q = (position // quarter) % 4
    e = ((q & 1) << 1) | (q >> 1)
    return (n3 * e) << (2 * pair)


def _butterfly(a, b, inverse):
    """Sum and difference of one component, halved with rounding half up for inverse frames."""
    if inverse:
        return wrap((a + b + 1) >> 1), wrap((a - b + 1) >> 1)
    return wrap(a + b), wrap(a - b)


def _multiply(sample, weight):
    """Exact complex product, rounded half up to the data scale and wrapped to the data width."""
    xr, xi = sample
    wr, wi = weight
    real = xr * wr - xi * wi
    imaginary = xr * wi + xi * wr
    half = 1 << (TWIDDLE_FRACTION - 1)
    return wrap((real + half) >> TWIDDLE_FRACTION), wrap((imaginary + half) >> TWIDDLE_FRACTION)


def _input(sample, inverse):
    i = wrap(sample[0], SAMPLE_W)
    q = wrap(sample[1], SAMPLE_W)
    if inverse:
        return i << INVERSE_GUARD, -(q << INVERSE_GUARD)
    return i >> FORWARD_SHIFT, q >> FORWARD_SHIFT


def _output(sample, inverse):
    re, im = sample
    if inverse:
        half = 1 << (INVERSE_GUARD - 1)
        return saturate((re + half) >> INVERSE_GUARD), saturate((half - im) >> INVERSE_GUARD)
    return saturate(re << FORWARD_SHIFT), saturate(im << FORWARD_SHIFT)


def transform_positions(samples, forward, trace=None):
    """Outputs in transform order: position p holds bin bitreverse8(p).

    If trace is a dict, it collects the largest magnitude, before wrapping, of any butterfly
    result ("stage") and of the sum xr + xi formed in the twiddle multipliers ("sum").
    """
    assert len(samples) == POINTS
    inverse = not forward
    data = [_input(sample, inverse) for sample in samples]

    table = twiddle_table()
    for stage in range(1, STAGES + 1):
        delay = POINTS >> stage
        rotating = stage % 2 == 0
        for block in range(0, POINTS, 2 * delay):
            for k in range(block, block + delay):
                ar, ai = data[k]
                br, bi = data[k + delay]
                # -j on the last quarter of each 4*delay block
                if rotating and (k + delay) % (4 * delay) >= 3 * delay:
                    br, bi = bi, -br
                if trace is not None:
                    largest = max(abs(ar + br + 1), abs(ar - br + 1), abs(ai + bi + 1), abs(ai - bi + 1))
                    trace["stage"] = max(trace.get("stage", 0), largest >> int(inverse))
                sum_re, diff_re = _butterfly(ar, br, inverse)
                sum_im, diff_im = _butterfly(ai, bi, inverse)
                data[k] = (sum_re, sum_im)
                data[k + delay] = (diff_re, diff_im)
        if rotating and stage < STAGES:
            pair = stage // 2 - 1
            if trace is not None:
                largest = max(abs(xr + xi) for xr, xi in data)
                trace["sum"] = max(trace.get("sum", 0), largest)
            data = [_multiply(data[m], table[twiddle_exponent(pair, m)]) for m in range(POINTS)]

    return [_output(sample, inverse) for sample in data]


def transform(samples, forward):
    """256 (i, q) integers in, 256 (i, q) integers out indexed by bin.

    Forward frames give the unscaled DFT saturated to 16 bits. Inverse frames give the inverse DFT
    (1/256 scaling) rounded to 16 bits.
    """
    positions = transform_positions(samples, forward)
    result = [None] * POINTS
    for p, value in enumerate(positions):
        result[bitreverse8(p)] = value
    return result
