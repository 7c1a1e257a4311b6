#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import intake  # noqa: E402
from chest_model import recon  # noqa: E402
from chest_model import reorder  # noqa: E402

BUILD = os.path.join(ROOT, "build", "io")
RTL = os.path.join(ROOT, "rtl")
TRACKS = int(re.search(r"localparam\s+int\s+TRACKS\s*=\s*(\d+)\s*;",
                       open(os.path.join(RTL, "chest_pkg.sv")).read()).group(1))
ANTENNAS = 8
BENCHES = {
    "intake": ["chest_intake_queue.sv", "chest_intake.sv"],
    "recon": ["chest_recon.sv"],
    "reorder": ["chest_sram_sp256x32.sv", "chest_reorder.sv"],
}


def build(unit):
    directory = os.path.join(BUILD, unit)
    os.makedirs(directory, exist_ok=True)
    sources = [os.path.join(RTL, "chest_pkg.sv"), os.path.join(HERE, "chest_clock_gate_model.sv"),
               os.path.join(ROOT, "sim", "models", "fakeram7_256x32.sv")]
    sources += [os.path.join(RTL, name) for name in BENCHES[unit]]
    sources.append(os.path.join(HERE, unit + "_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", unit + "_tb", "--Mdir", directory, "-o", unit + "_tb"] + sources
    subprocess.run(command, check=True, capture_output=True)
    return os.path.join(directory, unit + "_tb")


def simulate(binary, directory, plusargs):
    arguments = [binary, "+dir=" + directory] + ["+%s=%s" % item for item in plusargs.items()]
    result = subprocess.run(arguments, check=True, capture_output=True, text=True, cwd=directory)
    lines = result.stdout.splitlines()
    if not any(line.startswith("DONE") for line in lines):
        raise RuntimeError("bench did not finish:\n" + "\n".join(lines[-20:]))
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        raise RuntimeError("\n".join(errors[:10]))
    return lines


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def descriptor(subcarriers, context, bundled):
    return (subcarriers & 0xFF) | (context << 8) | (int(bundled) << 10)


# INTAKE
def occasion(rng, context, count, bundled=True, antennas=None, counts=None, tag_context=None, last="end",
             desc=True, subcarriers=None):
    """Estimates of one occasion and its descriptor; the keywords make malformed ones."""
    order = list(antennas) if antennas is not None else list(range(ANTENNAS))
    words = []
    for position, antenna in enumerate(order):
        length = counts[position] if counts is not None else count
        tag = context if tag_context is None or position not in tag_context else tag_context[position]
        for _ in range(length):
            words.append([rng.getrandbits(32), antenna, tag, 0])
    if last == "end":
        words[-1][3] = 1
    elif last is not None:
        position, index = last
        offset = sum((counts[p] if counts is not None else count) for p in range(position)) + index
        words[offset][3] = 1
    value = descriptor(count if subcarriers is None else subcarriers, context, bundled) if desc else None
    return [tuple(word) for word in words], value


def intake_case(name, rng):
    parts = []
    events = []
    pauses = {}
    if name == "framing":
        parts = [occasion(rng, 0, 240), occasion(rng, 1, 24), occasion(rng, 2, 6, bundled=False),
                 occasion(rng, 0, 240), occasion(rng, 0, 48), occasion(rng, 3, 12, bundled=False),
                 occasion(rng, 3, 12), occasion(rng, 1, 24, bundled=False), occasion(rng, 2, 6)]
    elif name == "mismatch":
        parts = [occasion(rng, 0, 30, antennas=[3, 4, 5, 6, 7], desc=False),
                 occasion(rng, 0, 30),
                 occasion(rng, 1, 30, counts=[30, 30, 29, 30, 30, 30, 30, 30]),
                 occasion(rng, 1, 30, counts=[30, 30, 30, 33, 30, 30, 30, 30]),
                 occasion(rng, 2, 30, antennas=[0, 1, 3, 2, 4, 5, 6, 7]),
                 occasion(rng, 3, 30, tag_context={5: 1}),
                 occasion(rng, 3, 30, last=None),
                 occasion(rng, 0, 30, antennas=range(5)),
                 occasion(rng, 0, 30, last=(4, 29)),
                 occasion(rng, 1, 18, antennas=range(3), last=(2, 5), counts=[18, 18, 6]),
                 occasion(rng, 1, 30, counts=[30] * 7, antennas=range(7), last=None),
                 occasion(rng, 2, 30, subcarriers=0, counts=[30] * 8),
                 occasion(rng, 2, 30, subcarriers=250, counts=[30] * 8),
                 occasion(rng, 3, 30, antennas=[0, 1, 2, 3, 4, 5, 6, 7, 7], counts=[30] * 9, last=None),
                 occasion(rng, 3, 8, antennas=[2, 3], desc=False),
                 occasion(rng, 3, 12, antennas=[0, 1, 2, 3, 4, 5, 6, 7]),
                 occasion(rng, 0, 20, counts=[20, 20, 20, 20, 20, 20, 20, 26], last=None),
                 occasion(rng, 0, 20),
                 occasion(rng, 2, 30, counts=[31, 30, 30, 30, 30, 30, 30, 30]),
                 occasion(rng, 1, 6)]
    elif name == "admission":
        parts = []
        for k in range(14):
            context = rng.choice([0, 0, 1, 2, 3])
            bundled = rng.random() < 0.7
            count = rng.choice([6, 12, 48, 120])
            parts.append(occasion(rng, context, count, bundled=bundled))
        positions = []
        total = 0
        for words, _ in parts:
            positions.append(total)
            total += len(words)
        events = [(positions[3], 1, (3 << 8) | 0x55), (positions[5], 2, 0), (positions[8], 2, 2),
                  (positions[8], 2, 0), (positions[10], 1, (7 << 8) | 0x21), (positions[12], 2, 3)]
    elif name == "limit":
        # Frames that reach 256 estimates and are not the occasion's last
        full = 256
        parts = [occasion(rng, 1, full, bundled=False, subcarriers=0),
                 occasion(rng, 2, full, bundled=False, subcarriers=250, antennas=[0, 1], counts=[full, 10]),
                 occasion(rng, 2, full, antennas=[3, 4, 6, 7], counts=[full + 1, full, 1, full], desc=False),
                 occasion(rng, 0, full, bundled=False, subcarriers=0, antennas=[0], counts=[full], last=None),
                 occasion(rng, 3, full, bundled=False, subcarriers=0,
                          counts=[full, 1, full - 1, 1, full, 2, full, full]),
                 occasion(rng, 1, full, bundled=False, subcarriers=0, antennas=[0, 1, 1, 2],
                          counts=[full, full, 10, 20], tag_context={1: 2, 2: 3}),
                 occasion(rng, 0, 48)]
        first = sum(len(words) for words, _ in parts)
        parts += [occasion(rng, 1, 240), occasion(rng, 2, 240),
                  occasion(rng, 3, full, bundled=False, subcarriers=250, antennas=[0, 1, 2], counts=[full] * 3,
                           last=None),
                  occasion(rng, 2, 12)]

        # Pauses before the frames of the two occasions of 240 move the next estimate across the end of the padding
        for frame in range(1, 2 * ANTENNAS):
            if frame != ANTENNAS:
                pauses[first + 240 * frame] = 5 + frame
    estimates = [word for words, _ in parts for word in words]
    descriptors = [value for _, value in parts if value is not None]
    return estimates, descriptors, events, pauses


def check_intake(lines, estimates, descriptors, events, break_model):
    marker = [n for n, line in enumerate(lines) if line.startswith("CORE_RESET")]
    if marker:
        first_estimate, first_descriptor = (int(value) for value in lines[marker[0]].split()[1:])
        lines = lines[marker[0] + 1:]
        estimates = estimates[first_estimate:]
        descriptors = descriptors[first_descriptor:]
    writes = []
    resets = []
    for index, kind, value in events:
        if kind == 1:
            writes.append((index, intake.ASSOC_CTRL, (value >> 8) & 0x1F))
            writes.append((index, intake.DETECT_CTRL, value & 0xFF))
        else:
            resets.append((index, value))
    occasions = intake.frame_occasions(estimates, descriptors, writes, resets)
    if break_model:
        occasions[2].mismatch = 1 - occasions[2].mismatch

    expected = []
    for item in occasions:
        for frame in item.issued_frames():
            words = frame.words + [0] * (256 - frame.count)
            for position, word in enumerate(words):
                tag = None
                if position == 255:
                    tag = (item.id, frame.index, frame.last_frame, frame.antenna, frame.context, frame.count,
                           item.region_context, item.region_slot)
                expected.append((word, tag))
    samples = [line.split()[1:] for line in lines if line.startswith("SAMPLE")]
    if len(samples) != len(expected):
        return "transform feed: %d samples, expected %d" % (len(samples), len(expected))
    for n, (fields, (word, tag)) in enumerate(zip(samples, expected)):
        data = int(fields[0], 16)
        values = tuple(int(value) for value in fields[1:])
        if data != word or values[0] != int(tag is not None):
            return "sample %d: %08x end %d, expected %08x" % (n, data, values[0], word)
        if tag is not None and values[1:] != tag:
            return "frame tag at sample %d: %s, expected %s" % (n, values[1:], tag)

    records = [line.split()[1:] for line in lines if line.startswith("RECORD")]
    ended = [item for item in occasions if item.ended]
    if len(records) != len(ended):
        return "%d records, expected %d" % (len(records), len(ended))
    for fields, item in zip(records, ended):
        expected_fields = [item.id, item.bundled, item.mismatch, item.context, item.subcarriers, len(item.frames),
                           item.region_context, item.region_slot, item.history, item.gate, item.narrow_missed,
                           item.threshold]
        expected_fields = [str(value) for value in expected_fields]
        expected_fields += ["%d:%d:%d" % (frame.antenna, frame.context, frame.count) for frame in item.frames]
        if fields != expected_fields:
            return "record of occasion %d: %s, expected %s" % (item.index, fields, expected_fields)

    mismatches = sum(1 for line in lines if line == "MISMATCH")
    if mismatches != sum(item.mismatch for item in ended):
        return "%d mismatch pulses, expected %d" % (mismatches, sum(item.mismatch for item in ended))
    done = [line.split()[1:] for line in lines if line.startswith("RESET_DONE")]
    if sorted(int(fields[0]) for fields in done) != sorted(context for _, context in resets):
        return "context resets done %s, expected %s" % (done, resets)
    if any(fields[1] != "1" or fields[2] != fields[0] for fields in done):
        return "track clear does not match the reset: %s" % done
    return None


def run_intake(binary, seed, break_model):
    failures = []
    runs = [("framing", 0, 100, -1), ("framing", 30, 60, -1), ("mismatch", 0, 100, -1), ("mismatch", 30, 60, -1),
            ("admission", 0, 100, -1), ("admission", 30, 60, -1), ("framing", 10, 90, 3000),
            ("mismatch", 0, 100, 1500), ("limit", 0, 100, -1), ("limit", 25, 100, -1), ("limit", 15, 80, -1),
            ("limit", 70, 100, -1)]
    last_edge = [0, 0]
    for variant, (name, gap, ready, reset_at) in enumerate(runs):
        rng = random.Random(seed * 100 + variant)
        estimates, descriptors, events, pauses = intake_case(name, rng)
        directory = os.path.join(BUILD, "intake", "run_%d" % variant)
        os.makedirs(directory, exist_ok=True)
        write_hex(os.path.join(directory, "est.hex"),
                  [(pauses.get(index, 0) << 40) | (last << 37) | (context << 35) | (antenna << 32) | data
                   for index, (data, antenna, context, last) in enumerate(estimates)], 12)
        write_hex(os.path.join(directory, "desc.hex"), descriptors or [0], 8)
        write_hex(os.path.join(directory, "event.hex"),
                  [(index << 20) | (kind << 16) | value for index, kind, value in events] or [0], 10)
        boundaries = ""
        try:
            lines = simulate(binary, directory, {"seed": seed + variant, "est_total": len(estimates),
                                                 "desc_total": len(descriptors), "event_total": len(events),
                                                 "est_gap": gap, "ready": ready, "reset_at": reset_at})
            problem = check_intake(lines, estimates, descriptors, events, break_model)
            counts = [int(value) for line in lines if line.startswith("BOUNDARIES") for value in line.split()[1:]]
            boundaries = ", %d boundaries checked (at the last edge %d full, %d padded), %d late" % tuple(counts)
            if name == "limit":
                last_edge[0] += counts[1]
                last_edge[1] += counts[2]
        except RuntimeError as error:
            problem = str(error)
        status = "FAIL " + problem if problem else "pass" + boundaries
        reset = " core reset at %d" % reset_at if reset_at > 0 else ""
        print("intake %-9s gap %2d%% ready %3d%%%s: %s" % (name, gap, ready, reset, status))
        if problem:
            failures.append(name)

    # The limit runs must bring the next estimate at the last edge in time after both kinds of frame
    if "limit" not in failures and 0 in last_edge:
        print("intake limit: FAIL next estimate at the last edge in time after %d full and %d padded frames"
              % tuple(last_edge))
        failures.append("limit")
    return failures


# RECONSTRUCTION
def recon_case(rng, index):
    frames = rng.randint(1, 8)
    info = [(rng.randrange(8), rng.randrange(4), rng.randint(1, 256)) for _ in range(frames)]
    count = rng.randint(0, TRACKS)
    bins = rng.sample(range(32), count)
    taps = []
    for entry, bin_value in enumerate(bins):
        gains = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ANTENNAS)]
        taps.append((entry, bin_value, gains))
    stale = []
    for entry in range(count, TRACKS):
        stale.append((entry, rng.randrange(32), [(rng.randint(-2048, 2047), 0)] * ANTENNAS))
    record = {"id": index % 4, "frames": frames, "frame_info": info}
    return record, taps, stale


