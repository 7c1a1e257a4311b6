TRACKS = 12
WINDOW = 32
POINTS = 256
MAX_GUARD = 96
MARGIN = 12

# Sidelobe envelope of a path of n estimates at distance m, as the level 16 log2(sin(pi m / 256)), rounded
ENVELOPE = [0, -102, -86, -76, -70, -64, -60, -57, -54, -51, -48, -46, -44, -42, -41, -39, -38,
            -36, -35, -34, -33, -32, -31, -30, -29, -28, -27, -26, -25, -24, -24, -23]


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def guard(count):
    """Guard band in bins on each side of the window, for the count of frame 0."""
    if count == 0:
        return MAX_GUARD
    return min(-(-POINTS // count), MAX_GUARD)


def sample_power(sample):
    i, q = sample
    return i * i + q * q


def occasion_sums(frames):
    """Window power per bin, noise sum, noise count and guard of one occasion.

    Frames with count 0 are end-of-occasion markers and add nothing.
    """
    width = guard(frames[0][0]) if frames else MAX_GUARD
    power = [0] * WINDOW
    noise_sum = 0
    noise_count = 0
    for frame, (count, samples) in enumerate(frames):
        if count == 0:
            continue
        for b in range(WINDOW):
            power[b] += sample_power(samples[b])
        for b in range(WINDOW + width, POINTS - width):
            noise_sum += sample_power(samples[b])
            if frame == 0:
                noise_count += 1
    return power, noise_sum, noise_count, width


def candidates(power):
    """Local maxima of the window power, in bin order."""
    found = []
    for b in range(WINDOW):
        rising = b == 0 or power[b] > power[b - 1]
        falling = b == WINDOW - 1 or power[b] >= power[b + 1]
        if rising and falling:
            found.append(b)
    return found


def level(value):
    """Eighths of an octave: 8 floor(log2 value) plus the three bits below the leading one; 0 for 0."""
    if value == 0:
        return 0
    top = value.bit_length() - 1
    return 8 * top + (((value << 3) >> top) & 7)


def reach(count):
    """Shift of the sidelobe envelope for n = count; at distance m it is reach + ENVELOPE[m], at least 0."""
    return 2 * level(count) - MARGIN


def sidelobe(power, candidate, tap, count):
    """Whether the candidate bin lies below the sidelobe envelope of the stronger tap."""
    shift = max(0, reach(count) + ENVELOPE[abs(candidate - tap)])
    return level(power[candidate]) + shift < level(power[tap])


def detect(frames, threshold, tracks=TRACKS):
    """Tap list and window values of one occasion.

    frames: list of (count, samples) with 256 (i, q) samples indexed by bin.
    threshold: unsigned 4.4 power ratio, 0..255.
    Returns (taps, windows): taps are bins, strongest first; windows[f] holds the
    32 window samples of frame f, or None for an end-of-occasion marker.
    """
    power, noise_sum, noise_count, _ = occasion_sums(frames)
    estimates = frames[0][0] if frames else 0
    strongest = sorted(candidates(power), key=lambda b: (-power[b], b))[:tracks]
    passed = [b for b in strongest if power[b] * noise_count * 16 > threshold * noise_sum]
    taps = []
    for b in passed:
        if not any(sidelobe(power, b, tap, estimates) for tap in taps):
            taps.append(b)
    windows = [list(samples[:WINDOW]) if count else None for count, samples in frames]
    return taps, windows


def pack_sample(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def profile_writes(frames, region_context, region_slot):
    """Profile store writes of one occasion, in the order the detector issues them.

    Each write is (slot, half, address, data) with data = {bin b+16, bin b}.
    """
    writes = []
    for frame, (count, samples) in enumerate(frames):
        if count == 0:
            continue
        for position in range(POINTS):
            b = bitreverse8(position)
            if b < WINDOW // 2 or b >= WINDOW:
                continue
            low = b - WINDOW // 2
            address = (region_context << 6) | ((frame & 3) << 4) | low
            data = (pack_sample(samples[b]) << 32) | pack_sample(samples[low])
            writes.append((region_slot, frame >> 2, address, data))
    return writes
