#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON as a small PNG, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("u_lookup", (220, 50, 50)),
    ("u_ingress", (50, 110, 220)),
    ("u_egress", (40, 170, 80)),
    ("g_port", (230, 160, 30)),
    ("u_sram", (150, 60, 190)),
    ("u_host", (20, 170, 180)),
]
OTHER = (120, 120, 120)
BACKGROUND = (250, 250, 250)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.routed))
    modules = design["modules"]
    top = next(iter(modules.values()))
    counts = {}
    tiles = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        unit = next((label for label, _ in UNITS if name.startswith(label)), None)
        counts[unit] = counts.get(unit, 0) + 1
        tiles.setdefault((int(match[1]), int(match[2])), {}).setdefault(unit, 0)
        tiles[(int(match[1]), int(match[2]))][unit] += 1
    if not tiles:
        sys.exit("no placed cells found in " + args.routed)

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    colour = dict(UNITS)
    pixels = [[BACKGROUND] * (width * args.scale) for _ in range(height * args.scale)]
    for (x, y), units in tiles.items():
        unit = max(units, key=units.get)
        fill = colour.get(unit, OTHER)
        for dy in range(args.scale):
            for dx in range(args.scale):
                pixels[y * args.scale + dy][x * args.scale + dx] = fill
    write_png(args.png, width * args.scale, height * args.scale, pixels)
    for unit, count in sorted(counts.items(), key=lambda item: str(item[0])):
        print(f"{unit or 'other'}: {count} cells")


if __name__ == "__main__":
    main()
