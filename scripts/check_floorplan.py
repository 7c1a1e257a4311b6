#!/usr/bin/env python3
"""Holds a placed chest database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit -no_init scripts/check_floorplan.py DATABASE flow/config.mk [global|final]

With 'global' the database comes from global placement, where other cells still overlap macros and the region, so
only the association cells' own place is judged there. The starting utilization is judged there too. With 'final'
the database is routed, and its utilization, which repair and hold buffers have raised, is printed but not judged,
since the specification sets only the starting figure.
"""
import re
import sys

import odb

ASPECT = 1.4
UTILIZATION = (0.50, 0.62)
GRID = 0.048          # macro bottom edges on the M4 track grid
FLUSH = 0.05          # a macro this close to a core edge counts as flush
REGION_FILL = 0.60     # density cap of the association region
CORE_CHAINS = 15
REGISTER_CHAINS = 1
SIDES = [
    (r"est_", "west", "M4"),
    (r"rec_", "east", "M4"),
    (r"(desc_|reg_|clk_|rst_|scan_|test_mode)", "south", "M5"),
]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def box_of(rect, block):
    return [microns(v, block) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def check_outline(block, settings):
    die = box_of(block.getDieArea(), block)
    core = box_of(block.getCoreArea(), block)
    expected_die = [float(v) for v in settings["DIE_AREA"].split()]
    expected_core = [float(v) for v in settings["CORE_AREA"].split()]
    check(all(abs(a - b) < 0.001 for a, b in zip(die, expected_die)), f"die {die} is not DIE_AREA {expected_die}")
    check(all(abs(a - b) < 0.001 for a, b in zip(core, expected_core)), f"core {core} is not CORE_AREA {expected_core}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(ratio - ASPECT) < 0.01, f"die is {ratio:.3f} to 1, not {ASPECT} to 1 west to east")
    return die, core


def check_utilization(block, core, judged):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "CORE_TIEHIGH_DECAP"):
            continue
        area += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    used = area / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"check_floorplan: utilization {100 * used:.1f}% of the core")
    check(not judged or UTILIZATION[0] <= used <= UTILIZATION[1],
          f"utilization {100 * used:.1f}% is outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    expected = {"fakeram_256x64": 16, "fakeregfile_128x64": 1, "fakeregfile_64x64": 1, "fakeram7_256x32": 2}
    for name, count in expected.items():
        check(counts.get(name, 0) == count, f"{counts.get(name, 0)} instances of {name}, not {count}")
    check(counts.get("fakeram7_64x256", 0) in (1, 2), "the track store needs one or two fakeram7_64x256")

    boxes = {}
    for inst in macros:
        name = inst.getName()
        box = box_of(inst.getBBox(), block)
        boxes[name] = box
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{name} leaves the core")
        check(abs(box[1] / GRID - round(box[1] / GRID)) < 1e-6, f"{name} bottom {box[1]} is off the M4 track grid")
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        at_north = abs(box[3] - core[3]) < FLUSH
        at_south = abs(box[1] - core[1]) < FLUSH
        if master == "fakeram_256x64":
            match = re.search(r"g_row\\?\[(\d)\\?\].*g_macro\\?\[(\d)\\?\]", name)
            check(match is not None, f"{name} names no row and slot")
            if match:
                half, slot = int(match.group(1)), int(match.group(2))
                check(at_north if half == 0 else at_south, f"{name} is not flush with the {'north' if half == 0 else 'south'} edge")
                want = "MY" if slot % 2 == 0 else "R0"
                check(orient == want, f"{name} is {orient}, its pins must face its pair's channel ({want})")
        elif master.startswith("fakeregfile"):
            check(abs(box[0] - core[0]) < FLUSH and (at_north or at_south), f"{name} is not in a west corner")
            check(orient == "MY", f"{name} is {orient}, its pins must face east (MY)")
        elif master == "fakeram7_256x32":
            check(abs(box[2] - core[2]) < FLUSH and (at_north or at_south), f"{name} is not in an east corner")
            check(orient == "R0", f"{name} is {orient}, its pins must face west (R0)")
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        for second in names[i + 1:]:
            b = boxes[second]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > 0.001 and min(a[3], b[3]) - max(a[1], b[1]) > 0.001
            check(not overlap, f"{first} overlaps {second}")
    return boxes


def check_keepouts(block, boxes, legal):
    region = block.findRegion("assoc_region")
    check(region is not None, "no region assoc_region")
    if region is None:
        return
    fence = box_of(region.getBoundaries()[0], block)
    for name, macro in boxes.items():
        overlap = min(fence[2], macro[2]) > max(fence[0], macro[0]) and min(fence[3], macro[3]) > max(fence[1], macro[1])
        check(not overlap, f"assoc_region overlaps {name}")

    # Every association cell, buffers of the placer and the repairs included, belongs to the region and lies in it
    members = outside = ungrouped = 0
    area = 0.0
    for inst in block.getInsts():
        if not inst.getName().startswith("u_assoc/"):
            continue
        members += 1
        ungrouped += inst.getGroup() is None
        master = inst.getMaster()
        area += microns(master.getWidth(), block) * microns(master.getHeight(), block)
        box = box_of(inst.getBBox(), block)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        outside += not (fence[0] <= x <= fence[2] and fence[1] <= y <= fence[3])
    fill = area / ((fence[2] - fence[0]) * (fence[3] - fence[1]))
    print(f"check_floorplan: assoc_region {fence[2] - fence[0]:.2f} x {fence[3] - fence[1]:.2f} um, "
          f"{members} cells filling {100 * fill:.1f}%")
    check(members > 0, "no association cell")
    check(ungrouped == 0, f"{ungrouped} association cells are not in assoc_group")
    check(outside == 0, f"{outside} association cells lie outside assoc_region")
    check(fill <= REGION_FILL, f"association cells fill {100 * fill:.1f}% of assoc_region, more than "
          f"{100 * REGION_FILL:.0f}%")
    if not legal:
        print("check_floorplan: other cells against macros and the region not judged before legalization")
        return

    inside = strangers = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), block)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for macro in boxes.values():
            if macro[0] < x < macro[2] and macro[1] < y < macro[3]:
                inside += 1
                break
        # Taps, fill and decap cells are laid everywhere and carry no logic
        physical = inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER")
        if not inst.getName().startswith("u_assoc/") and not inst.isFixed() and not physical:
            strangers += fence[0] <= x <= fence[2] and fence[1] <= y <= fence[3]
    check(inside == 0, f"{inside} cells sit on macros")
    check(strangers == 0, f"{strangers} other cells lie inside assoc_region")


