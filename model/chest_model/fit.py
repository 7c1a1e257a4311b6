import math

ANTENNAS = 8
SLOTS = 8
PHASE_BITS = 16
GAIN_MAX = 2047
GAIN_MIN = -2048

# CORDIC vectoring
CORDIC_ITERATIONS = 14
CORDIC_INPUT_BITS = 19          # signed width after normalization
CORDIC_ANGLES = [int(math.floor(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi) + 0.5))
                 for i in range(CORDIC_ITERATIONS)]

# De-rotation coefficients
COEFFICIENT_ONE = 16384          # 1.0 in Q2.14
SINE_TABLE_STEPS = 128           # entries 0..128 cover the first octant
SINE_TABLE = [(int(math.floor(COEFFICIENT_ONE * math.cos(m * math.pi / 512.0) + 0.5)),
               int(math.floor(COEFFICIENT_ONE * math.sin(m * math.pi / 512.0) + 0.5)))
              for m in range(SINE_TABLE_STEPS + 1)]

# Reciprocal tables
MEAN_RECIPROCAL = [0] + [(16384 + n // 2) // n for n in range(1, SLOTS + 1)]
COUNT_RECIPROCAL = [0] + [(65536 + c // 2) // c for c in range(1, 257)]

# Final scaling
SCALE_DROP = 8                   # product bits dropped from the combined reciprocal
GAIN_DROP = 8                    # accumulator bits dropped before the combined reciprocal
GAIN_SHIFT = 24


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low=GAIN_MIN, high=GAIN_MAX):
    return max(low, min(high, value))


def used_mask(presence, history):
    return presence & ((1 << history) - 1) & 0xFF


def popcount(value):
    return bin(value).count("1")


def normalize(real, imag):
    magnitude = (real ^ (real >> 63)) | (imag ^ (imag >> 63))
    top = magnitude.bit_length() - 1
    shift = max(0, top - (CORDIC_INPUT_BITS - 2))
    return real >> shift, imag >> shift


def vector_angle(real, imag):
    x, y = normalize(real, imag)
    if x == 0 and y == 0:
        return 0
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << (PHASE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ANGLES[i]
    return angle & 0xFFFF


def rotation(phase):
    step = ((phase + 32) >> 6) & 1023
    quadrant = step >> 8
    index = step & 255
    if index > SINE_TABLE_STEPS:
        sine, cosine = SINE_TABLE[256 - index]
    else:
        cosine, sine = SINE_TABLE[index]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def lag_correlation(history_samples, used):
    real = 0
    imag = 0
    for k in range(1, len(history_samples)):
        if not (used >> k & 1 and used >> (k - 1) & 1):
            continue
        for newer, older in zip(history_samples[k - 1], history_samples[k]):
            real += newer[0] * older[0] + newer[1] * older[1]
            imag += newer[1] * older[0] - newer[0] * older[1]
    return real, imag


def scale_reciprocal(count, used_count):
    # 2^22 / (count * used occasions), from the two reciprocal tables
    product = COUNT_RECIPROCAL[count] * MEAN_RECIPROCAL[used_count]
    return (product + (1 << (SCALE_DROP - 1))) >> SCALE_DROP


def scale_gain(accumulator, reciprocal):
    reduced = accumulator >> GAIN_DROP
    return saturate((reduced * reciprocal + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT)


def fit_track(history_samples, presence, counts):
    # history_samples[k][f] = (i, q) at the track's bin, k occasions back, len = history (1..8)
    # presence: 8-bit mask, bit k = present k occasions back
    # counts[f]: estimates of frame f of the current occasion, 0 for frames not in the record
    used = used_mask(presence, len(history_samples))
    slope = vector_angle(*lag_correlation(history_samples, used))
    used_count = popcount(used)
    weights = [rotation((slope * k) & 0xFFFF) for k in range(len(history_samples))]
    gains = []
    for f in range(ANTENNAS):
        real = 0
        imag = 0
        for k, samples in enumerate(history_samples):
            if used >> k & 1:
                (xi, xq), (wi, wq) = samples[f], weights[k]
                real += xi * wi - xq * wq
                imag += xi * wq + xq * wi
        reciprocal = scale_reciprocal(counts[f], used_count)
        gains.append((scale_gain(real, reciprocal), scale_gain(imag, reciprocal)))
    return slope, gains


def fit_single(samples, counts):
    # samples[f] = (i, q) at the tap's bin in the current occasion
    return fit_track([samples], 1, counts)[1]


def frame_counts(frames, frame_info_counts):
    return [frame_info_counts[f] if f < frames else 0 for f in range(ANTENNAS)]


def profile_sample(profile, context, slot, frame, delay):
    # profile: dict (macro, address) -> 64-bit word as written by the detector
    word = profile.get((slot * 2 + (frame >> 2), (context << 6) | ((frame & 3) << 4) | (delay & 15)), 0)
    half = (word >> 32) if delay >= 16 else word
    return to_signed(half >> 16, 16), to_signed(half, 16)


def history_samples(profile, context, region_slot, history, delay):
    return [[profile_sample(profile, context, (region_slot - k) % SLOTS, f, delay) for f in range(ANTENNAS)]
            for k in range(history)]


def pack_gain(gain):
    return ((gain[0] & 0xFFF) << 12) | (gain[1] & 0xFFF)


def track_word(delay, presence, slope, gains):
    word = 1 | (delay & 31) << 1 | (presence & 0xFF) << 6 | (slope & 0xFFFF) << 14
    for f, gain in enumerate(gains):
        word |= pack_gain(gain) << (30 + 24 * f)
    return word


def fit_occasion(profile, record, fit_list, tracks_per_context):
    # record: dict with bundled, context, region_context, region_slot, history, frames, counts (8)
    # fit_list: [(track, bin, presence)] in list order
    # returns tap writes [(entry, bin, gains)] and track store writes [(word, data)]
    counts = frame_counts(record["frames"], record["counts"])
    history = record["history"] if record["bundled"] else 1
    taps = []
    words = []
    for entry, (track, delay, presence) in enumerate(fit_list):
        samples = history_samples(profile, record["region_context"], record["region_slot"], history, delay)
        slope, gains = fit_track(samples, presence if record["bundled"] else 1, counts)
        taps.append((entry, delay, gains))
        if record["bundled"]:
            words.append((record["context"] * tracks_per_context + track, track_word(delay, presence, slope, gains)))
    return taps, words


def fit_cycles(tracks, stalls=0):
    # cycles from the cycle that starts a fit to the one with fit_done; each stall is a cycle in which
    # a detector write to the slot being read holds the fitter's read
    if tracks == 0:
        return 6
    if tracks == 1:
        return 117 + stalls
    return 64 * tracks + 25 + stalls