def run_recon(binary, seed, break_model):
    rng = random.Random(seed)
    records = [recon_case(rng, index) for index in range(10)]
    words = []
    expected = []
    for record, taps, stale in records:
        writes = rng.sample(taps + stale, len(taps + stale))
        header = (record["id"] << 40) | (record["frames"] << 36) | (len(writes) << 28) | (len(taps) << 20)
        words.append(header)
        for f in range(8):
            antenna, context, count = record["frame_info"][f] if f < record["frames"] else (0, 0, 0)
            words.append((antenna << 11) | (context << 9) | count)
        for entry, bin_value, gains in writes:
            packed = 0
            for f, (i, q) in enumerate(gains):
                packed |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * f)
            words.append((entry << 200) | (bin_value << 192) | packed)
        model_taps = taps
        if break_model and taps:
            entry, bin_value, gains = taps[0]
            model_taps = [(entry, (bin_value + 1) % 32, gains)] + taps[1:]
        for tag, samples in recon.forward_frames(record, model_taps):
            for n, word in enumerate(recon.pack_samples(samples)):
                end = n == 255
                expected.append((word, end, (tag["occasion"], tag["frame"], tag["last_frame"], tag["antenna"],
                                             tag["context"], tag["count"]) if end else None))
    directory = os.path.join(BUILD, "recon", "run")
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "recon.hex"), words, 52)
    failures = []
    for ready in (100, 50):
        lines = simulate(binary, directory, {"seed": seed, "occasions": len(records), "ready": ready})
        samples = [line.split()[1:] for line in lines if line.startswith("SAMPLE")]
        problem = None
        if len(samples) != len(expected):
            problem = "%d samples, expected %d" % (len(samples), len(expected))
        for n, (fields, (word, end, tag)) in enumerate(zip(samples, expected)):
            if problem:
                break
            values = tuple(int(value) for value in fields[1:])
            if int(fields[0], 16) != word or values[0] != int(end) or (end and values[1:] != tag):
                problem = "sample %d: %s, expected %08x %s" % (n, fields, word, tag)
        done = [line for line in lines if line.startswith("FORWARD_DONE")]
        if not problem and len(done) != len(records):
            problem = "%d forward_done pulses, expected %d" % (len(done), len(records))
        print("recon ready %3d%%: %s" % (ready, "FAIL " + problem if problem else "pass"))
        if problem:
            failures.append("recon")
    return failures


