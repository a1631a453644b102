#!/usr/bin/env python3
"""Map of a placed DEF with the spare cells marked, as a PNG."""
import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = lef_sizes(args.lef)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    spares = []
    cells = 0
    for name, master, x, y, _orient in COMPONENT.findall(text):
        if master not in sizes:
            sys.exit(f"{master} of {name} is in no LEF given")
        x, y = int(x) / units, int(y) / units
        cell_width, cell_height = sizes[master]
        if name.startswith(args.prefix):
            spares.append((x, y, x + cell_width, y + cell_height))
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif cell_height > 1.0:
            fill(x, y, x + cell_width, y + cell_height, (120, 170, 90))
        else:
            fill(x, y, x + cell_width, y + cell_height, (110, 110, 110))
        cells += 1
    if not spares:
        sys.exit(f"no cell named {args.prefix}* in {args.def_file}")

    # Each spare is drawn 2 um larger on every side, so that a cluster shows at this scale.
    for x0, y0, x1, y1 in spares:
        fill(x0 - 2, y0 - 2, x1 + 2, y1 + 2, (230, 40, 40))
    fill(0, 0, die[2], 0.3, (200, 200, 200))
    fill(0, die[3] - 0.3, die[2], die[3], (200, 200, 200))
    fill(0, 0, 0.3, die[3], (200, 200, 200))
    fill(die[2] - 0.3, 0, die[2], die[3], (200, 200, 200))
    write_png(args.out, width, height, pixels)
    print(f"{len(spares)} spare cells marked among {cells} others, {width} x {height} pixels")


if __name__ == "__main__":
    main()
