#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import fit  # noqa: E402

TRACKS = 16
CONTEXTS = 4
SLOTS = 8
FRAMES = 8

SOURCES = [
    "rtl/chest_pkg.sv",
    "tests/unit/fit/chest_clock_gate_model.sv",
    "sim/models/fakeram_256x64.sv",
    "sim/models/fakeram7_64x256.sv",
    "rtl/chest_sram_sp256x64.sv",
    "rtl/chest_sram_sp64x256.sv",
    "rtl/chest_fit_sine_table.sv",
    "rtl/chest_fit_rotation.sv",
    "rtl/chest_fit_count_reciprocal.sv",
    "rtl/chest_fit_adder.sv",
    "rtl/chest_fit_carry_save.sv",
    "rtl/chest_fit_compress.sv",
    "rtl/chest_fit_lane.sv",
    "rtl/chest_fit_scale.sv",
    "rtl/chest_fit_cordic.sv",
    "rtl/chest_profile_store.sv",
    "rtl/chest_track_store.sv",
    "rtl/chest_fit.sv",
    "tests/unit/fit/fit_tb.sv",
]


def quantize(value):
    return max(-32768, min(32767, int(round(value))))


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.profile = {}
        self.track_valid = {}
        self.track_data = {}
        self.expected = []          # ("TAP", ...), ("TW", ...), ("DONE", ...), ("RD", ...) in order per fit
        self.budgets = []

    # PROFILE
    def write_profile(self, macro, address, word, background_cycle=None):
        slot, half = macro // 2, macro % 2
        if background_cycle is None:
            self.lines.append(f"P {slot} {half} {address} {word:016x}")
        else:
            self.lines.append(f"B {background_cycle} {slot} {half} {address} {word:016x}")
        self.profile[(macro, address)] = word

    def write_occasion(self, context, slot, values):
        # values[frame][bin] = (i, q)
        for frame in range(FRAMES):
            for low in range(16):
                word = pack_sample(values[frame][low]) | pack_sample(values[frame][low + 16]) << 32
                self.write_profile(slot * 2 + (frame >> 2), (context << 6) | ((frame & 3) << 4) | low, word)

    def synthetic_window(self, context, region_slot, history, paths, counts, noise, extreme=False):
        for k in range(history):
            values = [[[0.0, 0.0] for _ in range(32)] for _ in range(FRAMES)]
            for path in paths:
                for frame in range(FRAMES):
                    scale = counts[frame] / 256.0
                    gain = path["gains"][frame] * cmath.exp(1j * (path["phase"] - path["slope"] * k))
                    values[frame][path["bin"]][0] += gain.real * scale * 32768
                    values[frame][path["bin"]][1] += gain.imag * scale * 32768
            samples = []
            for frame in range(FRAMES):
                row = []
                for b in range(32):
                    i = values[frame][b][0] + self.random.gauss(0, noise * 32768)
                    q = values[frame][b][1] + self.random.gauss(0, noise * 32768)
                    if extreme and self.random.random() < 0.3:
                        i = self.random.choice([-32768, 32767])
                        q = self.random.choice([-32768, 32767])
                    row.append((quantize(i), quantize(q)))
                samples.append(row)
            self.write_occasion(context, (region_slot - k) % SLOTS, samples)

    def random_paths(self, count, amplitude):
        bins = self.random.sample(range(32), count)
        paths = []
        for b in bins:
            paths.append({
                "bin": b,
                "phase": self.random.uniform(-math.pi, math.pi),
                "slope": self.random.uniform(-math.pi, math.pi),
                "gains": [cmath.rect(self.random.uniform(0.05, amplitude), self.random.uniform(-math.pi, math.pi))
                          for _ in range(FRAMES)],
            })
        return paths

    # FIT
    def fit(self, occasion, record, fit_list, background=0, readouts=()):
        counts = record["counts"]
        self.lines.append("O {} {} {} {} {} {} {} {}".format(
            occasion, record["bundled"], record["context"], record["frames"], record["region_context"],
            record["region_slot"], record["history"], " ".join(str(c) for c in counts)))
        for position, (track, delay, presence) in enumerate(fit_list):
            self.lines.append(f"L {position} {track} {delay} {presence}")
        taps, words = fit.fit_occasion(self.profile, record, fit_list, TRACKS)
        # background writes go to other contexts' regions so that they collide without changing this fit
        span = max(64, 64 * len(fit_list))
        others = [c for c in range(CONTEXTS) if c != record["region_context"]]
        cycles = sorted(self.random.sample(range(2, span), min(background, span - 2)))
        for cycle in cycles:
            slot = (record["region_slot"] - self.random.randrange(record["history"])) % SLOTS
            macro = slot * 2 + self.random.randrange(2)
            address = (self.random.choice(others) << 6) | self.random.randrange(64)
            self.write_profile(macro, address, self.random.getrandbits(64), background_cycle=cycle)
        for cycle, word, chunk in readouts:
            self.lines.append(f"D {cycle} {word} {chunk}")
            self.expected.append(("RD", word, chunk, self.readout(word, chunk)))
        self.lines.append(f"F {occasion} {len(fit_list)}")
        by_entry = {entry: (delay, gains) for entry, delay, gains in taps}
        write_iter = iter(words)
        for entry, delay, gains in taps:
            self.expected.append(("TAP", entry, delay, tuple(fit.pack_gain(g) for g in gains)))
            if record["bundled"]:
                word, data = next(write_iter)
                self.expected.append(("TW", word, data))
                self.track_valid[word] = True
                self.track_data[word] = data
        del by_entry
        self.expected.append(("DONE", occasion, len(fit_list)))
        self.budgets.append((len(fit_list), background))

    def readout(self, word, chunk):
        if not self.track_valid.get(word):
            return 0
        return (self.track_data[word] >> (32 * chunk)) & 0xFFFFFFFF

    def read(self, word, chunk):
        self.lines.append(f"R {word} {chunk}")
        self.expected.append(("RD", word, chunk, self.readout(word, chunk)))

    def clear(self, context):
        self.lines.append(f"C {context}")
        for track in range(TRACKS):
            self.track_valid[context * TRACKS + track] = False

    def reset(self):
        self.lines.append("X")
        self.track_valid = {}


