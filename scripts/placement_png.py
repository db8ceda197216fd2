#!/usr/bin/env python3

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# UNITS
# First match wins, so the delay generators come before the rest of a channel.
UNITS = [
    ("delay generators", r"^slice\.datapath\.channels\[\d+\]\.delays\.", (230, 60, 50)),
    ("gather and SRAM", r"^slice\.datapath\.channels\[\d+\]\.", (250, 170, 40)),
    ("pixel lanes", r"^slice\.datapath\.lanes\[\d+\]\.", (60, 160, 230)),
    ("plane scheduler", r"^slice\.datapath\.scheduler\.", (170, 90, 220)),
    ("accumulator", r"^slice\.datapath\.accumulator\.", (60, 200, 120)),
    ("link and speed bridge", r"^(link|slice\.(link_receiver|link_fifo|bridge|control))\.", (240, 240, 90)),
    ("host bridge and registers", r"^slice\.(host|frame_fifo|request_crossing|taken_crossing|registers)\.",
     (90, 230, 230)),
    ("trace and SDRAM", r"^slice\.(capture|trace_fifo|memory|readback_crossing|readback_fifo)\.",
     (240, 130, 190)),
]
OTHER = ("other", (200, 200, 200))
EMPTY = (40, 40, 48)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def unit_of(name):
    for label, pattern, _ in UNITS:
        if re.search(pattern, name):
            return label
    return OTHER[0]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a routed nextpnr-ecp5 design, one colour per unit.")
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--columns", type=int, default=126, help="tile columns of the device (LFE5U-85F)")
    parser.add_argument("--rows", type=int, default=95, help="tile rows of the device")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        print(f"placement_png: expected one top module, found {len(top)}")
        return 1
    cells = design["modules"][top[0]]["cells"]

    # Tile contents
    tiles = defaultdict(Counter)
    units = Counter()
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            print(f"placement_png: unreadable bel '{bel}' of {name}")
            return 1
        unit = unit_of(name)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        units[unit] += 1
    if not tiles:
        print("placement_png: no placed cell, the netlist was not written after placement")
        return 1
    if unplaced:
        print(f"placement_png: {unplaced} cells without a bel")
        return 1

    # Picture
    colours = {label: colour for label, _, colour in UNITS}
    colours[OTHER[0]] = OTHER[1]
    columns = max(args.columns, max(x for x, _ in tiles) + 1)
    rows = max(args.rows, max(y for _, y in tiles) + 1)
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(EMPTY * (width * height))
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for row in range(y * scale, (y + 1) * scale - 1):
            for column in range(x * scale, (x + 1) * scale - 1):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)

    for label, _, colour in UNITS + [(OTHER[0], None, OTHER[1])]:
        print(f"{label:28s} rgb{colour} {units[label]:7d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
