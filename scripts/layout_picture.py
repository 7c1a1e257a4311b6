#!/usr/bin/env python3
"""Draws a placed chest database as a small PNG: cells coloured by unit, macros in grey, the association region outlined.

Run inside OpenROAD: openroad -python -exit -no_init scripts/layout_picture.py DATABASE PICTURE.png [WIDTH]
"""
import struct
import sys
import zlib

import numpy
import odb

# Palette index, colour and the instance name prefix of each unit
UNITS = [
    ("u_intake/", (230, 159, 0)),
    ("u_fft/", (86, 180, 233)),
    ("u_detect/", (0, 158, 115)),
    ("u_assoc/", (213, 94, 0)),
    ("u_fit/", (0, 114, 178)),
    ("u_recon/", (204, 121, 167)),
    ("u_reorder/", (240, 228, 66)),
    ("u_regs/", (120, 60, 160)),
]
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
OTHER = (90, 90, 90)
MACRO = (150, 150, 150)
OUTLINE = (0, 0, 0)
PALETTE = [BACKGROUND, CORE, OTHER, MACRO, OUTLINE] + [colour for _, colour in UNITS]
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST")


def write_png(path, pixels, palette):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))
    pixels = numpy.zeros((height, width), dtype=numpy.uint8)

    def span(rect):
        x0 = int((rect.xMin() - die.xMin()) * scale)
        y0 = int((rect.yMin() - die.yMin()) * scale)
        x1 = max(x0 + 1, int(round((rect.xMax() - die.xMin()) * scale)))
        y1 = max(y0 + 1, int(round((rect.yMax() - die.yMin()) * scale)))
        return x0, y0, min(x1, width), min(y1, height)

    x0, y0, x1, y1 = span(block.getCoreArea())
    pixels[y0:y1, x0:x1] = 1

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.getType() in PHYSICAL or not inst.isPlaced():
            continue
        name = inst.getName()
        colour = 2
        for index, (prefix, _) in enumerate(UNITS):
            if name.startswith(prefix):
                colour = 5 + index
                break
        x0, y0, x1, y1 = span(inst.getBBox())
        pixels[y0:y1, x0:x1] = colour

    for inst in macros:
        x0, y0, x1, y1 = span(inst.getBBox())
        pixels[y0:y1, x0:x1] = 3
        pixels[y0:y1, [x0, x1 - 1]] = 4
        pixels[[y0, y1 - 1], x0:x1] = 4

    region = block.findRegion("assoc_region")
    if region is not None:
        for box in region.getBoundaries():
            x0, y0, x1, y1 = span(box)
            pixels[y0:y1, [x0, x1 - 1]] = 4
            pixels[[y0, y1 - 1], x0:x1] = 4

    write_png(picture, pixels, PALETTE)
    print(f"layout_picture: {width} x {height} px written to {picture}")


if __name__ == "__main__":
    main()
