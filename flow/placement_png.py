#!/usr/bin/env python3
# Placement picture

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
SCALE = 4

# background by tile type
BACKGROUND = [
    (re.compile(r"EBR"), (250, 222, 222)),
    (re.compile(r"DSP"), (232, 222, 248)),
    (re.compile(r"^PI[CO]|PIO|IOLOGIC"), (214, 240, 214)),
    (re.compile(r"PLL"), (250, 240, 190)),
    (re.compile(r"^PLC"), (236, 236, 236)),
]
EMPTY = (255, 255, 255)

# placed cells by nextpnr cell type, with the count that saturates a tile
CELL_COLOURS = {
    "TRELLIS_COMB": ((40, 90, 200), 8),
    "TRELLIS_FF": ((40, 90, 200), 8),
    "TRELLIS_RAMW": ((40, 90, 200), 8),
    "DP16KD": ((200, 30, 30), 1),
    "MULT18X18D": ((120, 40, 170), 1),
    "ALU54B": ((120, 40, 170), 1),
    "TRELLIS_IO": ((20, 140, 40), 1),
    "IOLOGIC": ((20, 140, 40), 1),
    "SIOLOGIC": ((20, 140, 40), 1),
    "EHXPLLL": ((220, 150, 0), 1),
    "CLKDIVF": ((220, 150, 0), 1),
    "ECLKSYNCB": ((220, 150, 0), 1),
    "TRELLIS_ECLKBUF": ((220, 150, 0), 1),
    "DCCA": ((220, 150, 0), 1),
    "DCSC": ((220, 150, 0), 1),
    "ECLKBRIDGECS": ((220, 150, 0), 1),
}

# logic of the units named with --unit, in turn, and region outlines
UNIT_COLOURS = [(200, 40, 160), (0, 150, 150), (120, 80, 20)]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
OUTLINE = (0, 0, 0)


def load_grid():
    with open(TILEGRID) as handle:
        tiles = json.load(handle)
    background = {}
    rows = columns = 0
    for name in tiles:
        match = re.search(r"R(\d+)C(\d+):(\S+)", name)
        if not match:
            continue
        row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        rows, columns = max(rows, row + 1), max(columns, column + 1)
        for pattern, colour in BACKGROUND:
            if pattern.search(kind):
                current = background.get((row, column))
                if current is None or current == BACKGROUND[-1][1]:
                    background[(row, column)] = colour
                break
    return rows, columns, background


def load_placement(path, units=()):
    with open(path) as handle:
        design = json.load(handle)
    counts = collections.defaultdict(collections.Counter)
    placed = 0
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel or cell["type"] not in CELL_COLOURS:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                raise ValueError(f"unparsed BEL name {bel}")
            kind = cell["type"]
            for index, prefix in enumerate(units):
                if kind in LOGIC_TYPES and name.startswith(prefix):
                    kind = index
                    break
            counts[(int(match.group(2)), int(match.group(1)))][kind] += 1
            placed += 1
    if placed == 0:
        raise ValueError(f"no placed cells in {path}")
    return counts, placed


def blend(base, colour, weight):
    return tuple(int(round(b + (c - b) * weight)) for b, c in zip(base, colour))


def tile_colour(background, counts):
    colour = background
    for cell_type, count in counts.items():
        if isinstance(cell_type, int):
            target, saturation = UNIT_COLOURS[cell_type], 8
        else:
            target, saturation = CELL_COLOURS[cell_type]
        weight = 0.35 + 0.65 * min(1.0, count / saturation)
        colour = blend(colour, target, weight)
    return colour


def write_png(path, width, height, pixels, comment):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        for x in range(width):
            raw.extend(pixels[y][x])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\0" + comment.encode("ascii")))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw placed cells over the device grid")
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--unit", action="append", default=[],
                        help="cell name prefix whose logic gets its own colour (magenta, teal, brown in turn)")
    parser.add_argument("--box", action="append", default=[], help="X0,Y0,X1,Y1 outline, a region for example")
    arguments = parser.parse_args()
    if len(arguments.unit) > len(UNIT_COLOURS):
        print(f"placement_png: FAIL at most {len(UNIT_COLOURS)} units")
        return 1
    boxes = []
    for text in arguments.box:
        try:
            x0, y0, x1, y1 = (int(value) for value in text.split(","))
        except ValueError:
            print(f"placement_png: FAIL box {text} is not X0,Y0,X1,Y1")
            return 1
        boxes.append((x0, y0, x1, y1))

    try:
        print(f"placement_png: reading {TILEGRID}")
        rows, columns, background = load_grid()
        print(f"placement_png: reading {arguments.routed}")
        counts, placed = load_placement(arguments.routed, arguments.unit)
    except (OSError, KeyError, ValueError) as error:
        print(f"placement_png: FAIL {error}")
        return 1

    width, height = columns * SCALE, rows * SCALE
    pixels = [[EMPTY] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            colour = background.get((row, column), EMPTY)
            if (row, column) in counts:
                colour = tile_colour(colour, counts[(row, column)])
            for dy in range(SCALE):
                line = pixels[row * SCALE + dy]
                for dx in range(SCALE):
                    line[column * SCALE + dx] = colour

    # outline each box on the edge tiles' outer pixels
    for x0, y0, x1, y1 in boxes:
        left, top = x0 * SCALE, y0 * SCALE
        right, bottom = min(width, (x1 + 1) * SCALE) - 1, min(height, (y1 + 1) * SCALE) - 1
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = OUTLINE
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = OUTLINE

    comment = "Generated by flow/placement_png.py from " + os.path.basename(os.path.dirname(
        os.path.abspath(arguments.routed))) + "/" + os.path.basename(arguments.routed)
    write_png(arguments.png, width, height, pixels, comment)
    print(f"placement_png: {placed} cells on {len(counts)} tiles, {width} x {height} pixels, "
          f"wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
