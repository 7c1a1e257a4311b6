#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
WORK = ROOT / "build/checks/targets"

SLVT_SHARE = 0.25
# The plan's first estimate was 50,000 cells. The first synthesis at 12 tracks corrected it to 117,000, and the
# locked ceiling is twice that.
FIRST_ESTIMATE = 50000
CELL_ESTIMATE = 117000
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCKS = {"clk_core": 1017.25, "clk_reg": 8138.0}
# The clocks check of sign-off on ASAP7: a port register within 5% of the period or 30 ps of the mean, whichever is more
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST_PS = 30.0
# Test ports are not port paths in func mode. The reset pins count only up to their synchronizers, since the
# test-mode bypass that takes them further is switched off by case analysis.
TEST_PORTS = ("scan_in", "scan_out", "scan_en", "test_mode")
CORNERS = {"slow": "SS", "fast": "FF"}


def cell_ceiling():
    limits = tomllib.loads((ROOT / "signoff/chest.limits.toml").read_text())
    return int(limits["cells"] * limits["limits"].get("size_ratio", 1.0))


# CELL COUNT AND VT MIX
def judge_cells(masters):
    """masters: the master name of every placed instance. Prints two target lines, returns the failures."""
    flavours = Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not PHYSICAL.match(master):
            flavours[FLAVOURS[match.group(1)]] += 1
    total = sum(flavours.values())
    failures = 0

    share = flavours["SLVT"] / total if total else 1.0
    mix = ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "RVT", "SLVT"))
    verdict = "PASS" if total and share <= SLVT_SHARE else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_targets: {verdict} slvt_share {100 * share:.1f}% of {total} cells (at most {100 * SLVT_SHARE:.0f}%; {mix})")

    ceiling = cell_ceiling()
    verdict = "PASS" if 0 < total <= ceiling else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_targets: {verdict} cells {total}, {total / CELL_ESTIMATE:.2f} times the corrected estimate of "
          f"{CELL_ESTIMATE} and {total / FIRST_ESTIMATE:.2f} times the first estimate of {FIRST_ESTIMATE} (ceiling {ceiling})")
    return failures


