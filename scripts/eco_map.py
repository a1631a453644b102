#!/usr/bin/env python3
"""Close-up of an ECO's layout: the cells around its new wiring, the spares it took, and that wiring."""
import argparse
import re
import sys

from spare_map import COMPONENT, lef_sizes, write_png

LAYER_COLOURS = {"M1": (250, 220, 60), "M2": (70, 150, 255), "M3": (60, 220, 90)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_wiring(text, names):
    """Segments and vias of each named net, by layer, in DEF units."""
    wiring = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or match.group(1) not in names:
            continue
        name = match.group(1)
        segments = []
        for part in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = []
            last = [None, None]
            for x, y in POINT.findall(part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = [x, y]
                points.append((x, y))
            via = re.search(r"\)\s+(VIA\w+|\w+_VIA\w*|\S*via\S*)\s*$", part.strip(), re.I)
            segments.append((layer, points, via.group(1) if via else None))
        wiring[name] = segments
    missing = names - wiring.keys()
    if missing:
        sys.exit(f"nets not in the DEF: {', '.join(sorted(missing))}")
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--base", required=True, help="the base's DEF, whose wiring of the same nets is not drawn")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--nets", required=True, help="the ECO's list of routed nets, one per line, name second")
    parser.add_argument("--plan", required=True, help="the ECO's plan, with the spares it took")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--scale", type=float, default=16.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=3.0, help="microns around the nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.split()[1] for line in open(args.nets) if len(line.split()) >= 2}
    used = {words[1] for words in (line.split() for line in open(args.plan)) if len(words) > 2 and words[1].startswith(args.prefix)}
    if not names or not used:
        sys.exit("no nets or no spares in the ECO's lists")
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(args.lef)
    wiring = net_wiring(text, names)
    old = net_wiring(open(args.base).read(), names - {name for name in names if name.startswith("eco")})
    for name, segments in wiring.items():
        kept = {(layer, tuple(points), via) for layer, points, via in old.get(name, [])}
        wiring[name] = [segment for segment in segments if (segment[0], tuple(segment[1]), segment[2]) not in kept]

    # WINDOW
    xs = [x for segments in wiring.values() for _, points, _ in segments for x, _ in points]
    ys = [y for segments in wiring.values() for _, points, _ in segments for _, y in points]
    if not xs:
        sys.exit("the changed nets have no new wiring")
    x0 = min(xs) / units - args.margin
    y0 = min(ys) / units - args.margin
    x1 = max(xs) / units + args.margin
    y1 = max(ys) / units + args.margin
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(b"\x14\x14\x1e" * (width * height))

    def fill(bx0, by0, bx1, by1, colour):
        for y in range(max(0, int((by0 - y0) * args.scale)), min(height, int((by1 - y0) * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int((bx0 - x0) * args.scale)), min(width, int((bx1 - x0) * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # CELLS
    found = set()
    taken = []
    for name, master, x, y, _orient in COMPONENT.findall(text):
        if master not in sizes:
            sys.exit(f"{master} of {name} is in no LEF given")
        cx, cy = int(x) / units, int(y) / units
        cell_width, cell_height = sizes[master]
        if cx > x1 or cy > y1 or cx + cell_width < x0 or cy + cell_height < y0:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        inset = 0.03
        if name in used:
            taken.append((cx, cy, cx + cell_width, cy + cell_height))
            found.add(name)
            continue
        if name.startswith(args.prefix):
            colour = (150, 40, 40)
        else:
            colour = (75, 75, 80)
        fill(cx + inset, cy + inset, cx + cell_width - inset, cy + cell_height - inset, colour)
    if found != used:
        sys.exit(f"spares of the plan not placed in the window: {', '.join(sorted(used - found))}")

    # The spares that the ECO took are drawn 0.4 um larger on every side, so that they show under the wiring.
    for bx0, by0, bx1, by1 in taken:
        fill(bx0 - 0.4, by0 - 0.4, bx1 + 0.4, by1 + 0.4, (255, 140, 0))

    # NEW WIRING
    # Wires are drawn 0.1 um wide and vias as 0.12 um squares, so that they show at this scale.
    half = 0.05
    vias = 0
    for segments in wiring.values():
        for layer, points, via in segments:
            colour = LAYER_COLOURS.get(layer)
            if colour is None:
                sys.exit(f"the changed nets use {layer}, which the map has no colour for")
            points = [(px / units, py / units) for px, py in points]
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)
            if via:
                vx, vy = points[-1]
                fill(vx - 0.06, vy - 0.06, vx + 0.06, vy + 0.06, (255, 255, 255))
                vias += 1
    write_png(args.out, width, height, pixels)
    print(f"{len(wiring)} nets, {vias} vias and {len(used)} spares drawn in {x1 - x0:.1f} x {y1 - y0:.1f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
