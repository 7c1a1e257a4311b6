#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import assoc  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "assoc")
RTL = os.path.join(ROOT, "rtl")
REVISION = "A"


PACKAGE = os.path.join(RTL, "chest_pkg.sv")


def package_tracks(path):
    with open(path) as handle:
        match = re.search(r"localparam int TRACKS = (\d+);", handle.read())
    return int(match.group(1))


TRACKS = package_tracks(PACKAGE)
CONTEXTS = assoc.CONTEXTS
NO_CLEAR = CONTEXTS
JOBS = 4

FORMS = {
    "restructured": ("chest_assoc", [os.path.join(ROOT, "rtl", "chest_assoc.sv")]),
    "plain": ("chest_assoc_plain", [os.path.join(ROOT, "formal", "chest_assoc_plain_minimum.sv"),
                                    os.path.join(ROOT, "formal", "chest_assoc_plain.sv")]),
}


def use_revision_b(rtl):
    """Test the patched copy: the restructured form only, with the enable on its own port."""
    global BUILD, RTL, REVISION, PACKAGE, FORMS
    RTL = os.path.abspath(rtl)
    if not os.path.isfile(os.path.join(RTL, "chest_assoc.sv")):
        sys.exit(f"no revision B RTL in {RTL}; make revb-rtl writes it")
    BUILD = os.path.join(ROOT, "build", "revb_unit")
    REVISION = "B"
    PACKAGE = os.path.join(RTL, "chest_pkg.sv")
    FORMS = {"restructured": ("chest_assoc", [os.path.join(RTL, "chest_assoc.sv")])}


class Occasion:
    def __init__(self, context, bundled, gate, taps, narrow=0, switch=0, gap=0, done_delay=3,
                 clear_context=NO_CLEAR, clear_cycle=0):
        self.context = context
        self.bundled = bundled
        self.gate = gate
        self.taps = list(taps)
        self.narrow = narrow            # narrow gate enable when the association starts
        self.switch = switch            # cycle from which the enable is inverted, 0 for never
        self.gap = gap
        self.done_delay = done_delay
        self.clear_context = clear_context
        self.clear_cycle = clear_cycle


# SCENARIOS

def random_taps(rng, count):
    if rng.random() < 0.1:
        return [rng.randrange(32) for _ in range(count)]
    return rng.sample(range(32), count)


def random_script(rng, occasions):
    script = []
    for _ in range(occasions):
        if rng.random() < 0.04:
            script.append(("C", rng.randrange(CONTEXTS)))
        context = rng.randrange(CONTEXTS)
        count = rng.choice([0, 1, 2, 3, 5, 8, TRACKS - 1, TRACKS, TRACKS, TRACKS, rng.randrange(TRACKS + 1)])
        occasion = Occasion(
            context=context,
            bundled=int(rng.random() < 0.85),
            gate=rng.choice([0, 1, 2, 2, 3, 4, 15, rng.randrange(16)]),
            taps=random_taps(rng, count),
            narrow=rng.randrange(2),
            gap=rng.choice([0, 0, 1, 2, 7]),
            done_delay=rng.choice([1, 2, 5, 40]),
        )
        if rng.random() < 0.25:
            occasion.switch = rng.randrange(1, count + 3)
        if rng.random() < 0.2:
            occasion.clear_context = rng.choice([c for c in range(CONTEXTS) if c != context])
            done = assoc.fit_list_cycle(occasion.bundled, count)
            if done > 1:
                occasion.clear_cycle = rng.randrange(1, done)
            else:
                occasion.clear_context = NO_CLEAR
        script.append(("O", occasion))
    return script


def realistic_script(rng):
    """Several contexts with drifting, appearing and vanishing paths, full tracks and a delay jump."""
    script = []
    paths = {
        0: [2, 5, 9, 14],
        1: [0, 1, 6, 20, 27],
        2: list(range(0, 32, 2)),
        3: [3, 11],
    }
    for step in range(60):
        for context in range(CONTEXTS):
            delays = paths[context]
            # drift by a bin
            delays = [min(31, max(0, d + rng.choice([-1, 0, 0, 0, 1]))) for d in delays]
            # a path appears or disappears
            if rng.random() < 0.15 and len(delays) < TRACKS:
                delays.append(rng.randrange(32))
            if rng.random() < 0.15 and len(delays) > 1:
                delays.pop(rng.randrange(len(delays)))
            # the whole profile jumps beyond the gate
            if step in (20, 45) and context in (0, 2):
                delays = [(d + 6) % 32 for d in delays]
            paths[context] = delays
            seen = [d for d in delays if rng.random() < 0.9]
            seen = list(dict.fromkeys(seen))
            rng.shuffle(seen)
            bundled = 0 if (step % 17 == 5 and context == 3) else 1
            narrow = int(10 <= step < 40)
            switch = rng.randrange(1, len(seen) + 2) if step in (10, 25, 40) else 0
            script.append(("O", Occasion(context, bundled, 2, seen[:TRACKS], narrow=narrow, switch=switch,
                                         gap=rng.choice([0, 3]), done_delay=rng.choice([2, 30]))))
        if step == 30:
            script.append(("C", 1))
            paths[1] = [4, 8]
    # all tracks taken, then a jump of every path
    full = list(range(0, 32, 2))[:TRACKS]
    for step in range(12):
        taps = full if step < 10 else [(d + 5) % 32 for d in full]
        shuffled = list(taps)
        rng.shuffle(shuffled)
        script.append(("O", Occasion(0, 1, 1, shuffled)))
    return script


