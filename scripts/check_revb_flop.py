#!/usr/bin/env python3
import argparse
import re
import sys

import odb

FLOP = "u_regs/u_core.cfg_narrow_missed"
GATE = "u_regs/u_core.u_assoc_ctrl_gate.u_icg"
GATED = "u_regs/u_core.cfg_gate"
CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def plain(name):
    return name.replace("\\", "")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_gate(net):
    """The clock gate that drives a leaf net through buffers and inverters, and the nets on the way."""
    path = []
    while net is not None:
        path.append(net)
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, path
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            return driver, path
        if not re.match(r"^(BUF|CKINV|INV)", master):
            return None, path
        net = driver.findITerm("A").getNet()
    return None, path


def chains(block):
    """Each chain's flops in order, from its scan input port through SI and QN pins."""
    found = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            found.append([])
            continue
        net = bterm.getNet()
        flops = []
        seen = set()
        while net is not None:
            pending = [net]
            nxt = None
            while pending and nxt is None:
                current = pending.pop()
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                        nxt = inst
                        break
                    if PASS_THROUGH.match(master):
                        pending.append(output_net(inst))
            if nxt is None or nxt.getName() in seen:
                break
            seen.add(nxt.getName())
            flops.append(plain(nxt.getName()))
            net = nxt.findITerm("QN").getNet()
        found.append(flops)
    return found


def main():
    parser = argparse.ArgumentParser(description="Reports the clock-gate leaf and the scan chain of the revision B "
                                     "enable flop, and fails unless it shares both with the gate width's registers "
                                     "and the leaf already existed in the start database.")
    parser.add_argument("odb", help="revision B database")
    parser.add_argument("--start", help="revision A database that the ECO started from")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    problems = []

    flop = next((inst for inst in block.getInsts() if plain(inst.getName()).startswith(FLOP + "$")
                 or plain(inst.getName()) == FLOP), None)
    if flop is None:
        print(f"check_revb_flop: FAIL no register {FLOP} in {args.odb}")
        return 1
    name = plain(flop.getName())
    master = flop.getMaster().getName()
    if not master.startswith("SDFH"):
        problems.append(f"{name} is a {master}, not a scan flop")

    # CLOCK LEAF
    leaf = flop.findITerm("CLK").getNet()
    gate, path = clock_gate(leaf)
    gated = sorted(plain(iterm.getInst().getName()) for iterm in leaf.getITerms()
                   if iterm.isInputSignal() and plain(iterm.getInst().getName()).startswith(GATED))
    leaf_name = plain(leaf.getName())
    print(f"check_revb_flop: {name} ({master}) clocked by leaf {leaf_name}, "
          f"{len([i for i in leaf.getITerms() if i.isInputSignal()])} sinks, "
          f"gate {plain(gate.getName()) if gate else 'none'} through {len(path) - 1} buffers")
    if gate is None or plain(gate.getName()) != GATE:
        problems.append(f"the leaf is not driven by {GATE}")
    if not gated:
        problems.append(f"no {GATED} register shares the leaf")
    if args.start:
        start_db = odb.dbDatabase.create()
        odb.read_db(start_db, args.start)
        start_leaf = start_db.getChip().getBlock().findNet(leaf.getName())
        if start_leaf is None:
            problems.append(f"the leaf {leaf_name} is not in the start database")
        else:
            start_sinks = {plain(i.getInst().getName()) for i in start_leaf.getITerms() if i.isInputSignal()}
            if not set(gated) <= start_sinks:
                problems.append(f"the leaf's {GATED} registers are not its sinks in the start database")
            print(f"check_revb_flop: the leaf had {len(start_sinks)} sinks in the start database")

    # SCAN CHAIN
    holding = [(index, flops) for index, flops in enumerate(chains(block)) if name in flops]
    if not holding:
        problems.append(f"{name} is on no scan chain")
    else:
        index, flops = holding[0]
        position = flops.index(name)
        neighbours = [f for f in flops if f.startswith(GATED)]
        print(f"check_revb_flop: scan chain {index}, flop {position + 1} of {len(flops)}, after "
              f"{flops[position - 1] if position else 'scan_in'}; gate width registers on it: {len(neighbours)}")
        if not neighbours:
            problems.append(f"scan chain {index} holds no {GATED} register")

    for problem in problems:
        print(f"check_revb_flop: FAIL {problem}")
    if problems:
        return 1
    print("check_revb_flop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
