#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import detect, fft  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "detect")
GATE_MODEL = os.path.join(ROOT, "tests", "unit", "common", "ICGx1_ASAP7_75t_L.sv")
TRACKS = detect.TRACKS
TAP_COUNT_W = TRACKS.bit_length()

SOURCES = [
    "rtl/chest_pkg.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_detect_square.sv",
    "rtl/chest_detect_sort.sv",
    "rtl/chest_detect_sidelobe.sv",
    "rtl/chest_detect_limit.sv",
    "rtl/chest_detect_finish.sv",
    "rtl/chest_detect.sv",
]

# seed, percent of input gaps, percent of long tap-list holds, occasions
RUNS = [(1, 0, 0, 60), (2, 10, 20, 50), (3, 30, 50, 40), (4, 3, 35, 60)]


# FRAMES

def quantize(values):
    i = np.clip(np.round(values.real), -32768, 32767).astype(int)
    q = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def delay_frame(rng, count, paths, noise):
    """Transform model's inverse frame of count estimates of a multipath response, indexed by bin."""
    index = np.arange(count)
    spectrum = np.zeros(256, dtype=complex)
    for delay, gain in paths:
        spectrum[:count] += gain * np.exp(-2j * np.pi * index * delay / 256)
    spectrum[:count] += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return fft.transform(quantize(spectrum), False)


def random_frame(rng, low, high):
    values = rng.integers(low, high + 1, size=(256, 2))
    return [(int(i), int(q)) for i, q in values]


def boundary_occasion(rng):
    """Noise power 1 everywhere and peaks of power 4F and 5F over F frames.

    With threshold 64F the peaks of 4F sit exactly on the threshold and must fail.
    """
    real = int(rng.integers(1, 4))
    count = int(rng.choice([1, 3, 48, 240]))
    frames = []
    for _ in range(real):
        samples = [(1, 0)] * 256
        for b in range(1, 32, 3):
            samples[b] = (2, 0) if rng.uniform() < 0.5 else (2, 1)
        frames.append((count, samples))
    return frames, 64 * real


def comb_occasion(rng):
    """Sixteen local maxima, the most the window can hold."""
    frames = []
    for _ in range(int(rng.integers(1, 9))):
        samples = random_frame(rng, -3, 3)
        for b in range(0, 32, 2):
            samples[b] = (int(rng.integers(100, 30000)), int(rng.integers(-100, 100)))
        frames.append((240, samples))
    return frames, int(rng.choice([0, 0x40]))


def sidelobe_occasion(rng):
    """One strong path at 1, 4, 8 or 40 PRB, on the grid or between bins, with weaker paths at times."""
    count = int(rng.choice([6, 24, 48, 240]))
    delay = float(rng.integers(0, 32)) + float(rng.choice([0.0, 0.0, 0.5, rng.uniform(-0.5, 0.5)]))
    paths = [(delay, float(rng.uniform(3000, 20000)))]
    if rng.uniform() < 0.4:
        paths.append((float(rng.uniform(0, 32)), paths[0][1] * float(rng.uniform(0.02, 0.7))))
    noise = float(rng.choice([0, 3, 30, 300]))
    frames = []
    for _ in range(int(rng.choice([1, 8, 8]))):
        turned = [(d, g * np.exp(2j * np.pi * rng.uniform())) for d, g in paths]
        frames.append((count, delay_frame(rng, count, turned, noise)))
    return frames, int(rng.choice([0x10, 0x40, 0x40]))


def make_occasion(rng):
    if rng.uniform() < 0.25:
        return sidelobe_occasion(rng)
    if rng.uniform() < 0.08:
        return boundary_occasion(rng)
    if rng.uniform() < 0.06:
        return comb_occasion(rng)
    kind = rng.choice(["path", "path", "path", "random", "small", "extreme", "zero"],
                      p=[0.3, 0.2, 0.15, 0.12, 0.13, 0.05, 0.05])
    real = int(rng.choice([1, 2, 4, 8, 8, 8, rng.integers(1, 9)]))
    count = int(rng.choice([1, 2, 3, 4, 6, 12, 24, 48, 96, 120, 180, 240, 240, 256,
                            rng.integers(1, 257)]))
    paths = []
    for _ in range(int(rng.integers(1, 7))):
        delay = float(rng.uniform(-2, 40))
        amplitude = float(rng.uniform(500, 20000)) / (1 + len(paths))
        paths.append((delay, amplitude * np.exp(2j * np.pi * rng.uniform())))
    noise = float(rng.choice([0, 30, 300, 3000]))
    frames = []
    for f in range(real):
        frame_count = count if rng.uniform() < 0.9 else int(rng.integers(1, 257))
        if kind.startswith("path"):
            turned = [(d, g * np.exp(2j * np.pi * rng.uniform())) for d, g in paths]
            samples = delay_frame(rng, frame_count, turned, noise)
        elif kind == "random":
            samples = random_frame(rng, -32768, 32767)
        elif kind == "small":
            samples = random_frame(rng, -2, 2)
        elif kind == "extreme":
            samples = [(-32768, -32768)] * 256
        else:
            samples = [(0, 0)] * 256
        frames.append((frame_count, samples))
    if real < 8 and rng.uniform() < 0.3:
        frames.append((0, [(0, 0)] * 256))
    threshold = int(rng.choice([0, 0x10, 0x40, 0x40, 0xff, rng.integers(0, 256)]))
    return frames, threshold