def narrow_script():
    """Missed tracks at distances 0 to 3 under gates 0 to 3, with the enable set, clear and switched at every tap."""
    script = []
    for gate in range(4):
        for narrow in (0, 1):
            for distance in range(4):
                script.append(("C", 0))
                script.append(("O", Occasion(0, 1, gate, [4, 12, 20, 28])))
                script.append(("O", Occasion(0, 1, gate, [4, 20])))
                taps = [12 + distance, 4, 28 - distance, 20]
                script.append(("O", Occasion(0, 1, gate, taps, narrow=narrow)))
    # Tracks 1 and 3 missed; taps 0 and 2 want them, so the first tap with the new value decides both claims.
    for narrow in (0, 1):
        for switch in range(1, 8):
            script.append(("C", 1))
            script.append(("O", Occasion(1, 1, 2, [4, 12, 20, 28, 8, 16])))
            script.append(("O", Occasion(1, 1, 2, [4, 20, 8, 16])))
            script.append(("O", Occasion(1, 1, 2, [14, 5, 26, 21, 9, 17], narrow=narrow, switch=switch)))
    return script


def read_tap_list(path):
    """Text file: 'occasion CONTEXT BUNDLED GATE BIN...', 'clear CONTEXT' and 'narrow ENABLE' lines, '#' comments.

    A narrow line sets the narrow gate enable for the occasions after it.
    """
    script = []
    narrow = 0
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "clear":
                script.append(("C", int(words[1])))
            elif words[0] == "narrow":
                narrow = int(words[1])
            elif words[0] == "occasion":
                context, bundled, gate = (int(w) for w in words[1:4])
                taps = [int(w) for w in words[4:]]
                script.append(("O", Occasion(context, bundled, gate, taps, narrow=narrow)))
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    return script


# EXPECTED RESULTS

def enable_by_tap(occasion):
    """The enable that each tap's gate flags saw, from the cycle in which the bench inverts it."""
    count = len(occasion.taps)
    if not occasion.switch:
        return [occasion.narrow] * count
    first_new = max(occasion.switch - 1, 0)
    return assoc.enable_by_tap(count, occasion.narrow, 1 - occasion.narrow, first_new)


def expected(script):
    model = assoc.Association(tracks=TRACKS, revision=REVISION)
    results = []
    for kind, item in script:
        if kind == "C":
            model.clear(item)
            continue
        occasion = item
        narrowed = False
        if occasion.bundled:
            enable = enable_by_tap(occasion)
            if REVISION == "B":
                wide = model.copy()
                wide.revision = "A"
                narrowed = wide.associate(occasion.context, occasion.taps, occasion.gate)[1] != \
                    model.copy().associate(occasion.context, occasion.taps, occasion.gate, enable)[1]
            fit_list, trace = model.associate(occasion.context, occasion.taps, occasion.gate, enable)
        else:
            fit_list, trace = assoc.passthrough(occasion.taps), []
        if occasion.clear_context != NO_CLEAR:
            model.clear(occasion.clear_context)
        done = assoc.fit_list_cycle(occasion.bundled, len(occasion.taps))
        state = {}
        for context in range(CONTEXTS):
            for index, (valid, delay, presence) in enumerate(model.snapshot(context)):
                if valid:
                    state[(context, index)] = (delay, presence)
        results.append({"trace": trace, "fit_list": fit_list, "done": done, "state": state, "narrowed": narrowed})
    return results


# SIMULATION

def write_script(script, path, rng):
    occasion_id = 0
    with open(path, "w") as handle:
        for kind, item in script:
            if kind == "C":
                handle.write(f"C {item}\n")
                continue
            occasion = item
            bins = occasion.taps + [rng.randrange(32) for _ in range(TRACKS - len(occasion.taps))]
            clear_cycle = occasion.clear_cycle
            fields = [occasion_id, occasion.context, occasion.bundled, occasion.gate, occasion.narrow, occasion.switch,
                      len(occasion.taps), occasion.gap, occasion.done_delay, occasion.clear_context, clear_cycle]
            handle.write("O " + " ".join(str(v) for v in fields + bins) + "\n")
            occasion_id = (occasion_id + 1) % 4


