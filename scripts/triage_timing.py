#!/usr/bin/env python3
"""Sums the paths that flow/placed_timing.tcl wrote: worst slack and TNS per corner, check and clock, the worst
setup paths grouped by unit and by start and end register (the failing ones by unit, or the worst when none fails),
and the failing hold endpoints by unit and by pin.

Usage: triage_timing.py PATHS.tsv [count]
"""
import csv
import re
import sys
from collections import Counter


def unit(pin):
    match = re.match(r"(u_\w+)/", pin)
    return match.group(1) if match else "top"


def register(pin):
    """The register or port of a pin, with bit indices folded so that a bus counts once."""
    name = re.sub(r"/[A-Z]+[0-9]*$", "", pin)
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name)


def main():
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    summary = {}
    for row in rows:
        slack = float(row["slack_ps"])
        key = (row["corner"], row["check"], row["clock"])
        worst, total, failing = summary.get(key, (slack, 0.0, 0))
        summary[key] = (min(worst, slack), total + min(slack, 0.0), failing + (slack < 0))
    print(f"{'corner':6} {'check':5} {'clock':8} {'worst ps':>9} {'TNS ps':>11} {'failing':>8}")
    for (corner, check, clock), (worst, total, failing) in sorted(summary.items()):
        print(f"{corner:6} {check:5} {clock:8} {worst:9.1f} {total:11.1f} {failing:8d}")

    for corner in ("slow", "fast"):
        setup = sorted((row for row in rows if row["corner"] == corner and row["check"] == "setup"),
                       key=lambda row: float(row["slack_ps"]))
        worst = setup[:count]
        failing = [row for row in setup if float(row["slack_ps"]) < 0] or worst
        print(f"\n{corner}: {len(worst)} worst setup paths")
        for row in worst:
            print(f"  {float(row['slack_ps']):7.1f}  {row['startpoint']} -> {row['endpoint']}")
        print(f"{corner}: {'failing' if failing is not worst else 'worst'} setup endpoints by unit of start -> end")
        for (start, end), number in Counter((unit(r["startpoint"]), unit(r["endpoint"])) for r in failing).most_common():
            print(f"  {number:6d}  {start} -> {end}")
        print(f"{corner}: worst setup paths by start and end register")
        pairs = Counter((register(r["startpoint"]), register(r["endpoint"])) for r in worst)
        for (start, end), number in pairs.most_common():
            print(f"  {number:3d}  {start} -> {end}")

        hold = [row for row in rows if row["corner"] == corner and row["check"] == "hold" and float(row["slack_ps"]) < 0]
        if hold:
            print(f"{corner}: failing hold endpoints by unit of start -> end, and by end pin")
            for (start, end), number in Counter((unit(r["startpoint"]), unit(r["endpoint"])) for r in hold).most_common(count):
                print(f"  {number:6d}  {start} -> {end}")
            for pin, number in Counter(re.sub(r".*/", "", r["endpoint"]) for r in hold).most_common(5):
                print(f"  {number:6d}  {pin}")


if __name__ == "__main__":
    main()
