#!/usr/bin/env python3
"""Picture of a placed block's spare cells, from its DEF: macros and hardened blocks in blue, other cells in
grey, spare cells in red, each group with a ring of the reach that the spare plan gives."""

import argparse
import math
import re
import struct
import zlib

SIZES = {}


def lef_sizes(paths):
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                SIZES[macro] = (float(words[1]), float(words[3]))


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--reach", type=float, default=25.0)
    args = parser.parse_args()
    lef_sizes(args.lef)

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height - int((y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale)))
        for y in range(top, bottom):
            for x in range(left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    groups = {}
    cells = []
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
        name, master, x, y, orient = found.groups()
        if master not in SIZES or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        w, h = SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = float(x) / units, float(y) / units
        cells.append((name, master, x, y, w, h))
        group = re.match(r"(spare_g\d+)_", name)
        if group:
            groups.setdefault(group.group(1), []).append((x + w / 2, y + h / 2))

    for name, master, x, y, w, h in cells:
        if w > 5 and h > 5:
            box(x, y, x + w, y + h, (150, 180, 230))
        elif not name.startswith("spare_g"):
            box(x, y, x + w, y + h, (200, 200, 200))
    for name, master, x, y, w, h in cells:
        if name.startswith("spare_g"):
            box(x - 0.3, y - 0.3, x + w + 0.3, y + h + 0.3, (220, 0, 0))
    for points in groups.values():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        for step in range(720):
            angle = step * math.pi / 360
            px = int((cx + args.reach * math.cos(angle) - die[0]) * scale)
            py = height - int((cy + args.reach * math.sin(angle) - die[1]) * scale)
            if 0 <= px < width and 0 <= py < height:
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((220, 0, 0))
    png(args.out, width, height, pixels)
    print(f"spares picture: {len(groups)} groups, {sum(len(p) for p in groups.values())} spare cells")


if __name__ == "__main__":
    main()
