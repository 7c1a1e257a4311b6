#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_sim import MACRO_MODELS, ROOT, WORK, cell_models, netlist_from_odb, simulate  # noqa: E402

CHAINS = 16
PATTERN_BITS = 64                        # bits checked at each output once the chain is full
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
PASS_THROUGH = {
    "BUF": ("A", "Y", False),
    "HB": ("A", "Y", False),
    "INV": ("A", "Y", True),
    "DHL": ("D", "Q", False),
    "DLL": ("D", "Q", False),
}


# NETLIST
class Netlist:
    """A flat gate-level netlist: cells with their pin connections, and the loads of each net."""

    def __init__(self, text):
        top = re.search(r"^module\s+chest\b.*?^endmodule", text, re.S | re.M)
        if not top:
            raise SystemExit("scan_shift: FAIL no module chest in the netlist")
        body = top.group(0)
        if len(re.findall(r"^module\s", text, re.M)) > 1:
            raise SystemExit("scan_shift: FAIL the netlist is hierarchical; write it flat from the database")
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                self.alias[self.net(assign.group(2))] = self.net(assign.group(1))
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not cell or cell.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: self.net(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3))}
            instance = self.net(cell.group(2))
            self.cells[instance] = (cell.group(1), pins)
            for pin, net in pins.items():
                self.loads[net].append((instance, pin))

    @staticmethod
    def net(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def kind(self, instance):
        master = self.cells[instance][0]
        return next((prefix for prefix in PASS_THROUGH if master.startswith(prefix)), None)


def trace_chains(netlist):
    """Follows each chain from its input port; returns per chain (flops, inversions) and the problems found."""
    chains = []
    problems = []
    visited = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        flops = []
        inverted = False
        while True:
            ends = []
            pending = [(net, inverted)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if netlist.alias.get(current) == target or current == target:
                    ends.append((None, parity))
                for instance, pin in netlist.loads.get(current, []):
                    master, pins = netlist.cells[instance]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        ends.append((instance, parity))
                        continue
                    kind = netlist.kind(instance)
                    if kind and pin == PASS_THROUGH[kind][0] and PASS_THROUGH[kind][1] in pins:
                        pending.append((pins[PASS_THROUGH[kind][1]], parity ^ PASS_THROUGH[kind][2]))
            if len(ends) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                found = ", ".join(instance or target for instance, _ in ends) or "nothing"
                problems.append(f"chain {index} {where} reaches {found}, not one next flop or its output")
                break
            instance, inverted = ends[0]
            if instance is None:
                break
            if instance in visited:
                problems.append(f"chain {index} reaches {instance} a second time")
                break
            visited.add(instance)
            flops.append(instance)
            inverted = not inverted
            net = netlist.cells[instance][1].get("QN")
            if net is None:
                problems.append(f"chain {index}: {instance} has no QN connection")
                break
        chains.append((flops, inverted))
    outside = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in visited]
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, such as {outside[0]}")
    return chains, problems


# BAD INPUTS
# Each breaks chain 0 in the middle, in a copy of the netlist, to show that the check fails.
def broken(text, netlist, chains, how):
    flops = chains[0][0]
    victim = flops[len(flops) // 2]
    name = re.escape(victim)
    if how == "link":
        # the flop's scan input is taken from its own output, which cuts the chain in two
        pattern = rf"((?:\\{name} |\b{name}\b)\s*\([^;]*?\.SI\()([^()]*)(\))"
        replacement = lambda match: match.group(1) + netlist_net(netlist, victim, "QN") + match.group(3)
    else:
        # the flop's scan enable is tied low, so it loads its functional input during shift
        pattern = rf"((?:\\{name} |\b{name}\b)\s*\([^;]*?\.SE\()([^()]*)(\))"
        replacement = lambda match: match.group(1) + "1'b0" + match.group(3)
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"scan_shift: FAIL could not break {victim}")
    print(f"scan_shift: bad input, {how} of {victim} broken in chain 0")
    return text


# CHAIN CONES
# Shift needs only the cells that feed the scan flops' SI, SE and CLK pins and the scan outputs. Functional inputs of
# the kept cells are left open: with SE high a scan flop ignores D, and an open enable leaves a clock gate on its
# test enable, so a missing scan_en still shows as X.
def output_pins(cells_path):
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", cells_path.read_text(), re.S | re.M):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:reg\s+)?([\w, ]+);", match.group(0), re.M)[0]
                                      .replace(" ", "").split(",")) if "output" in match.group(0) else set()
    return outputs