# REORDER
def run_reorder(binary, seed, break_model):
    rng = random.Random(seed)
    words = []
    frames = []
    occasion_id = 0
    for _ in range(14):
        count_frames = rng.randint(1, 8)
        for f in range(count_frames):
            if rng.random() < 0.4:
                words.append(0 << 30)
                words += [rng.getrandbits(32) for _ in range(256)]
            count = rng.choice([1, 6, 100, 239, 240, 256, rng.randint(1, 256)])
            tag = {"occasion": occasion_id, "frame": f, "last_frame": int(f == count_frames - 1),
                   "antenna": rng.randrange(8), "context": rng.randrange(4), "count": count}
            bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
            header = (1 << 30) | (tag["last_frame"] << 16) | (tag["antenna"] << 13) | (tag["context"] << 11) | count
            words.append(header)
            words += [reorder.pack(bins[bitreverse8(p)]) for p in range(256)]
            frames.append((tag, bins))
        occasion_id = (occasion_id + 1) % 4
    expected = reorder.reorder(frames)
    if break_model:
        expected[5], expected[6] = expected[6], expected[5]
    directory = os.path.join(BUILD, "reorder", "run")
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "reorder.hex"), words, 8)
    failures = []
    for gap, ready, stall in [(0, 100, 0), (20, 70, 0), (5, 90, 1), (0, 30, 1)]:
        lines = simulate(binary, directory, {"seed": seed + ready, "words": len(words), "gap": gap,
                                             "ready": ready, "stall": stall})
        outputs = [tuple(int(value, 16) for value in line.split()[1:]) for line in lines if line.startswith("REC")]
        problem = None
        if len(outputs) != len(expected):
            problem = "%d outputs, expected %d" % (len(outputs), len(expected))
        for n, (got, want) in enumerate(zip(outputs, expected)):
            if got != want:
                problem = "output %d: %s, expected %s" % (n, got, want)
                break
        holds = [line for line in lines if line.startswith("HOLDS")]
        print("reorder gap %2d%% ready %3d%% long stalls %d: %s %s" % (gap, ready, stall,
              "FAIL " + problem if problem else "pass", holds[0] if holds else ""))
        if problem:
            failures.append("reorder")
    return failures


