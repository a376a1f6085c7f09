"""Congestion map of the global routes"""

import re
import struct
import sys
import zlib
from collections import defaultdict


def read_directions(lef_path):
    directions = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
    return directions


def read_def(def_path):
    # Add up the tracks per unit length, since a layer may have several patterns
    density = {}
    die = None
    with open(def_path) as design:
        for line in design:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, _, _, step, layer = match.groups()
                axes = density.setdefault(layer, {})
                axes[axis] = axes.get(axis, 0.0) + 1.0 / int(step)
            if line.startswith("COMPONENTS"):
                break
    return die, density


def read_segments(path):
    segments = []
    with open(path) as routes:
        for line in routes:
            words = line.split()
            if len(words) == 6:
                x1, y1, layer1, x2, y2, layer2 = words
                if layer1 == layer2:
                    segments.append((layer1, int(x1), int(y1), int(x2), int(y2)))
    return segments


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def colour(ratio):
    # Run from dark blue at 0 through green and yellow to red at 100% and over
    ratio = max(0.0, min(ratio, 1.0))
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 30)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    lef_path, def_path, segment_path, png_path, report_path = sys.argv[1:6]
    directions = read_directions(lef_path)
    die, density = read_def(def_path)
    segments = read_segments(segment_path)

    # Find the gcell size from the spacing of the segment ends
    coordinates = sorted({x for _, x1, _, x2, _ in segments for x in (x1, x2)})
    gaps = [b - a for a, b in zip(coordinates, coordinates[1:]) if b > a]
    gcell = min(gaps)
    origin_x = coordinates[0] % gcell
    origin_y = min(y for _, _, y1, _, y2 in segments for y in (y1, y2)) % gcell
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1

    # Count the wires that cross each gcell on each layer
    demand = defaultdict(int)
    for layer, x1, y1, x2, y2 in segments:
        first_column = (min(x1, x2) - origin_x) // gcell
        last_column = (max(x1, x2) - origin_x) // gcell
        first_row = (min(y1, y2) - origin_y) // gcell
        last_row = (max(y1, y2) - origin_y) // gcell
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                demand[(layer, column, row)] += 1

    # Divide by the tracks that each gcell holds in the preferred direction
    capacity = {}
    for layer, axes in density.items():
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        if axis in axes:
            capacity[layer] = gcell * axes[axis]
    worst = defaultdict(float)
    by_layer = defaultdict(list)
    for (layer, column, row), count in demand.items():
        if layer not in capacity:
            continue
        ratio = count / capacity[layer]
        by_layer[layer].append(ratio)
        worst[(column, row)] = max(worst[(column, row)], ratio)

    # Draw the map, north up
    scale = max(1, min(8, 1600 // columns))
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(worst.get((column, row), 0.0))
            for y in range((rows - 1 - row) * scale, (rows - row) * scale):
                start = (y * width + column * scale) * 3
                pixels[start:start + scale * 3] = bytes((red, green, blue)) * scale
    write_png(png_path, width, height, pixels)

    # Summarize by layer and list the fullest gcells
    with open(report_path, "w") as report:
        report.write(f"gcell {gcell / 1000:.3f} um, {columns} x {rows}\n")
        report.write(f"{'layer':6} {'tracks':>7} {'mean_pct':>9} {'max_pct':>8} {'over_80':>8} {'over_100':>9}\n")
        for layer in sorted(by_layer):
            ratios = by_layer[layer]
            report.write(f"{layer:6} {capacity[layer]:7.1f} {100 * sum(ratios) / len(ratios):9.1f} "
                         f"{100 * max(ratios):8.1f} {sum(r > 0.8 for r in ratios):8d} "
                         f"{sum(r > 1.0 for r in ratios):9d}\n")
        report.write("fullest gcells (x, y in um, share of the tracks of the fullest layer)\n")
        for (column, row), ratio in sorted(worst.items(), key=lambda item: -item[1])[:10]:
            x = (origin_x + (column + 0.5) * gcell) / 1000
            y = (origin_y + (row + 0.5) * gcell) / 1000
            report.write(f"  {x:8.2f} {y:8.2f} {100 * ratio:6.1f}%\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