# VECTORS

def tag_bits(forward, occasion, frame, last, count, region_context, region_slot, antenna=0, context=0):
    value = forward
    for field, width in ((occasion, 2), (frame, 3), (last, 1), (antenna, 3), (context, 2),
                         (count, 9), (region_context, 2), (region_slot, 3)):
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def plain_taps(frames, threshold):
    """Tap list without the sidelobe rule, to count the occasions in which the rule acts."""
    power, noise_sum, noise_count, _ = detect.occasion_sums(frames)
    strongest = sorted(detect.candidates(power), key=lambda b: (-power[b], b))
    return [b for b in strongest if power[b] * noise_count * 16 > threshold * noise_sum][:TRACKS]


def write_vectors(directory, seed, occasions):
    rng = np.random.default_rng(seed)
    pick = random.Random(seed)
    headers, data, writes, taps, thresholds = [], [], [], [], []
    dropped = 0
    for number in range(occasions):
        frames, threshold = make_occasion(rng)
        region_context = pick.randrange(4)
        region_slot = pick.randrange(8)
        found, _ = detect.detect(frames, threshold)
        dropped += found != plain_taps(frames, threshold)
        word = (number % 4) << (TAP_COUNT_W + 5 * TRACKS) | len(found) << (5 * TRACKS)
        for position, b in enumerate(found):
            word |= b << (5 * position)
        taps.append(word)
        thresholds.append(threshold)
        for slot, half, address, value in detect.profile_writes(frames, region_context, region_slot):
            writes.append(slot << 73 | half << 72 | address << 64 | value)
        for f, (count, samples) in enumerate(frames):
            if pick.random() < 0.15:
                headers.append(number << 32 | tag_bits(1, pick.randrange(4), pick.randrange(8), 1,
                                                       pick.randrange(257), 0, 0))
                data.extend([0] * 256)
            last = int(f == len(frames) - 1)
            headers.append(number << 32 | tag_bits(0, number % 4, f, last, count, region_context,
                                                   region_slot, antenna=f, context=region_context))
            data.extend(pack(samples[detect.bitreverse8(p)]) for p in range(256))
    os.makedirs(directory, exist_ok=True)
    files = {
        "sizes.hex": ([len(headers), len(writes), occasions, 0], 8),
        "headers.hex": (headers, 16),
        "data.hex": (data, 8),
        "writes.hex": (writes, 19),
        "taps.hex": (taps, (2 + TAP_COUNT_W + 5 * TRACKS + 3) // 4),
        "thresholds.hex": (thresholds, 2),
    }
    for name, (values, digits) in files.items():
        with open(os.path.join(directory, name), "w") as out:
            out.writelines(f"{value:0{digits}x}\n" for value in values)
    return dropped


# BUILD AND RUN

def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "detect_tb", "-Mdir", os.path.join(BUILD, "obj")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    command += [GATE_MODEL, os.path.join(HERE, "detect_tb.sv")]
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        print(open(log).read()[-3000:])
        sys.exit("FAIL detect: build")


def reset_check():
    """Four-state run in Icarus: no control output unknown after reset."""
    image = os.path.join(BUILD, "reset.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "detect_reset_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    command += [GATE_MODEL, os.path.join(HERE, "detect_reset_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        print(result.stderr[-3000:])
        return False
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    for line in [line for line in lines if line.startswith(("ERROR", "latency"))][:10]:
        print(line)
    print("detect reset, four-state:", "PASS" if "PASS" in lines else "FAIL")
    return "PASS" in lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()
    if not args.no_build:
        build()
    failed = False
    for seed, gap, hold, occasions in RUNS:
        directory = os.path.join(BUILD, f"vectors{seed}")
        dropped = write_vectors(directory, seed, occasions)
        print(f"detect seed {seed}: sidelobe rule acts in {dropped} of {occasions} occasions")
        command = [os.path.join(BUILD, "obj", "Vdetect_tb"), f"+vectors={directory}", f"+seed={seed}",
                   f"+gap={gap}", f"+hold={hold}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        lines = result.stdout.splitlines()
        errors = [line for line in lines if line.startswith("ERROR")]
        for line in errors[:10] + [line for line in lines if line.startswith("detect seed")]:
            print(line)
        if result.returncode or "PASS" not in lines or "FAIL" in lines:
            failed = True
    if not reset_check():
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
