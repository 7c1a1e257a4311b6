#!/usr/bin/env python3
"""Register inputs that a whole sign-off run finds within a hold margin at any corner and mode, and that have the
setup slack to take a delay cell. Writes the list that flow/eco_hold.tcl reads."""
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def slacks(facts, side, check):
    found = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        if len(fields) < 7:
            raise SystemExit(f"hold_endpoints: unparsed line in {facts}: {line}")
        found[fields[5]] = min(float(fields[4]), found.get(fields[5], float("inf")))
    if not found:
        raise SystemExit(f"hold_endpoints: no {check} slack in {facts}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path, help="folder of a whole sign-off run")
    parser.add_argument("output", type=Path)
    parser.add_argument("--source", required=True, help="commit and run that made the database")
    parser.add_argument("--hold-margin-ps", type=float, default=5.0)
    parser.add_argument("--setup-needed-ps", type=float, default=60.0)
    args = parser.parse_args()

    hold = {}
    setup = {}
    for mode in MODES:
        for corner in CORNERS:
            facts = args.signoff_out / "timing" / mode / corner / "sta.tsv"
            if not facts.exists():
                raise SystemExit(f"hold_endpoints: {facts} is missing")
            for pin, slack in slacks(facts, "min", "hold").items():
                hold[pin] = min(slack, hold.get(pin, float("inf")))
            if corner == "SS":
                for pin, slack in slacks(facts, "max", "setup").items():
                    setup[pin] = min(slack, setup.get(pin, float("inf")))

    chosen = []
    short = []
    for pin, slack in sorted(hold.items(), key=lambda item: item[1]):
        if 1000 * slack >= args.hold_margin_ps:
            break
        if "/" not in pin:
            raise SystemExit(f"hold_endpoints: {pin} is not a register input")
        if 1000 * setup.get(pin, float("inf")) < args.setup_needed_ps:
            short.append(pin)
        else:
            chosen.append((pin, slack))
    if short:
        raise SystemExit(f"hold_endpoints: {len(short)} inputs lack the setup slack for a delay cell, such as {short[0]}")

    lines = [f"# Written by scripts/hold_endpoints.py from the sign-off run of {args.source}: register inputs with",
             f"# less than {args.hold_margin_ps:g} ps of hold slack at any corner and mode, worst slack in ps first.",
             "# flow/eco_hold.tcl puts a delay cell in front of each."]
    lines += [f"{pin} {1000 * slack:.1f}" for pin, slack in chosen]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"hold_endpoints: {len(chosen)} inputs written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