def chain_cone(text, netlist, outputs):
    drivers = {}
    for instance, (master, pins) in netlist.cells.items():
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = instance
    kept = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    pending += [source for source, target in netlist.alias.items() if target.startswith("scan_out[")]
    for instance, (master, pins) in netlist.cells.items():
        if SCAN_FLOP.match(master):
            pending += [pins[pin] for pin in ("SI", "SE", "CLK") if pin in pins]
    while pending:
        instance = drivers.get(pending.pop())
        if instance is None or instance in kept:
            continue
        kept.add(instance)
        master, pins = netlist.cells[instance]
        if SCAN_FLOP.match(master):
            inputs = ("SI", "SE", "CLK")
        elif master.startswith("ICG"):
            inputs = ("SE", "CLK")
        else:
            inputs = [pin for pin in pins if pin not in outputs.get(master, ())]
        pending += [pins[pin] for pin in inputs if pin in pins]

    top = re.search(r"^module\s+chest\b.*?^endmodule", text, re.S | re.M).group(0)
    statements = []
    for statement in top.split(";"):
        cell = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if cell and cell.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            if Netlist.net(cell.group(2)) not in kept:
                continue
        statements.append(statement)
    print(f"scan_shift: {len(kept)} of {len(netlist.cells)} cells feed the chains")
    return ";".join(statements)


def netlist_net(netlist, instance, pin):
    net = netlist.cells[instance][1][pin]
    return net if re.fullmatch(r"[\w\[\]]+", net) else f"\\{net} "


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched chest netlist and shifts a "
                                     "pattern through each in Icarus. Every bit must come out after the chain's "
                                     "length, inverted once per SDFH and inverter.")
    parser.add_argument("--netlist", type=Path, help="flat netlist of the stitched chest")
    parser.add_argument("--odb", type=Path, help="database after scan stitching (default: the flow's 3_3_place_gp)")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the chains' cones")
    parser.add_argument("--break", dest="breaks", choices=("link", "enable"), help="break chain 0 (must fail)")
    args = parser.parse_args()

    work = WORK / "scan"
    if args.netlist:
        netlist_path = args.netlist
    else:
        odb = args.odb or ROOT / "build/flow/results/asap7/chest/base/3_3_place_gp.odb"
        if not odb.exists():
            print(f"scan_shift: FAIL no database {odb}")
            return 1
        netlist_path = netlist_from_odb(odb.resolve(), work / (odb.stem + ".v"))
    print(f"scan_shift: netlist {netlist_path}")
    text = Path(netlist_path).read_text()
    netlist = Netlist(text)
    chains, problems = trace_chains(netlist)

    if args.breaks:
        text = broken(text, netlist, chains, args.breaks)
        netlist_path = work / f"broken_{args.breaks}.v"
        netlist_path.write_text(text)
        netlist = Netlist(text)
        chains, problems = trace_chains(netlist)

    for index, (flops, inverted) in enumerate(chains):
        print(f"scan_shift: chain {index} traced, {len(flops)} flops, output {'inverted' if inverted else 'true'}")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    if problems or not all(flops for flops, _ in chains):
        print("scan_shift: FAIL")
        return 1

    cells = cell_models(WORK / "cells/asap7_cells.v")
    if not args.full:
        netlist_path = work / f"{Path(netlist_path).stem}_chains.v"
        netlist_path.write_text(chain_cone(text, netlist, output_pins(cells)))
    bench = ROOT / "tests/scan/chest_scan_tb.sv"
    longest = max(len(flops) for flops, _ in chains)
    plusargs = [f"+cycles={longest + PATTERN_BITS}"]
    for index, (flops, inverted) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={int(inverted)}"]
    lines = simulate("scan_shift", [bench, cells, *MACRO_MODELS, netlist_path], "chest_scan_tb", plusargs,
                     work / "scan_shift.log")
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line)
    if "scan_shift: PASS" in lines and not any(line.startswith("scan_shift: FAIL") for line in lines):
        return 0
    if not any(line.startswith("scan_shift: ") for line in lines):
        print(f"scan_shift: FAIL the simulation printed no verdict (see {work / 'scan_shift.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
