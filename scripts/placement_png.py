#!/usr/bin/env python3
# Placement picture from a routed nextpnr netlist

import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

TILE = 5
COLUMNS = 127
ROWS = 96
SCALE = 2
LEGEND_WIDTH = 330

BACKGROUND = (16, 16, 16)
EMPTY_TILE = (40, 40, 40)
OUTLINE = (255, 255, 255)
TEXT = (230, 230, 230)

# Units of the picture, in legend order, with the instance pattern of each
UNITS = [
    ("link port face 0", (230, 25, 75), r"^g_face\[0\]\.u_link$"),
    ("link port face 1", (245, 130, 48), r"^g_face\[1\]\.u_link$"),
    ("link port face 2", (255, 225, 25), r"^g_face\[2\]\.u_link$"),
    ("link port face 3", (210, 245, 60), r"^g_face\[3\]\.u_link$"),
    ("link port face 4", (250, 190, 212), r"^g_face\[4\]\.u_link$"),
    ("link port face 5", (170, 110, 40), r"^g_face\[5\]\.u_link$"),
    ("receive buffers", (60, 180, 75), r"\.u_buffer$"),
    ("filters", (0, 130, 200), r"\.u_filter$"),
    ("home store", (145, 30, 180), r"^u_home$"),
    ("output port", (70, 240, 240), r"^u_output$"),
    ("host port", (240, 50, 230), r"^u_host$"),
    ("registers", (128, 0, 0), r"^u_(core_)?regist"),
    ("snapshot unit", (255, 250, 200), r"^u_snap"),
    ("clocks and supervisor", (0, 0, 128), r"^u_(clock_gen|supervisor)$"),
    ("compute bus ports", (0, 128, 128), r"^u_cbus_"),
    ("stream slices", (170, 255, 195), r"_slice$"),
]
OTHER = ("top level and other", (128, 128, 128))

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/(\w+?)(?:\.(\w+))?$")

# 5 x 7 glyphs, one byte per column with the top row in bit 0
FONT = {
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", " ": "0000000000", "-": "0808080808", ",": "0050300000", ".": "0060600000",
    "(": "001c224100", ")": "0041221c00", "/": "2010080402",
}


def unit_of(name):
    parts = [part for part in name.split(".")[:-1]]
    path = []
    for part in parts:
        path.append(part)
        if part.startswith("u_"):
            instance = ".".join(path)
            for label, colour, pattern in UNITS:
                if re.search(pattern, instance):
                    return label
            return OTHER[0]
    return OTHER[0]


def spot_of(site, element):
    """Position of a BEL inside its tile, as (column, row) in a 4 x 4 grid."""
    if site.startswith("SLICE"):
        column = "ABCD".index(site[-1])
        row = {"K0": 0, "K1": 1, "FF0": 2, "FF1": 3}.get(element or "", 0)
        return column, row
    return 1, 1


def draw_text(image, x, y, text, colour, scale):
    for character in text.upper():
        glyph = bytes.fromhex(FONT.get(character, FONT["-"]))
        for column, bits in enumerate(glyph):
            for row in range(7):
                if bits >> row & 1:
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--floorplan", help="floorplan summary of the run, whose rectangles are outlined")
    args = parser.parse_args()

    print(f"placement: reading {args.routed}")
    netlist = json.load(open(args.routed))
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("placement: no single top module in the netlist", file=sys.stderr)
        return 1
    cells = tops[0]["cells"]

    # collect the placed cells by unit
    placed = []
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL_PATTERN.match(bel or "")
        if not match:
            unplaced += 1
            continue
        x, y, site, element = int(match.group(1)), int(match.group(2)), match.group(3), match.group(4)
        placed.append((x, y, site, element, unit_of(name)))
    if not placed:
        print("placement: no cell has a NEXTPNR_BEL attribute", file=sys.stderr)
        return 1
    colours = {label: colour for label, colour, _ in UNITS}
    colours[OTHER[0]] = OTHER[1]
    counts = {}
    for entry in placed:
        counts[entry[4]] = counts.get(entry[4], 0) + 1

    # draw every placed BEL as one pixel of its tile
    die = np.empty((ROWS * TILE, COLUMNS * TILE, 3), dtype=np.uint8)
    die[:, :] = BACKGROUND
    for x in range(COLUMNS):
        for y in range(ROWS):
            die[y * TILE:y * TILE + TILE - 1, x * TILE:x * TILE + TILE - 1] = EMPTY_TILE
    for x, y, site, element, unit in placed:
        if x >= COLUMNS or y >= ROWS:
            continue
        column, row = spot_of(site, element)
        die[y * TILE + row, x * TILE + column] = colours[unit]

    # outline the floorplan rectangles
    regions = 0
    if args.floorplan:
        for line in open(args.floorplan):
            fields = line.split()
            if len(fields) < 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            left, top, right, bottom = x0 * TILE, y0 * TILE, (x1 + 1) * TILE - 1, (y1 + 1) * TILE - 1
            die[top, left:right + 1] = OUTLINE
            die[bottom, left:right + 1] = OUTLINE
            die[top:bottom + 1, left] = OUTLINE
            die[top:bottom + 1, right] = OUTLINE
            regions += 1

    # scale the die up and put the legend beside it
    die = die.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    image = np.empty((die.shape[0], die.shape[1] + LEGEND_WIDTH, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    image[:, :die.shape[1]] = die
    x, y = die.shape[1] + 12, 12
    legend = [(label, colour) for label, colour, _ in UNITS] + [OTHER]
    if regions:
        legend.append(("floorplan", OUTLINE))
    for label, colour in legend:
        image[y:y + 14, x:x + 14] = colour
        draw_text(image, x + 22, y, label, TEXT, 2)
        y += 24

    write_png(args.png, image)
    print(f"placement: {len(placed)} placed cells, {unplaced} without a BEL, {regions} floorplan rectangles, written to {args.png}")
    print("placement: legend (unit, cells, colour)")
    for label, colour in legend:
        red, green, blue = colour
        print(f"  {label:<24} {counts.get(label, 0):>7}  #{red:02x}{green:02x}{blue:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