def check_pins(block, die):
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        check(len(pins) > 0, f"pin {name} is not placed")
        if not pins:
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        x0, y0, x1, y1 = box_of(shape, block)
        side = {x0 <= die[0] + 0.001: "west", x1 >= die[2] - 0.001: "east",
                y0 <= die[1] + 0.001: "south", y1 >= die[3] - 0.001: "north"}.get(True, "inside")
        for pattern, want_side, want_layer in SIDES:
            if re.match(pattern, name):
                check(side == want_side and layer == want_layer,
                      f"pin {name} is on the {side} side on {layer}, not {want_side} on {want_layer}")
                break
        else:
            failures.append(f"pin {name} belongs to no side")


def clock_domains(block):
    domains = {}
    for port in ("clk_core", "clk_reg"):
        pending = [block.findBTerm(port).getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if re.match(r"(DFF|SDF)", master):
                    domains[inst.getName()] = port
                elif re.match(r"(ICG|BUF|INV|CKINV|HB)", master):
                    pending += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
    return domains


def through_buffers(net, forward):
    """The net beyond the port's buffer, in the direction of the chain."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            continue
        if forward and iterm.isInputSignal():
            return inst.findITerm("Y").getNet()
        if not forward and iterm.isOutputSignal():
            return inst.findITerm("A").getNet()
    return net


def next_in_chain(net, end, depth=0):
    """The next scan input after a net, through the hold buffers that repair puts in front of it, or "end"."""
    if net.getName() == end.getName():
        return "end"
    inputs = [i for i in net.getITerms() if i.getMTerm().getName() == "SI"]
    if inputs:
        return inputs[0] if len(inputs) == 1 else None
    if depth == 8:
        return None
    for iterm in net.getITerms():
        if iterm.isInputSignal() and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
            found = next_in_chain(iterm.getInst().findITerm("Y").getNet(), end, depth + 1)
            if found is not None:
                return found
    return None


def check_chains(block):
    domains = clock_domains(block)
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    per_clock = {"clk_core": 0, "clk_reg": 0}
    for chain in range(CORE_CHAINS + REGISTER_CHAINS):
        net = through_buffers(block.findBTerm(f"scan_in[{chain}]").getNet(), True)
        end = through_buffers(block.findBTerm(f"scan_out[{chain}]").getNet(), False)
        length = 0
        clocks = set()
        reached = False
        while net is not None:
            following = next_in_chain(net, end)
            if following == "end":
                reached = True
            if following in (None, "end"):
                break
            inst = following.getInst()
            if inst.getName() in chained:
                break
            chained.add(inst.getName())
            clocks.add(domains.get(inst.getName(), "none"))
            length += 1
            net = inst.findITerm("QN").getNet()
        check(reached and length > 0, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        want = "clk_reg" if chain >= CORE_CHAINS else "clk_core"
        check(clocks == {want}, f"chain {chain} mixes or misses its clock: {sorted(clocks)}")
        if len(clocks) == 1:
            per_clock[clocks.pop()] += 1
        print(f"check_floorplan: chain {chain} has {length} flops")
    check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are in no chain")
    check(per_clock == {"clk_core": CORE_CHAINS, "clk_reg": REGISTER_CHAINS},
          f"chains per clock {per_clock}, not {CORE_CHAINS} and {REGISTER_CHAINS}")
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    for inst in plain:
        source = inst.findITerm("D").getNet()
        drivers = [i.getInst() for i in source.getITerms() if i.isOutputSignal()]
        while drivers and re.match(r"(BUF|INV|HB)", drivers[0].getMaster().getName()):
            source = drivers[0].findITerm("A").getNet()
            drivers = [i.getInst() for i in source.getITerms() if i.isOutputSignal()]
        foreign = drivers and domains.get(drivers[0].getName()) not in (None, domains.get(inst.getName()))
        check(foreign, f"{inst.getName()} stays a plain flop but is no synchronizer's first stage")


def check_layers(block, settings):
    check(settings.get("MIN_ROUTING_LAYER") == "M2", "signals must start at M2")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "signals must end at M7")
    supply_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
                check(shape.getTechLayer().getName() not in ("M8", "M9"), f"signal {net.getName()} uses M8 or M9")
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        check(layer in supply_layers, f"the grid has no {layer}")


def main():
    database_path, config_path = sys.argv[1], sys.argv[2]
    stage = sys.argv[3] if len(sys.argv) > 3 else "placed"
    legal = stage != "global"
    settings = read_config(config_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()

    die, core = check_outline(block, settings)
    check_utilization(block, core, stage != "final")
    boxes = check_macros(block, core)
    check_keepouts(block, boxes, legal)
    check_pins(block, die)
    check_chains(block)
    check_layers(block, settings)

    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    print(f"check_floorplan: {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
