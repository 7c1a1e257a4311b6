#!/usr/bin/env python3
"""Ten worst setup endpoints at SS and hold endpoints at FF in each mode, read from a sign-off run's timing facts,
and the routed association loop path, written as one short excerpt for runs/."""
import argparse
import sys
from pathlib import Path

CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))


def worst(facts, side, check, count):
    rows = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        if len(fields) < 7:
            raise SystemExit(f"path_excerpts: unparsed line in {facts}: {line}")
        rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"path_excerpts: no {check} slack in {facts}")
    return sorted(rows)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path, help="folder of a whole sign-off run")
    parser.add_argument("loop_log", type=Path, help="log of flow/report_assoc_loop.tcl")
    parser.add_argument("output", type=Path)
    parser.add_argument("--source", required=True, help="commit and run that made the database")
    args = parser.parse_args()

    lines = [f"Worst endpoints of {args.source}, from the sign-off run in {args.signoff_out.name}/timing.", ""]
    for mode in ("func", "shift"):
        for corner, side, check in CHECKS:
            facts = args.signoff_out / "timing" / mode / corner / "sta.tsv"
            if not facts.exists():
                raise SystemExit(f"path_excerpts: {facts} is missing")
            lines.append(f"{check} in mode {mode} at {corner}, slack in ps, endpoint, startpoint")
            for slack, end, start in worst(facts, side, check, 10):
                lines.append(f"  {1000 * slack:8.1f}  {end}  {start}")
            lines.append("")

    text = args.loop_log.read_text()
    start = text.find("Startpoint:")
    end = text.find("slack", start)
    if "report_assoc_loop:" not in text or start < 0 or end < 0:
        raise SystemExit(f"path_excerpts: no association loop path in {args.loop_log}")
    lines.append("Association loop in mode func at SS (flow/report_assoc_loop.tcl with the run's SS parasitics)")
    lines.extend("  " + line for line in text[start:text.find("\n", end)].splitlines())
    args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
