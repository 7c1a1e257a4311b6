import argparse
import math
import os
import sys

import numpy as np

POINTS = 256
ANTENNAS = 8
ESTIMATES_PER_PRB = 6                   # comb-2 over 12 subcarriers
FULL_SCALE = 32768
COMB_SPACING_HZ = 30e3                  # comb-2 at 15 kHz
BIN_NS = 1e9 / (POINTS * COMB_SPACING_HZ)


def subcarriers(prbs):
    return ESTIMATES_PER_PRB * prbs


class Path:
    """One path: delay in transform bins, power in dB, phase step per occasion in degrees."""

    def __init__(self, delay, power_db, step_deg=0.0):
        self.delay = delay
        self.power_db = power_db
        self.step_deg = step_deg


class Channel:
    """Paths shared by all antennas, with a fixed random phase per path and antenna."""

    def __init__(self, name, paths, rms=0.2, seed=1):
        self.name = name
        self.paths = list(paths)
        rng = np.random.default_rng(seed)
        powers = np.array([10 ** (path.power_db / 10) for path in self.paths])
        amplitudes = np.sqrt(powers / powers.sum()) * rms
        phases = rng.uniform(0, 2 * np.pi, (len(self.paths), ANTENNAS))
        self.gains = amplitudes[:, None] * np.exp(1j * phases)

    def shifted(self, bins, name=None):
        moved = [Path(path.delay + bins, path.power_db, path.step_deg) for path in self.paths]
        channel = Channel(name or self.name, moved)
        channel.gains = self.gains.copy()
        return channel

    def response(self, count, occasion):
        """Noise-free frequency response, shape (ANTENNAS, count)."""
        index = np.arange(count)
        response = np.zeros((ANTENNAS, count), dtype=complex)
        for path, gain in zip(self.paths, self.gains):
            rotation = np.exp(1j * np.deg2rad(path.step_deg) * occasion)
            # A delay of d bins shows at bin d after the inverse transform
            ramp = np.exp(-2j * np.pi * index * path.delay / POINTS)
            response += (gain * rotation)[:, None] * ramp[None, :]
        return response


