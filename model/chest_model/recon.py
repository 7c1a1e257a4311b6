ANTENNAS = 8
POINTS = 256
GAIN_SHIFT = 4


def tap_sample(gain):
    """Transform input for one gain: the 12-bit I and Q placed in the top of 16-bit words."""
    i, q = gain
    return i << GAIN_SHIFT, q << GAIN_SHIFT


def forward_frames(record, taps):
    """Forward frames of one occasion as (tag, samples).

    record: the intake's record (frames and frame_info are used). taps: tap table writes
    (entry, bin, gains) with gains[f] = (i, q) for frame f. Where two entries share a bin, the lower entry
    is taken. Samples are 256 (i, q) in natural order.
    """
    by_bin = {}
    for entry, bin_value, gains in sorted(taps, key=lambda tap: tap[0]):
        by_bin.setdefault(bin_value, gains)
    frames = []
    for frame in range(record["frames"]):
        antenna, context, count = record["frame_info"][frame]
        samples = [(0, 0)] * POINTS
        for bin_value, gains in by_bin.items():
            samples[bin_value] = tap_sample(gains[frame])
        tag = {
            "occasion": record["id"],
            "frame": frame,
            "last_frame": int(frame == record["frames"] - 1),
            "antenna": antenna,
            "context": context,
            "count": count,
        }
        frames.append((tag, samples))
    return frames


def pack_samples(samples):
    return [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in samples]