def build_scenario(seed):
    s = Scenario(seed)
    rnd = s.random
    occasion = 0

    # unknown track words read as zero after reset
    for word in (0, 17, 63, 64, 127):
        s.read(word, rnd.randrange(8))

    plans = []
    # bundled fits: vary history, presence, list length and counts
    for index in range(18):
        plans.append(("bundled", index))
    for index in range(8):
        plans.append(("single", index))
    rnd.shuffle(plans)
    plans.insert(0, ("bundled_full", 0))
    plans.insert(1, ("bundled_zero", 0))
    plans.insert(2, ("bundled_extreme", 0))
    plans.insert(3, ("bundled_one", 0))
    plans.insert(4, ("bundled_one", 1))

    for kind, index in plans:
        context = rnd.randrange(CONTEXTS)
        region_slot = rnd.randrange(SLOTS)
        if kind.startswith("bundled"):
            history = rnd.randint(1, 8) if kind == "bundled" else 8
            subcarriers = rnd.choice([6, 24, 48, 96, 120, 240, rnd.randint(1, 240)])
            counts = [subcarriers] * FRAMES
            frames = 8
            tracks = min(TRACKS, rnd.choice([0, 1, 2, 3, 5, 8, 12, 16])) if kind == "bundled" else TRACKS
            if kind == "bundled_one":
                history, tracks = rnd.randint(1, 8), 1
            if kind == "bundled_full":
                tracks, subcarriers, counts = TRACKS, 240, [240] * FRAMES
            amplitude = 0.9 if kind != "bundled_extreme" else 1.0
            path_count = max(1, min(tracks, 12))
            paths = s.random_paths(path_count, amplitude)
            noise = rnd.choice([0.0005, 0.003, 0.02])
            if kind == "bundled_zero":
                for k in range(history):
                    s.write_occasion(context, (region_slot - k) % SLOTS,
                                     [[(0, 0)] * 32 for _ in range(FRAMES)])
            else:
                s.synthetic_window(context, region_slot, history, paths, counts, noise,
                                   extreme=(kind == "bundled_extreme"))
            track_ids = rnd.sample(range(TRACKS), tracks)
            bins = [p["bin"] for p in paths] + [rnd.randrange(32) for _ in range(tracks)]
            fit_list = []
            for position in range(tracks):
                presence = rnd.getrandbits(8) | 1
                if rnd.random() < 0.3:
                    presence = 0xFF
                fit_list.append((track_ids[position], bins[position], presence))
            record = {"bundled": 1, "context": context, "region_context": context, "region_slot": region_slot,
                      "history": history, "frames": frames, "counts": counts}
        else:
            frames = rnd.randint(1, 8)
            counts = [rnd.choice([0, 1, 2, 12, 100, 240, 255, 256, rnd.randint(1, 256)]) for _ in range(FRAMES)]
            tracks = min(TRACKS, rnd.choice([0, 1, 4, 9, 16, 20]))
            paths = s.random_paths(max(1, min(tracks, 10)), 0.9)
            s.synthetic_window(context, region_slot, 1, paths, [max(c, 1) for c in counts], 0.01)
            bins = [p["bin"] for p in paths] + [rnd.randrange(32) for _ in range(tracks)]
            fit_list = [(position, bins[position], 1) for position in range(tracks)]
            # the record's history and a wrong presence must not widen a non-bundled window
            if rnd.random() < 0.5:
                fit_list = [(t, b, rnd.getrandbits(8) | 1) for t, b, _ in fit_list]
            record = {"bundled": 0, "context": rnd.randrange(CONTEXTS), "region_context": context,
                      "region_slot": region_slot, "history": rnd.choice([1, 1, 5]), "frames": frames,
                      "counts": counts}
        background = rnd.choice([0, 0, 6, 40])
        readouts = []
        if rnd.random() < 0.4:
            other = [c for c in range(CONTEXTS) if c != record["context"]]
            word = rnd.choice(other) * TRACKS + rnd.randrange(TRACKS)
            readouts.append((rnd.randrange(5, 40), word, rnd.randrange(8)))
        s.fit(occasion, record, fit_list, background, readouts)
        occasion = (occasion + 1) % 4

        if record["bundled"] and fit_list:
            word = record["context"] * TRACKS + fit_list[0][0]
            for chunk in range(8):
                s.read(word, chunk)
        if rnd.random() < 0.15:
            s.clear(rnd.randrange(CONTEXTS))

    # full dump, then a clear and a reset
    for word in range(CONTEXTS * TRACKS):
        for chunk in range(8):
            s.read(word, chunk)
    s.clear(2)
    for word in range(2 * TRACKS, 3 * TRACKS):
        s.read(word, rnd.randrange(8))
    s.reset()
    for word in range(0, CONTEXTS * TRACKS, 5):
        s.read(word, rnd.randrange(8))
    return s