def quantize(values):
    """Complex values in full-scale units to (i, q) Q1.15 pairs."""
    real = np.clip(np.round(values.real * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    imag = np.clip(np.round(values.imag * FULL_SCALE), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    if i & 0x8000:
        i -= 0x10000
    if q & 0x8000:
        q -= 0x10000
    return i, q


def ls_estimates(channel, count, occasion, snr_db, rng):
    """Noisy estimates per antenna as (i, q) lists, and the noise-free response."""
    truth = channel.response(count, occasion)
    signal_power = np.mean(np.abs(truth) ** 2)
    noise_power = signal_power / 10 ** (snr_db / 10)
    noise = rng.normal(size=truth.shape) + 1j * rng.normal(size=truth.shape)
    noisy = truth + noise * math.sqrt(noise_power / 2)
    return [quantize(noisy[antenna]) for antenna in range(ANTENNAS)], truth


def occasion_stream(estimates, context, antennas=range(ANTENNAS)):
    """Estimate words of one occasion in order: (data, antenna, context, last)."""
    stream = []
    order = list(antennas)
    for position, antenna in enumerate(order):
        samples = estimates[antenna]
        for index, (i, q) in enumerate(samples):
            last = position == len(order) - 1 and index == len(samples) - 1
            stream.append((pack(i, q), antenna, context, int(last)))
    return stream


def descriptor(count, context, bundled):
    return (count & 0xFF) | ((context & 0x3) << 8) | ((1 if bundled else 0) << 10)


# STATED CHANNELS
def channel_one_path(seed=5):
    return Channel("one-path", [Path(4, 0.0, 5.0)], seed=seed)


def channel_half_bin(seed=6):
    return Channel("half-bin", [Path(10.5, 0.0, 5.0)], seed=seed)


def channel_three_path(seed=1):
    return Channel("three-path", [Path(0, 0.0, 4.0), Path(3, -3.0, -6.0), Path(9, -6.0, 9.0)], seed=seed)


def channel_two_close(seed=2):
    return Channel("two-close", [Path(2, 0.0, 3.0), Path(4, -2.0, -5.0)], seed=seed)


def channel_spread(seed=3):
    paths = [Path(0, 0.0, 2.0), Path(2, -1.0, 5.0), Path(5, -3.0, -3.0), Path(9, -5.0, 7.0),
             Path(14, -7.0, -8.0), Path(20, -9.0, 4.0)]
    return Channel("spread", paths, seed=seed)


def channel_full_scale(seed=7):
    """Estimates beyond full scale, which clip."""
    return Channel("full-scale", [Path(0, 0.0, 3.0), Path(5, -8.0, -4.0)], rms=1.3, seed=seed)


def channel_dense(seed=4, offset=0, count=16):
    """Equal-power paths two bins apart, enough to take every track."""
    paths = [Path(offset + 2 * k, -0.25 * (k % 4), 3.0 * ((k % 5) - 2)) for k in range(count)]
    return Channel("dense", paths, seed=seed)


# RECONSTRUCTION ERROR
def error_db(estimate, truth):
    return 10 * math.log10(np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2))


def reconstruction_error(channel, prbs, snr_db, occasions, measured, seed):
    """Run one bundled context through the model; return (LS error dB, output error dB)."""
    from chest_model import top

    rng = np.random.default_rng(seed)
    count = subcarriers(prbs)
    estimates = []
    descriptors = []
    truths = []
    inputs = []
    for occasion in range(occasions):
        samples, truth = ls_estimates(channel, count, occasion, snr_db, rng)
        estimates += occasion_stream(samples, 0)
        descriptors.append(descriptor(count, 0, True))
        truths.append(truth)
        inputs.append(samples)
    outputs = top.run(estimates, descriptors)[0]
    if len(outputs) != len(estimates):
        raise RuntimeError("model gave %d outputs for %d estimates" % (len(outputs), len(estimates)))

    per_occasion = ANTENNAS * count
    ls_error = []
    out_error = []
    for occasion in range(occasions - measured, occasions):
        words = outputs[occasion * per_occasion:(occasion + 1) * per_occasion]
        values = np.array([complex(*unpack(word[0])) for word in words]) / FULL_SCALE
        values = values.reshape(ANTENNAS, count)
        noisy = np.array([[complex(i, q) for i, q in inputs[occasion][a]] for a in range(ANTENNAS)]) / FULL_SCALE
        ls_error.append(error_db(noisy, truths[occasion]))
        out_error.append(error_db(values, truths[occasion]))
    return float(np.mean(ls_error)), float(np.mean(out_error))


def report(snrs=(10.0, 20.0), occasions=10, measured=3):
    channels = [channel_one_path(), channel_half_bin(), channel_three_path(), channel_two_close(), channel_spread()]
    print("Reconstruction error, mean over occasions %d to %d of one bundled context" % (occasions - measured, occasions - 1))
    print()
    print("%-11s %5s %8s %8s %10s %10s" % ("channel", "PRBs", "SNR dB", "bins/res", "LS dB", "output dB"))
    for channel in channels:
        for prbs in (1, 4, 8, 40):
            for snr in snrs:
                ls_db, out_db = reconstruction_error(channel, prbs, snr, occasions, measured, seed=prbs * 100 + int(snr))
                resolution = POINTS / subcarriers(prbs)
                print("%-11s %5d %8.1f %8.1f %10.1f %10.1f" % (channel.name, prbs, snr, resolution, ls_db, out_db))
    print()
    print("Channels (delay in bins of %.1f ns, power dB, phase step per occasion in degrees):" % BIN_NS)
    for channel in channels:
        paths = ", ".join("(%g, %g, %g)" % (p.delay, p.power_db, p.step_deg) for p in channel.paths)
        print("  %s: %s" % (channel.name, paths))


def main():
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser(description="Reconstruction error of the reference model on stated channels")
    parser.add_argument("--occasions", type=int, default=10)
    parser.add_argument("--measured", type=int, default=3)
    arguments = parser.parse_args()
    report(occasions=arguments.occasions, measured=arguments.measured)


if __name__ == "__main__":
    main()
