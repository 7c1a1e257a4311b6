#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# LVT cells at SS, the kit's combinational and sequential views
LIBRARIES = [
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

FORMS = {
    "plain": ("chest_assoc_plain", ["formal/chest_assoc_plain_minimum.sv", "formal/chest_assoc_plain.sv"]),
    "restructured": ("chest_assoc", ["rtl/chest_assoc.sv"]),
}
COMMON = ["rtl/chest_clock_gate.sv", "rtl/chest_assoc_bank.sv"]


def libraries(build):
    # ABC reads no compressed Liberty, so the views are unpacked once into the build folder.
    folder = os.path.join(build, "lib")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in LIBRARIES:
        source = os.path.join(PLATFORM, name)
        target = os.path.join(folder, name.removesuffix(".gz"))
        if not os.path.exists(target):
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        paths.append(target)
    return paths


def package(build, tracks):
    with open(os.path.join(ROOT, "rtl", "chest_pkg.sv")) as handle:
        text, count = re.subn(r"localparam int TRACKS = \d+;", f"localparam int TRACKS = {tracks};", handle.read())
    if count != 1:
        sys.exit("assoc_forms: no TRACKS setting in rtl/chest_pkg.sv")
    path = os.path.join(build, f"chest_pkg_{tracks}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def synthesize(build, form, tracks, lib_paths):
    top, sources = FORMS[form]
    name = f"{form}_{tracks}"
    files = [package(build, tracks)] + [os.path.join(ROOT, f) for f in COMMON + sources]
    sequential = lib_paths[-1]
    liberty = " ".join(f"-liberty {path}" for path in lib_paths)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    statistics = os.path.join(build, f"{name}.json")
    script = "; ".join([
        f"read_liberty -lib {sequential}",
        f"read_slang --top {top} {' '.join(files)}",
        f"synth -top {top} -flatten",
        f"dfflibmap -liberty {sequential} -dont_use DFFHQx4_ASAP7_75t_L",
        f"abc -D 1017 {liberty} {dont_use}",
        "opt_clean -purge",
        f"tee -q -o {statistics} stat -json",
    ])
    log = os.path.join(build, f"{name}.synth.log")
    subprocess.run(["yosys", "-q", "-l", log, "-p", script], check=True, stdout=subprocess.DEVNULL)
    with open(statistics) as handle:
        design = json.load(handle)["design"]
    unmapped = [cell for cell in design["num_cells_by_type"] if cell.startswith("$")]
    if unmapped:
        sys.exit(f"assoc_forms: {name} keeps unmapped cells {' '.join(unmapped)}")
    cells = design["num_cells"]
    flops = sum(n for cell, n in design["num_cells_by_type"].items() if cell.startswith("DFF"))
    if not flops:
        sys.exit(f"assoc_forms: {name} has no flops")
    return cells, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracks", type=int, action="append", help="TRACKS settings, by default 12 and 20")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "assoc_forms"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    lib_paths = libraries(build)

    print(f"{'form':<13} {'tracks':>6} {'cells':>6} {'flops':>6}")
    for tracks in args.tracks or [12, 20]:
        for form in FORMS:
            cells, flops = synthesize(build, form, tracks, lib_paths)
            print(f"{form:<13} {tracks:>6} {cells:>6} {flops:>6}", flush=True)


if __name__ == "__main__":
    main()