def parse_log(text):
    events = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "TAP":
            events.append(("TAP", int(fields[1]), int(fields[2]), tuple(int(v, 16) for v in fields[3:11])))
        elif fields[0] == "TW":
            events.append(("TW", int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "DONE":
            events.append(("DONE", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "RD":
            events.append(("RD", int(fields[1]), int(fields[2]), int(fields[3], 16)))
    return events


def compare(expected, observed, budgets):
    failures = []
    # readouts that run during a fit may print before the fit's taps, so compare each kind in order
    for kind in ("TAP", "TW", "RD"):
        want = [e for e in expected if e[0] == kind]
        got = [o for o in observed if o[0] == kind]
        if len(want) != len(got):
            failures.append(f"{kind}: expected {len(want)} events, observed {len(got)}")
        for index, (w, g) in enumerate(zip(want, got)):
            if w != g:
                failures.append(f"{kind} #{index}: expected {w}, observed {g}")
    want_done = [e for e in expected if e[0] == "DONE"]
    got_done = [o for o in observed if o[0] == "DONE"]
    if len(want_done) != len(got_done):
        failures.append(f"DONE: expected {len(want_done)}, observed {len(got_done)}")
    cycles = []
    for index, (w, g, (tracks, background)) in enumerate(zip(want_done, got_done, budgets)):
        if w[1:3] != g[1:3]:
            failures.append(f"DONE #{index}: expected {w}, observed {g}")
        cycles.append((tracks, g[3], g[4]))
        if g[3] != fit.fit_cycles(tracks, g[4]):
            failures.append(f"DONE #{index}: {g[3]} cycles for {tracks} tracks and {g[4]} stalls, "
                            f"expected {fit.fit_cycles(tracks, g[4])}")
        if g[4] == 0 and g[3] > 64 * tracks + 64:
            failures.append(f"DONE #{index}: {g[3]} cycles for {tracks} tracks exceeds 64 a track plus 64")
    return failures, cycles


def check_tables():
    text = open(os.path.join(ROOT, "rtl", "chest_fit_sine_table.sv")).read()
    entries = {int(m): (int(c), int(s)) for m, c, s in
               re.findall(r"8'd(\d+): \{cosine, sine\} = \{15'd(\d+), 15'd(\d+)\};", text)}
    failures = [] if entries == dict(enumerate(fit.SINE_TABLE)) else ["sine table in RTL differs from the model"]
    text = open(os.path.join(ROOT, "rtl", "chest_fit_count_reciprocal.sv")).read()
    entries = {int(c): int(r) for c, r in re.findall(r"9'd(\d+): reciprocal = 17'd(\d+);", text)}
    if entries != dict(enumerate(fit.COUNT_RECIPROCAL)):
        failures.append("count reciprocal table in RTL differs from the model")
    return failures


def package_copy(build, tracks):
    # the package fixes TRACKS, so every size is tested on a copy in the build folder
    text = open(os.path.join(ROOT, "rtl", "chest_pkg.sv")).read()
    text = re.sub(r"localparam int TRACKS = \d+;", f"localparam int TRACKS = {tracks};", text)
    path = os.path.join(build, "chest_pkg.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    global TRACKS
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    package = open(os.path.join(ROOT, "rtl", "chest_pkg.sv")).read()
    shipped = int(re.search(r"localparam int TRACKS = (\d+);", package).group(1))
    parser.add_argument("--tracks", type=int, default=shipped)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fit"))
    args = parser.parse_args()

    TRACKS = args.tracks
    args.build = os.path.join(args.build, f"tracks{TRACKS}")
    os.makedirs(args.build, exist_ok=True)
    scenario = build_scenario(args.seed)
    stimulus = os.path.join(args.build, "stimulus.txt")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(scenario.lines) + "\n")

    sources = [os.path.join(ROOT, path) for path in SOURCES]
    sources[0] = package_copy(args.build, TRACKS)
    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "fit_tb", "--Mdir", os.path.join(args.build, "obj"), "-o", "fit_tb"] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("FAIL build")
        return 1
    run = subprocess.run([os.path.join(args.build, "obj", "fit_tb"), f"+stimulus={stimulus}"],
                         capture_output=True, text=True, timeout=600)
    with open(os.path.join(args.build, "sim.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if "END" not in run.stdout or "FAIL" in run.stdout:
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("FAIL simulation")
        return 1

    failures, cycles = compare(scenario.expected, parse_log(run.stdout), scenario.budgets)
    failures += check_tables()
    taps = sum(1 for e in scenario.expected if e[0] == "TAP")
    reads = sum(1 for e in scenario.expected if e[0] == "RD")
    print(f"TRACKS {TRACKS}, seed {args.seed}: fits {len(cycles)}, tap writes {taps}, readouts {reads}")
    for tracks in sorted({c[0] for c in cycles}):
        quiet = [c[1] for c in cycles if c[0] == tracks and c[2] == 0]
        busy = [f"{c[1]} ({c[2]} stalls)" for c in cycles if c[0] == tracks and c[2] > 0]
        print(f"tracks {tracks:2d}: cycles {sorted(set(quiet))}, with held reads {sorted(set(busy))}")
    for failure in failures[:20]:
        print(failure)
    print("PASS" if not failures else f"FAIL ({len(failures)} mismatches)")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
