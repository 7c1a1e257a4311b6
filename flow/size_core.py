#!/usr/bin/env python3
"""Print DIE_AREA and CORE_AREA for config.mk from Yosys's area report of the synthesized netlist."""
import math
import re
import sys

UTILIZATION = 0.56   # cells and macros over the core
ASPECT = 1.4         # die width over height, long side west to east
MARGIN = 1.08        # core to die, four rows
ROW = 0.27
SITE = 0.054


def main():
    text = open(sys.argv[1]).read()
    match = re.search(r"Chip area for top module '\\chest': ([0-9.]+)", text)
    if not match:
        sys.exit("size_core: no area for the top module in " + sys.argv[1])
    area = float(match.group(1))
    core_area = area / UTILIZATION

    # (ASPECT * h - 2m) (h - 2m) = core area, for the die height h
    a = ASPECT
    b = -2 * MARGIN * (ASPECT + 1)
    c = 4 * MARGIN * MARGIN - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = round((die_height - 2 * MARGIN) / ROW) * ROW
    core_width = round((ASPECT * (core_height + 2 * MARGIN) - 2 * MARGIN) / SITE) * SITE
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN

    print(f"# cells and macros {area:.0f} um2, utilization {100 * area / (core_width * core_height):.1f}%, "
          f"die {die_width / die_height:.3f} to 1")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")


if __name__ == "__main__":
    main()
