#!/usr/bin/env python3
"""Congestion picture of a global route: edge usage per gcell from the route guides."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Preferred direction and track pitch in um of the signal layers
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}


def read_guides(path):
    """Rectangles per layer, in database units, of every net's guide."""
    rects = {layer: [] for layer in LAYERS}
    count = 0
    for line in Path(path).open():
        words = line.split()
        if len(words) == 5 and words[4] in rects:
            rects[words[4]].append([int(word) for word in words[:4]])
            count += 1
        elif len(words) == 5 and re.fullmatch(r"M\d+", words[4]):
            continue
        elif len(words) > 1:
            raise RuntimeError(f"unparsed guide line: {line.strip()}")
    if count == 0:
        raise RuntimeError(f"no guide rectangles in {path}")
    return {layer: np.array(found, dtype=np.int64).reshape(-1, 4) for layer, found in rects.items()}


def read_def(path, macro_sizes):
    """Die box and macro boxes in database units, and the units per micron."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise RuntimeError(f"no UNITS or DIEAREA in {path}")
    dbu = int(units.group(1))
    macros = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for _, master, x, y, orientation in re.findall(pattern, text):
        if master not in macro_sizes:
            continue
        width, height = (round(size * dbu) for size in macro_sizes[master])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + width, int(y) + height))
    return dbu, [int(value) for value in die.groups()], macros


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), flags=re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_overflow(path):
    """Centres of the gcell edges that the router reports over capacity."""
    text = Path(path).read_text()
    boxes = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not boxes:
        raise RuntimeError(f"unparsed congestion report {path}")
    return [((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, int(over)) for over, x0, y0, x1, y1 in boxes]


def edge_usage(rects, gcell, columns, rows, adjustment):
    """Worst ratio of wires to derated tracks over the edges of each gcell."""
    usage = np.zeros((rows, columns))
    for layer, (direction, pitch) in LAYERS.items():
        boxes = rects[layer]
        if not len(boxes):
            continue
        demand = np.zeros((rows, columns))
        column0, row0 = boxes[:, 0] // gcell, boxes[:, 1] // gcell
        column1, row1 = (boxes[:, 2] - 1) // gcell, (boxes[:, 3] - 1) // gcell
        for c0, r0, c1, r1 in zip(column0, row0, column1, row1):
            if direction == "H" and c1 > c0:
                demand[r0, c0:c1] += 1
            elif direction == "V" and r1 > r0:
                demand[r0:r1, c0] += 1
        capacity = gcell / 1000.0 / pitch * (1.0 - adjustment)
        usage = np.maximum(usage, demand / capacity)
    return usage


def colour(ratio):
    """Blue through green and yellow to red at full use; white above 100%."""
    stops = np.array([0.0, 0.4, 0.7, 0.9, 1.0])
    colours = np.array([[20, 20, 60], [30, 90, 200], [40, 190, 80], [240, 220, 40], [230, 40, 30]])
    channels = [np.interp(ratio, stops, colours[:, index]) for index in range(3)]
    image = np.stack(channels, axis=-1)
    image[ratio > 1.0] = [255, 255, 255]
    return image.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--report", required=True, help="congestion report of the same route")
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rects = read_guides(args.guide)
        dbu, die, macros = read_def(args.def_file, read_macro_sizes(args.lef))
        overflow = read_overflow(args.report)
    except (OSError, RuntimeError) as error:
        print(f"congestion map FAIL: {error}")
        return 1
    gcell = min(int(np.min(boxes[:, 2] - boxes[:, 0])) for boxes in rects.values() if len(boxes))
    if gcell <= 0 or any(len(boxes) and np.any((boxes[:, 0] % gcell) != 0) for boxes in rects.values()):
        print("congestion map FAIL: guides are not on one gcell grid")
        return 1
    columns, rows = -(-die[2] // gcell), -(-die[3] // gcell)
    usage = edge_usage(rects, gcell, columns, rows, args.adjustment)

    image = colour(usage)
    for x0, y0, x1, y1 in macros:
        image[y0 // gcell:(y1 - 1) // gcell + 1, [x0 // gcell, (x1 - 1) // gcell]] = [150, 150, 150]
        image[[y0 // gcell, (y1 - 1) // gcell], x0 // gcell:(x1 - 1) // gcell + 1] = [150, 150, 150]
    for x, y, _ in overflow:
        column, row = int(x * dbu) // gcell, int(y * dbu) // gcell
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = [255, 0, 255]
    image = np.repeat(np.repeat(image[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, image)

    full = usage > 1.0
    print(f"gcell {gcell / dbu:.2f} um, {columns} x {rows}; edges over the derated tracks in "
          f"{100.0 * full.mean():.2f}% of gcells, worst {100.0 * usage.max():.0f}%; "
          f"router's overflow {sum(over for _, _, over in overflow)} tracks in {len(overflow)} report entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
