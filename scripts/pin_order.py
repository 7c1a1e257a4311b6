#!/usr/bin/env python3
import sys

import odb

# West and east pins run south to north, south and north pins west to east
SIDES = ["west", "east", "south", "north"]


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def pin_shape(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def main():
    database_path, output_path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()

    pins = {side: [] for side in SIDES}
    errors = []
    for bterm in block.getBTerms():
        # Supply pins are the grid's straps where they meet the die edge, and follow the grid
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_shape(bterm)
        if box is None:
            errors.append(f"{bterm.getName()} has no shape")
            continue
        gaps = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        side = min(gaps, key=gaps.get)
        if gaps[side] != 0:
            errors.append(f"{bterm.getName()} lies {microns(gaps[side], block):.3f} um inside the {side} edge")
        x = microns((box.xMin() + box.xMax()) / 2, block)
        y = microns((box.yMin() + box.yMax()) / 2, block)
        along = y if side in ("west", "east") else x
        pins[side].append((along, bterm.getName(), bterm.getIoType().lower(), box.getTechLayer().getName(), x, y))

    with open(output_path, "w") as out:
        out.write(f"# Pin order of {block.getName()}, written by scripts/pin_order.py from {database_path.split('/')[-1]}\n")
        out.write(f"{'side':<6} {'order':>5} {'pin':<16} {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        for side in SIDES:
            for order, (_, name, direction, layer, x, y) in enumerate(sorted(pins[side]), 1):
                out.write(f"{side:<6} {order:>5} {name:<16} {direction:<9} {layer:<5} {x:>9.3f} {y:>9.3f}\n")

    counts = ", ".join(f"{side} {len(pins[side])}" for side in SIDES)
    print(f"pin_order: {counts} pins in {output_path}")
    for error in errors:
        print(f"pin_order: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
