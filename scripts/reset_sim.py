#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
FLOW_RESULTS = ROOT / "build/flow/results/asap7/chest/base"
WORK = ROOT / "build/checks"
MACRO_MODELS = sorted((ROOT / "sim/models").glob("*.sv"))

# CELL MODELS
# The kit ships RVT models only, each file with its own copy of the primitives, and specify blocks that Icarus reads
# in part. We write one file with all three flavours, each primitive once and no specify blocks. The delayed_* copies
# of the pins are driven only from those blocks, so the pins replace them. Flop and latch outputs get 10 ps, because
# a zero-delay clock tree otherwise lets a register on a deeper branch capture its neighbour's new value.
FLAVOURS = ("R", "L", "SL")
OUTPUT_DELAY = "#0.01"


def cell_models(path):
    source = FLOW_HOME / "platforms/asap7/verilog/stdcell"
    modules = {}
    primitives = {}
    for library in sorted(source.glob("asap7sc7p5t_*.v")):
        text = library.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), (match.group(0), match.group(2)))
    for line in (source / "empty.v").read_text().splitlines():
        match = re.match(r"module\s+(\w+);", line)
        if match:
            modules.setdefault(match.group(1), (f"module {match.group(1)};\nendmodule", ""))

    out = ["`timescale 1ns/10ps"]
    out += primitives.values()
    for name, (body, ports) in sorted(modules.items()):
        pins = [pin.strip() for pin in ports.split(",") if pin.strip()]
        body = re.sub(r"\n\s*// Timing.*?endspecify", "", body, flags=re.S)
        body = re.sub(r"\n\s*specify.*?endspecify", "", body, flags=re.S)
        body = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", body, flags=re.M)
        for pin in pins:
            body = re.sub(rf"\bdelayed_{pin}\b", pin, body)
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            body = re.sub(r"buf \((Q|QN), ", rf"buf {OUTPUT_DELAY} (\1, ", body)
        for flavour in FLAVOURS:
            out.append(body.replace(name, name[: -len("R")] + flavour, 1) if name.endswith("_R") else body)
            if not name.endswith("_R"):
                break
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n\n".join(out) + "\n")
    return path


def netlist_from_odb(odb, path):
    """Writes the database's netlist with OpenROAD, flat and without supplies."""
    path.parent.mkdir(parents=True, exist_ok=True)
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    return path


def simulate(name, sources, top, plusargs, log):
    """Compiles with iverilog and runs vvp, returning the log's lines."""
    binary = log.with_suffix(".vvp")
    log.parent.mkdir(parents=True, exist_ok=True)
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(s) for s in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
        print(f"{name}: FAIL the bench and netlist do not compile in Icarus (see {log})")
        sys.exit(1)
    result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True)
    log.write_text(log.read_text() + result.stdout + result.stderr)
    return result.stdout.splitlines()


def default_netlist():
    for candidate in ("6_final.v", "1_synth.v", "1_2_yosys.v"):
        if (FLOW_RESULTS / candidate).exists():
            return FLOW_RESULTS / candidate
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of a chest netlist: both resets from an "
                                     "all-X start for their minimum length, then idle inputs. Fails if a control "
                                     "output is X or Z after reset.")
    parser.add_argument("--netlist", type=Path, help="netlist of chest (default: the flow's latest)")
    parser.add_argument("--odb", type=Path, help="an OpenROAD database to write the netlist from")
    parser.add_argument("--cycles", type=int, default=300, help="clk_core cycles after the resets end")
    parser.add_argument("--inject-x", action="store_true", help="drive rst_core_n X instead of low (must fail)")
    args = parser.parse_args()

    work = WORK / "reset"
    if args.odb:
        netlist = netlist_from_odb(args.odb.resolve(), work / (args.odb.stem + ".v"))
    else:
        netlist = args.netlist or default_netlist()
    if not netlist or not Path(netlist).exists():
        print(f"reset_sim: FAIL no netlist ({netlist})")
        return 1
    print(f"reset_sim: netlist {netlist}")

    cells = cell_models(WORK / "cells/asap7_cells.v")
    bench = ROOT / "tests/reset/chest_reset_tb.sv"
    plusargs = [f"+cycles={args.cycles}"] + (["+inject_x"] if args.inject_x else [])
    lines = simulate("reset_sim", [bench, cells, *MACRO_MODELS, netlist], "chest_reset_tb", plusargs,
                     work / "reset_sim.log")

    for line in lines:
        if line.startswith("reset_sim:"):
            print(line)
    if "reset_sim: PASS" in lines and not any(line.startswith("reset_sim: FAIL") for line in lines):
        return 0
    if not any(line.startswith("reset_sim: ") for line in lines):
        print(f"reset_sim: FAIL the simulation printed no verdict (see {work / 'reset_sim.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
