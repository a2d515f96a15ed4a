#!/usr/bin/env python3

import argparse
import json
import re
import struct
import sys
import zlib

# Colour by kd_top instance, the same grouping as the floorplan regions.
OWNERS = [
    ("client[0].pause.", (40, 190, 200)),
    ("client[1].pause.", (40, 190, 200)),
    ("client[2].pause.", (40, 190, 200)),
    ("client[3].pause.", (40, 190, 200)),
    ("client[", (40, 110, 220)),
    ("wan[", (220, 60, 60)),
    ("egress_lane", (250, 170, 30)),
    ("ingress_lane", (60, 170, 80)),
    ("sa_table", (150, 60, 190)),
    ("stats", (200, 110, 200)),
    ("host", (20, 20, 20)),
    ("mdio", (20, 20, 20)),
    ("resets", (20, 20, 20)),
    ("clocks", (20, 20, 20)),
]
OTHER = (130, 130, 130)
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)
COLUMNS, ROWS = 128, 97
SCALE = 6


def colour_of(name):
    for prefix, colour in OWNERS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_png: expected one top module, found %d" % len(modules))
    cells = next(iter(modules.values()))["cells"]

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(0, height, SCALE):
        for x in range(width):
            pixels[y][x] = GRID
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            continue
        column, row, site = int(match.group(1)), int(match.group(2)), match.group(3)
        if column >= COLUMNS or row >= ROWS:
            continue
        offset = {"SLICEA": 0, "SLICEB": 1, "SLICEC": 2, "SLICED": 3}.get(site[:6], 4)
        colour = colour_of(name)
        x0 = column * SCALE + (offset % 2) * (SCALE // 2)
        y0 = row * SCALE + (offset // 2) * (SCALE // 2)
        size = SCALE if site.startswith(("DP16KD", "EBR")) else SCALE // 2
        for y in range(y0, min(y0 + size, height)):
            for x in range(x0, min(x0 + size, width)):
                pixels[y][x] = colour
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells in %s" % arguments.routed)
    write_png(arguments.png, pixels, width, height)
    print("placement_png: %d cells drawn into %s" % (placed, arguments.png))


if __name__ == "__main__":
    main()