# FOUR-STATE RESET
def run_xcheck(seed, break_model):
    sources = [os.path.join(RTL, "chest_pkg.sv"), os.path.join(HERE, "chest_clock_gate_model.sv"),
               os.path.join(ROOT, "sim", "models", "fakeram7_256x32.sv")]
    for unit in ("intake", "recon", "reorder"):
        sources += [os.path.join(RTL, name) for name in BENCHES[unit]]
    sources.append(os.path.join(HERE, "reset_x_tb.sv"))
    binary = os.path.join(BUILD, "reset_x.vvp")
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["iverilog", "-g2012", "-o", binary] + sources, check=True, capture_output=True)
    lines = subprocess.run(["vvp", "-n", binary], check=True, capture_output=True, text=True).stdout.splitlines()
    passed = "DONE" in lines and not any(line.startswith("ERROR") for line in lines)
    print("four-state reset: %s" % ("pass" if passed else "FAIL " + " ".join(lines[:3])))
    return [] if passed else ["xcheck"]


def bitreverse8(value):
    return int("{:08b}".format(value)[::-1], 2)


def main():
    parser = argparse.ArgumentParser(description="Unit tests of the intake, reconstruction and reorder")
    parser.add_argument("units", nargs="*", default=["intake", "recon", "reorder", "xcheck"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-model", action="store_true", help="compare with a deliberately wrong model")
    arguments = parser.parse_args()
    failures = []
    runners = {"intake": run_intake, "recon": run_recon, "reorder": run_reorder}
    for unit in arguments.units:
        if unit == "xcheck":
            failures += run_xcheck(arguments.seed, arguments.break_model)
            continue
        binary = build(unit)
        failures += runners[unit](binary, arguments.seed, arguments.break_model)
    if failures:
        print("FAIL: %s" % ", ".join(sorted(set(failures))))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
