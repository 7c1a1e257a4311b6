#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 1.01725

# The plain form takes the place of rtl/chest_assoc.sv, behind a module of that name in the bench folder
PLAIN_FILES = ["tb/chest_assoc_plain_unit.sv", "formal/chest_assoc_plain_minimum.sv", "formal/chest_assoc_plain.sv"]
CELL_MODELS = ["tests/unit/common/ICGx1_ASAP7_75t_L.sv"] + sorted(
    os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "sim", "models", "*.sv")))


def sources(design, form):
    files = list(design["files"])
    if form == "plain":
        unit = [path for path in files if os.path.basename(path) == "chest_assoc.sv"]
        if len(unit) != 1:
            sys.exit("claim_trace: the design lists no single chest_assoc.sv")
        files.remove(unit[0])
        files += PLAIN_FILES
    return CELL_MODELS + files + design["bench"]["files"]


def build(design, form, out, jobs):
    os.makedirs(out, exist_ok=True)
    defines = ["FUNCTIONAL", "CHEST_CLAIM_TRACE"] + list(design["bench"].get("defines", []))
    if form == "plain":
        defines.append("CHEST_ASSOC_UNIT=dut.u_assoc.u_plain")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-j", str(jobs), "-O1", "--top-module", design["bench"]["top"], "-Mdir", os.path.join(out, "obj"),
               "-o", "bench"]
    command += ["+define+" + define for define in defines]
    command += [os.path.join(ROOT, path) for path in sources(design, form)]
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit("claim_trace: the build failed, see %s" % os.path.join(out, "build.log"))
    return os.path.join(out, "obj", "bench")


def run(binary, test, out):
    log_path = os.path.join(out, "%s.log" % test)
    with open(log_path, "w") as log:
        subprocess.run([binary, "+test=%s" % test, "+period_ns=%g" % PERIOD_NS], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT, timeout=600)
    lines = open(log_path).read().splitlines()
    claims = [line for line in lines if line.startswith("CLAIM ")]
    summary = [line for line in lines if line.startswith("claim trace: ")]
    source = [line for line in lines if line.startswith("claim trace from ")]
    passed = bool(lines) and any(line == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line
                                                                                     for line in lines)
    # The first line names the case files, since only runs on the same inputs compare
    with open(os.path.join(out, "%s.trace" % test), "w") as handle:
        handle.write("\n".join(source[:1] + claims) + "\n")
    return passed, source[:1] + claims, summary, log_path


def main():
    parser = argparse.ArgumentParser(description="Run the bench with the association claim trace compared")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--form", choices=["restructured", "plain"], default="restructured")
    parser.add_argument("--tests", nargs="+", default=["workload"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--against", help="folder of another run whose traces must be equal, cycle for cycle")
    parser.add_argument("-j", type=int, default=3)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    out = os.path.join(ROOT, args.out)
    binary = build(design, args.form, out, args.j)
    failed = 0
    for test in args.tests:
        passed, claims, summary, log_path = run(binary, test, out)
        verdict = "pass" if passed else "FAIL"
        detail = summary[-1] if summary else "no claim trace summary"
        print("%s %s %s: %s, %s" % (args.design, args.form, test, verdict, detail))
        if not passed:
            print("  see %s" % log_path)
            failed += 1
            continue
        if args.against:
            other = os.path.join(ROOT, args.against, "%s.trace" % test)
            if not os.path.exists(other):
                print("  no trace %s to compare with" % other)
                failed += 1
                continue
            theirs = open(other).read().splitlines()
            theirs = [line for line in theirs if line]
            if theirs[:1] != claims[:1]:
                print("  not compared with %s, whose run takes other case files" % other)
            elif theirs != claims:
                first = next((k for k, (a, b) in enumerate(zip(claims, theirs)) if a != b),
                             min(len(claims), len(theirs)))
                print("  trace differs from %s at event %d (%d against %d events)" % (other, first, len(claims) - 1,
                                                                                       len(theirs) - 1))
                failed += 1
            else:
                print("  %d events equal to %s, cycle for cycle" % (len(claims) - 1, other))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
