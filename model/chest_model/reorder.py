def pack(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def frame_outputs(tag, bins):
    """Outputs of one forward frame: bins 0..count-1 in natural order.

    bins: 256 (i, q) indexed by bin, as the transform gives them. rec_last marks the last output of the
    last frame of an occasion.
    """
    count = tag["count"]
    outputs = []
    for n in range(count):
        last = int(tag["last_frame"] and n == count - 1)
        outputs.append((pack(bins[n]), tag["antenna"], tag["context"], last))
    return outputs


def reorder(frames):
    """Outputs of a sequence of forward frames given as (tag, bins)."""
    outputs = []
    for tag, bins in frames:
        outputs += frame_outputs(tag, bins)
    return outputs
