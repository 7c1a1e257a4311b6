#!/usr/bin/env python3
"""Holds a chest database to the Vt mix: SLVT on at most 25% of the cells, clock cells LVT, and flops LVT but for
those that the hold ECO swapped to their RVT twins, which its report names.

Run inside OpenROAD: openroad -python -exit -no_init scripts/check_vt.py DATABASE [HOLD_ECO_REPORT]
"""
import re
import sys
from collections import Counter

import odb

SLVT_SHARE = 0.25
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    swapped = set()
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as report:
            for line in report:
                fields = line.split()
                if len(fields) >= 4 and fields[0] == "swapped":
                    if not fields[3].endswith("_ASAP7_75t_R"):
                        sys.exit(f"check_vt: FAIL unparsed hold ECO line: {line.strip()}")
                    swapped.add(fields[1])
        print(f"check_vt: {len(swapped)} flops swapped to RVT by the hold ECO")

    flavours = Counter()
    failures = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if not match:
            continue
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
        flavours[flavour] += 1
        clocked = re.match(r"(DFF|SDF|ICG|DHL|DLL)", master.getName()) or re.match(r"clk(buf|load|_)", inst.getName())
        # The report gives timing names, which have no escapes before a register's brackets.
        plain = inst.getName().replace("\\", "")
        if clocked and flavour != "LVT" and not (flavour == "RVT" and plain in swapped):
            failures.append(f"{inst.getName()} ({master.getName()}) is a flop or clock cell but not LVT")
        if plain in swapped and flavour != "RVT":
            failures.append(f"{inst.getName()} ({master.getName()}) was swapped to RVT by the hold ECO but is not")

    total = sum(flavours.values())
    share = flavours["SLVT"] / total if total else 0.0
    print("check_vt: " + ", ".join(f"{name} {count} ({100 * count / total:.1f}%)" for name, count in sorted(flavours.items())))
    if share > SLVT_SHARE:
        failures.append(f"SLVT on {100 * share:.1f}% of the cells, more than {100 * SLVT_SHARE:.0f}%")
    for message in failures[:20]:
        print(f"check_vt: FAIL {message}")
    if len(failures) > 20:
        print(f"check_vt: FAIL and {len(failures) - 20} more")
    print(f"check_vt: {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