def masters_of_netlist(path):
    """Cell masters of a flat or hierarchical netlist, each module counted once per instance."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)(.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1).lstrip("\\")] = re.findall(r"^\s*(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", match.group(2), re.M)

    def expand(module):
        for master in modules[module]:
            master = master.lstrip("\\")
            if master in modules:
                yield from expand(master)
            elif master not in ("module", "input", "output", "wire", "inout", "assign"):
                yield master

    top = "chest" if "chest" in modules else next(iter(modules))
    return list(expand(top))


def fake_slvt_netlist():
    """A small netlist in which two thirds of the cells are SLVT."""
    path = WORK / "fake_slvt.v"
    lines = ["module chest (a, y);", "  input a;", "  output y;", "  wire [12:0] n;"]
    lines.append("  BUFx2_ASAP7_75t_L u_first (.A(a), .Y(n[0]));")
    for index in range(12):
        flavour = "L" if index % 3 == 0 else "SL"
        lines.append(f"  INVx1_ASAP7_75t_{flavour} u_inverter_{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines += ["  assign y = n[12];", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    return path


# CLOCK TREE, INSIDE OPENROAD
def libraries(corner):
    code = CORNERS[corner]
    files = [path for path in sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_*_{code}_nldm_*.lib*"))
             if "FAKE" not in path.name and "SRAM" not in path.name]
    files += sorted((PLATFORM / "lib/NLDM").glob("fake*.lib"))
    return files


def port_registers(block):
    """Registers that a port reaches, or that reach a port, through logic alone; names without escapes."""
    found = set()
    seen = set()
    pending = []
    for bterm in block.getBTerms():
        if bterm.getNet() is None or bterm.getName() in CLOCKS or bterm.getName().startswith(TEST_PORTS):
            continue
        pending.append((bterm.getNet(), bterm.getIoType() == "INPUT", bterm.getName().startswith("rst_")))
    while pending:
        net, forward, buffers_only = pending.pop()
        if (net.getName(), forward, buffers_only) in seen:
            continue
        seen.add((net.getName(), forward, buffers_only))
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if REGISTER.match(master):
                found.add(inst.getName().replace("\\", ""))
            elif inst.getMaster().isBlock() or master.startswith("ICG"):
                continue
            elif not buffers_only or re.match(r"(BUF|INV|HB)", master):
                pending += [(other.getNet(), forward, buffers_only) for other in inst.getITerms()
                            if other.getNet() is not None
                            and (other.isOutputSignal() if forward else other.isInputSignal())]
    return found


def session(args):
    """Runs inside openroad -python for one corner. Prints target lines, returns the failures."""
    import openroad

    tech = openroad.Tech()
    for library in libraries(args.session):
        tech.readLiberty(str(library))
    design = openroad.Design(tech)
    design.readDb(str(args.design))
    tcl = design.evalTclString
    block = design.getBlock()
    failures = 0

    if args.session == "slow":
        failures += judge_cells([inst.getMaster().getName() for inst in block.getInsts()
                                 if not inst.getMaster().isBlock()])

    if not any(inst.getName().startswith("clkbuf") for inst in block.getInsts()):
        print(f"check_targets: N/A clock targets at {args.session}: no clock tree in this database")
        return failures

    os.environ["CHEST_MODE"] = "func"
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {args.sdc}")
    tcl("set_propagated_clock [all_clocks]")
    if args.spef:
        tcl(f"read_spef {args.spef}")
    else:
        tcl(f"source {PLATFORM / 'setRC.tcl'}")
        tcl("estimate_parasitics -placement")

    at_ports = port_registers(block)

    # odb keeps the brackets of an instance name escaped, and the timer gives them plain
    tcl("proc checks_names {objects} { join [lmap object $objects { get_full_name $object }] \\n }")
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    timing = openroad.Timing(design)
    arrivals = {}
    for clock in CLOCKS:
        arrivals[clock] = {}
        for pin in tcl(f"checks_names [all_registers -clock {clock} -clock_pins]").splitlines():
            name, _, terminal = pin.rpartition("/")
            inst = instances.get(name)
            iterm = inst.findITerm(terminal) if inst else None
            if iterm is None or inst.getMaster().isBlock():
                continue
            arrival = timing.getPinArrival(iterm, openroad.Timing.Rise, openroad.Timing.Max)
            arrivals[clock][name] = arrival * 1e12 if abs(arrival) < 1e-6 else arrival

    for clock, period in CLOCKS.items():
        sinks = arrivals[clock]
        if not sinks:
            print(f"check_targets: FAIL clock {clock} at {args.session}: no register clock pin found")
            failures += 1
            continue
        mean = sum(sinks.values()) / len(sinks)
        spread = max(sinks.values()) - min(sinks.values())
        print(f"check_targets: figure {clock} {args.session}: {len(sinks)} registers, insertion delay mean "
              f"{mean:.1f} ps, min {min(sinks.values()):.1f}, max {max(sinks.values()):.1f}, skew {spread:.1f} ps")
        ported = {name: value for name, value in sinks.items() if name in at_ports}
        bar = max(PORT_SKEW_SHARE * period, PORT_SKEW_LEAST_PS)
        if not ported:
            print(f"check_targets: FAIL port_skew {clock} at {args.session}: no port register found")
            failures += 1
            continue
        worst = max(ported, key=lambda name: abs(ported[name] - mean))
        off = abs(ported[worst] - mean)
        over = sum(abs(value - mean) > bar for value in ported.values())
        verdict = "PASS" if off <= bar else "FAIL"
        failures += verdict == "FAIL"
        print(f"check_targets: {verdict} port_skew {clock} at {args.session}: {off:.1f} ps from the mean "
              f"(at most {bar:.1f}); {worst} at {ported[worst]:.1f}; {over} of {len(ported)} port registers over")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Prints one PASS or FAIL line per target: SLVT share, cell "
                                     "count and, on a database with a clock tree, port register skew at each corner.")
    parser.add_argument("design", nargs="?", type=Path, help="an OpenROAD database (.odb) or a netlist (.v)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/chest.sdc")
    parser.add_argument("--spef", type=Path, help="parasitics of a routed database, else estimated from placement")
    parser.add_argument("--fake-slvt", action="store_true", help="check a generated SLVT-heavy netlist (must fail)")
    parser.add_argument("--session", choices=CORNERS, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.session:
        return 1 if session(args) else 0

    if args.fake_slvt:
        args.design = fake_slvt_netlist()
    if not args.design or not args.design.exists():
        print(f"check_targets: FAIL no design ({args.design})")
        return 1
    print(f"check_targets: {args.design}")

    if args.design.suffix != ".odb":
        failures = judge_cells(masters_of_netlist(args.design))
        print("check_targets: N/A clock targets: a netlist has no clock tree")
        return 1 if failures else 0

    failures = 0
    WORK.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", str(Path(__file__).resolve()),
                   str(args.design.resolve()), "--session", corner, "--sdc", str(args.sdc.resolve())]
        if args.spef:
            command += ["--spef", str(args.spef.resolve())]
        result = subprocess.run(command, capture_output=True, text=True)
        (WORK / f"{args.design.stem}_{corner}.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("check_targets:")]
        for line in lines:
            print(line)
        if result.returncode or not lines:
            failures += 1
            if not lines:
                print(f"check_targets: FAIL the {corner} session stopped (see {WORK})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