def build(form):
    module, sources = FORMS[form]
    out = os.path.join(BUILD, form)
    os.makedirs(out, exist_ok=True)
    gate = os.path.join(HERE, "chest_clock_gate_model.sv")
    defines = [f"+define+DUT={module}"]
    if REVISION == "B":
        defines.append("+define+CHEST_REVB")
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style"] + defines + ["--top-module", "assoc_tb",
               "-Mdir", out, "-o", "assoc_tb",
               PACKAGE, gate,
               os.path.join(RTL, "chest_assoc_bank.sv")] + sources + [os.path.join(HERE, "assoc_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "assoc_tb")


def simulate(binary, script_path, log_path):
    subprocess.run([binary, f"+script={script_path}", f"+log={log_path}"], check=True,
                   stdout=subprocess.DEVNULL)
    records = []
    current = None
    times = {"P": [], "B": [], "D": []}
    ended = False
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            tag = words[0]
            if tag in ("P", "B"):
                times[tag].append(int(words[2]))
                if tag == "P":
                    current = {"trace": [], "fit_list": [], "state": {}, "release": None, "done": None}
                    records.append(current)
            elif tag == "D":
                times["D"].append(int(words[1]))
            elif tag == "T":
                current["trace"].append((int(words[2]), int(words[3]), int(words[4]), words[5]))
            elif tag == "R":
                current["release"] = int(words[2])
            elif tag == "L":
                current["done"] = int(words[2])
            elif tag == "F":
                current["fit_list"].append((int(words[3]), int(words[4]), int(words[5])))
            elif tag == "S":
                current["state"][(int(words[2]), int(words[3]))] = (int(words[4]), int(words[5]))
            elif tag == "E":
                ended = True
    return records, times, ended


def compare(name, script, records, times, ended):
    want = expected(script)
    errors = []
    if not ended:
        errors.append("the bench did not reach the end of its script")
    if len(records) != len(want):
        errors.append(f"{len(records)} associations logged, {len(want)} expected")
    events = 0
    narrowed = sum(exp["narrowed"] for exp in want)
    for number, (got, exp) in enumerate(zip(records, want)):
        events += len(exp["trace"])
        if got["trace"] != exp["trace"]:
            errors.append(f"association {number}: trace {got['trace']} expected {exp['trace']}")
        if got["fit_list"] != exp["fit_list"]:
            errors.append(f"association {number}: fit list {got['fit_list']} expected {exp['fit_list']}")
        if got["done"] != exp["done"] or got["release"] != exp["done"]:
            errors.append(f"association {number}: fit list at {got['done']}, release at {got['release']}, "
                          f"expected {exp['done']}")
        if got["state"] != exp["state"]:
            errors.append(f"association {number}: track registers differ")
    # An association starts as soon as the taps are there and the previous fit list is gone.
    for number in range(min(len(times["B"]), len(times["P"]))):
        present = times["P"][number]
        released = times["D"][number - 1] + 1 if number > 0 else present
        if times["B"][number] != max(present, released):
            errors.append(f"association {number}: started at {times['B'][number]}, "
                          f"expected {max(present, released)}")
    for error in errors[:10]:
        print(f"  {name}: {error}")
    return not errors, len(records), events, narrowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--form", choices=sorted(FORMS) + ["both"], default="both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--occasions", type=int, default=3000)
    parser.add_argument("--taps", action="append", default=[], help="tap-list file to play as well")
    parser.add_argument("--tracks", type=int, help="build with another TRACKS setting, 12 to 20")
    parser.add_argument("--revision", choices=["A", "B"], default="A",
                        help="B tests the patched copy that make revb-rtl writes")
    parser.add_argument("--revb-rtl", default=os.path.join(ROOT, "build", "revb", "rtl"))
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--build", help="build folder, by default build/assoc or build/revb_unit")
    args = parser.parse_args()

    global PACKAGE, TRACKS, JOBS, BUILD
    JOBS = args.jobs
    if args.revision == "B":
        use_revision_b(args.revb_rtl)
        TRACKS = package_tracks(PACKAGE)
    if args.build:
        BUILD = os.path.abspath(args.build)
    os.makedirs(BUILD, exist_ok=True)
    if args.tracks:
        os.makedirs(BUILD, exist_ok=True)
        with open(PACKAGE) as handle:
            text = re.sub(r"localparam int TRACKS = \d+;", f"localparam int TRACKS = {args.tracks};", handle.read())
        PACKAGE = os.path.join(BUILD, f"chest_pkg_{args.tracks}.sv")
        with open(PACKAGE, "w") as handle:
            handle.write(text)
        TRACKS = args.tracks

    rng = random.Random(args.seed)
    scripts = [("random", random_script(rng, args.occasions)), ("realistic", realistic_script(rng)),
               ("narrow", narrow_script())]
    for path in args.taps:
        scripts.append((os.path.basename(path), read_tap_list(path)))

    forms = sorted(FORMS) if args.form == "both" else [args.form]
    passed = 0
    failed = 0
    for form in forms:
        binary = build(form)
        for name, script in scripts:
            script_path = os.path.join(BUILD, f"{name}.script")
            log_path = os.path.join(BUILD, f"{form}_{name}.log")
            write_script(script, script_path, random.Random(args.seed))
            records, times, ended = simulate(binary, script_path, log_path)
            ok, count, events, narrowed = compare(f"{form}/{name}", script, records, times, ended)
            verdict = "pass" if ok else "FAIL"
            extra = f" {narrowed:4d} narrowed" if REVISION == "B" else ""
            print(f"{form:12s} {name:12s} {count:5d} associations {events:6d} claim events{extra}: {verdict}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
