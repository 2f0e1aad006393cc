#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON as a small PNG with the floorplan regions."""

import argparse
import json
import re
import struct
import sys
import zlib

GROUPS = [
    ("lookup", re.compile(r"^u_lookup\."), (220, 50, 50)),
    ("ingress port", re.compile(r"^u_ingress\.g_port\["), (50, 110, 220)),
    ("ingress shared", re.compile(r"^u_ingress\."), (140, 180, 245)),
    ("egress port", re.compile(r"^u_egress\.g_port\["), (40, 150, 70)),
    ("egress shared", re.compile(r"^u_egress\."), (140, 215, 140)),
    ("mac", re.compile(r"^g_port\[\d\]\.u_mac\."), (235, 160, 30)),
    ("sram", re.compile(r"^u_sram\."), (150, 60, 190)),
    ("host", re.compile(r"^u_host\."), (20, 170, 180)),
]
OTHER = ("other", (120, 120, 120))
BACKGROUND = (250, 250, 250)
OUTLINE = (0, 0, 0)
TEXT = (30, 30, 30)
BEL = re.compile(r"X(\d+)/Y(\d+)/")
GRID = (127, 96)

# 3x5 capitals, one string of three columns per row
FONT = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "K": "101101110101101", "L": "100100100100111", "M": "101111111101101",
    "N": "110101101101101", "O": "010101101101010", "P": "110101110100100", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "X": "101101010101101",
    "0": "111101101101111", "1": "010110010010111", "2": "110001010100111", "3": "110001010001110",
    "4": "101101111001001", "5": "111100110001110", "6": "011100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001110", " ": "000000000000000",
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, size=2):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + column * size + dx] = TEXT
        x += 4 * size


def group_of(name):
    return next((label for label, pattern, _ in GROUPS if pattern.match(name)), OTHER[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--floorplan", help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed))
    modules = design["modules"]
    top = next((module for module in modules.values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0")), next(iter(modules.values())))
    regions = json.load(open(args.floorplan))["regions"] if args.floorplan else {}

    # CELLS PER TILE
    counts = {}
    tiles = {}
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        group = group_of(name)
        counts[group] = counts.get(group, 0) + 1
        tile = tiles.setdefault((int(match[1]), int(match[2])), {})
        tile[group] = tile.get(group, 0) + 1
    if not tiles:
        sys.exit("no placed cells found in " + args.routed)

    # DIE
    scale = args.scale
    colour = {label: fill for label, _, fill in GROUPS}
    colour[OTHER[0]] = OTHER[1]
    die_width = GRID[0] * scale
    legend_width = 190
    width = die_width + legend_width
    height = max(GRID[1] * scale, 14 * (len(GROUPS) + 2))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), groups in tiles.items():
        fill = colour[max(groups, key=groups.get)]
        for dy in range(scale):
            for dx in range(scale):
                pixels[y * scale + dy][x * scale + dx] = fill

    # REGION OUTLINES
    for rectangles in regions.values():
        for x0, y0, x1, y1 in rectangles:
            left, top_edge = x0 * scale, y0 * scale
            right, bottom = (x1 + 1) * scale - 1, (y1 + 1) * scale - 1
            for x in range(left, right + 1):
                pixels[top_edge][x] = OUTLINE
                pixels[bottom][x] = OUTLINE
            for y in range(top_edge, bottom + 1):
                pixels[y][left] = OUTLINE
                pixels[y][right] = OUTLINE

    # LEGEND
    y = 6
    for label, _, fill in GROUPS + [(OTHER[0], None, OTHER[1])]:
        for dy in range(10):
            for dx in range(10):
                pixels[y + dy][die_width + 8 + dx] = fill
        draw_text(pixels, die_width + 24, y, label)
        y += 14
    if regions:
        for x in range(die_width + 8, die_width + 18):
            pixels[y + 4][x] = OUTLINE
        draw_text(pixels, die_width + 24, y, "region")

    write_png(args.png, width, height, pixels)
    for group, count in sorted(counts.items()):
        print(f"{group}: {count} cells")


if __name__ == "__main__":
    main()
