import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from chest_model import fft  # noqa: E402

FRAME_WORDS = 2 + 2 * fft.POINTS


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def inverse_frame(rng, kind):
    """Estimates of one antenna padded with zeros, as the intake sends them."""
    if kind == "extreme":
        values = [-32768, 32767, -32767, 0]
        return [(rng.choice(values), rng.choice(values)) for _ in range(fft.POINTS)]
    count = rng.choice([6, 12, 48, 120, 240, rng.randint(1, 256)])
    level = rng.choice([300, 4000, 32767])
    samples = [(rng.randint(-level - 1, level), rng.randint(-level - 1, level)) for _ in range(count)]
    return samples + [(0, 0)] * (fft.POINTS - count)


def forward_frame(rng, kind):
    """Tap gains at their bins, {gain, 4'b0} in each part, as reconstruction sends them."""
    samples = [(0, 0)] * fft.POINTS
    if kind == "extreme":
        return [(rng.choice([-32768, 32752]), rng.choice([-32768, 32752])) for _ in range(fft.POINTS)]
    if kind == "aligned":
        # 20 full-scale gains that add up in phase at one output bin, the largest legal sum
        target = rng.randint(0, 255)
        for b in rng.sample(range(32), 20):
            angle = 2.0 * math.pi * b * target / fft.POINTS + rng.choice([0.0, math.pi / 4])
            samples[b] = (round(2047 * math.cos(angle)) * 16, round(2047 * math.sin(angle)) * 16)
        return samples
    for _ in range(rng.randint(0, 20)):
        gain_i = rng.randint(-2048, 2047)
        gain_q = rng.randint(-2048, 2047)
        samples[rng.randint(0, 31)] = (gain_i * 16, gain_q * 16)
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = [args.frames]
    for index in range(args.frames):
        forward = rng.random() < 0.45
        choice = rng.random()
        kind = "extreme" if choice < 0.1 else "aligned" if choice < 0.2 else "normal"
        samples = forward_frame(rng, kind) if forward else inverse_frame(rng, kind)
        tag = (int(forward) << 25) | (rng.getrandbits(11) << 14) | index
        positions = fft.transform_positions(samples, forward)
        words.append(int(forward))
        words.append(tag)
        words.extend(pack(i, q) for i, q in samples)
        words.extend(pack(i, q) for i, q in positions)

    with open(args.output, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
