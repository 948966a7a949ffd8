#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: macros dark, standard cells coloured by the unit that owns them."""
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

LEF_DIR = Path(sys.argv[4]) if len(sys.argv) > 4 else None
SCALE = 4.0

units = [
    (r"^(u_leaf_0|leaf_0)\.", (86, 156, 214)),
    (r"^(u_leaf_1|leaf_1)\.", (106, 190, 120)),
    (r"^(u_leaf_2|leaf_2)\.", (230, 160, 60)),
    (r"^(u_leaf_3|leaf_3)\.", (170, 120, 200)),
    (r"^u_level", (220, 50, 50)),
    (r"^u_crossing", (120, 30, 30)),
]
other = (150, 150, 150)
macro_colour = (40, 40, 40)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, png_path, lef_glob = sys.argv[1], sys.argv[2], sys.argv[3]
    sizes = lef_sizes(sorted(Path(lef_glob).parent.glob(Path(lef_glob).name)))
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for name, master, x, y, orient in pattern.findall(section):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x0, y0 = int(x) / dbu, int(y) / dbu
        name = name.replace("\\", "")
        if w > 10 and h > 10:
            colour = macro_colour
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            colour = next((c for pattern_text, c in units if re.search(pattern_text, name)), other)
        c0, c1 = int(x0 * SCALE), max(int((x0 + w) * SCALE), int(x0 * SCALE) + 1)
        r1, r0 = height - int(y0 * SCALE), height - max(int((y0 + h) * SCALE), int(y0 * SCALE) + 1)
        image[max(r0, 0):max(r1, 0), max(c0, 0):c1] = colour

    write_png(png_path, image)


if __name__ == "__main__":
    main()
