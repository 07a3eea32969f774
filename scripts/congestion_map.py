#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Routing guide density per gcell, as a PNG heat map
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

# Preferred direction and track pitch (um) of the signal layers
LAYERS = {
    "M2": ("H", 0.039),
    "M3": ("V", 0.036),
    "M4": ("H", 0.048),
    "M5": ("V", 0.048),
    "M6": ("H", 0.064),
    "M7": ("V", 0.064),
}


def read_def(path):
    units = 1000
    die = None
    components = []
    with open(path) as design:
        in_components = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "fakeram" in line or in_components and "fakeregfile" in line:
                match = re.search(r"-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    components.append((match.group(2), int(match.group(3)), int(match.group(4))))
    return units, die, components


def read_macros(lef_paths):
    """Size and obstructed layers of each macro."""
    sizes = {}
    blocked = {}
    for path in lef_paths:
        name = None
        in_obstruction = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    blocked[name] = set()
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]), float(words[3])
                elif words[:1] == ["OBS"]:
                    in_obstruction = True
                elif in_obstruction and words[:1] == ["END"]:
                    in_obstruction = False
                elif in_obstruction and words[:1] == ["LAYER"]:
                    blocked[name].add(words[1])
    return sizes, blocked


def read_guides(path, gcell, columns, rows):
    demand = [[0] * columns for _ in range(rows)]
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            for row in range(y0 // gcell, min((y1 - 1) // gcell + 1, rows)):
                line_row = demand[row]
                for column in range(x0 // gcell, min((x1 - 1) // gcell + 1, columns)):
                    line_row[column] += 1
    return demand


def colour(ratio):
    # blue, cyan, green, yellow, red at 0, 0.25, 0.5, 0.75, 1.0 and above
    stops = [(0.0, (20, 20, 90)), (0.25, (0, 150, 200)), (0.5, (40, 180, 60)),
             (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            picture.write(struct.pack(">I", len(data)) + kind + data)
            picture.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(
        description="Draw the density of global routing guides against the tracks of each gcell.")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the routed stage")
    parser.add_argument("--guides", required=True, help="guides written by the global router")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their outlines")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--window", type=float, default=5.0, help="window of the hot spot list, um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    units, die, macros = read_def(args.design)
    if die is None:
        print(f"no DIEAREA in {args.design}")
        return 1
    gcell = int(round(args.gcell * units))
    columns = die[0] // gcell + 1
    rows = die[1] // gcell + 1
    demand = read_guides(args.guides, gcell, columns, rows)
    sizes, blocked = read_macros(args.lef)

    # Tracks of a gcell, less the layers that a macro over it obstructs
    full = sum(args.gcell / pitch for _, pitch in LAYERS.values())
    capacity = [[full] * columns for _ in range(rows)]
    outlines = []
    for master, x, y in macros:
        if master not in sizes:
            continue
        right = x + int(sizes[master][0] * units)
        top = y + int(sizes[master][1] * units)
        outlines.append((x, y, right, top))
        left_tracks = full - sum(args.gcell / pitch for layer, (_, pitch) in LAYERS.items()
                                 if layer in blocked[master])
        for row in range(y // gcell, min(top // gcell + 1, rows)):
            for column in range(x // gcell, min(right // gcell + 1, columns)):
                capacity[row][column] = left_tracks

    ratio = [[count / room for count, room in zip(line, rooms)]
             for line, rooms in zip(demand, capacity)]
    total = sum(map(sum, demand)) / sum(map(sum, capacity))
    print(f"gcells {columns} x {rows} of {args.gcell} um, mean guide density {100 * total:.1f} %")

    # Hot spots, averaged over windows
    span = max(1, int(round(args.window / args.gcell)))
    windows = []
    for row in range(0, rows - span + 1, span):
        for column in range(0, columns - span + 1, span):
            cells = [ratio[row + r][column + c] for r in range(span) for c in range(span)]
            windows.append((sum(cells) / len(cells), column * args.gcell, row * args.gcell))
    windows.sort(reverse=True)
    print(f"densest {args.window:g} um windows:")
    for density, x, y in windows[:8]:
        print(f"  ({x:6.1f}, {y:6.1f}) um  {100 * density:5.1f} %")
    over = sum(1 for line in ratio for value in line if value > 1.0)
    print(f"gcells over their tracks: {over} of {columns * rows}")

    # Picture, north up, with macro outlines in white
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(ratio[row][column]) * scale)
        pixels.extend([list(line) for _ in range(scale)])
    for x, y, right, top in outlines:
        left, bottom = x * scale // gcell, y * scale // gcell
        right, top = right * scale // gcell, top * scale // gcell
        for px in range(max(left, 0), min(right, width - 1) + 1):
            for py in (bottom, top):
                if 0 <= py < height:
                    pixels[height - 1 - py][3 * px:3 * px + 3] = [255, 255, 255]
        for py in range(max(bottom, 0), min(top, height - 1) + 1):
            for px in (left, right):
                if 0 <= px < width:
                    pixels[height - 1 - py][3 * px:3 * px + 3] = [255, 255, 255]
    write_png(args.out, pixels, width, height)
    print(f"wrote {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
