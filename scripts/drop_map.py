#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# colour scale from no drop (blue) through green and yellow to the limit (red)
STOPS = [(0.0, (40, 60, 170)), (0.33, (40, 170, 90)), (0.66, (235, 210, 40)), (1.0, (200, 30, 30))]
EMPTY = (245, 245, 245)
GAP = 6


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, volts, ground):
    points = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: no columns {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}, line {number}: unreadable row")
            points.append((x, y, voltage if ground else volts - voltage))
    if not points:
        raise ValueError(f"{path}: no rows")
    return points


def panel(points, width_um, height_um, scale, bin_um, limit):
    columns = max(1, round(width_um / bin_um))
    rows = max(1, round(height_um / bin_um))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int(x / bin_um)))
        row = min(rows - 1, max(0, rows - 1 - int(y / bin_um)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    size = max(1, round(bin_um * scale))
    pixels = []
    for line in worst:
        pixel_line = []
        for drop in line:
            pixel_line += [EMPTY if drop is None else colour(drop / limit)] * size
        pixels += [pixel_line] * size
    return pixels


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def die_size(path):
    with open(path) as file:
        units = None
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise ValueError(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="drop map of the supply nets, each rail a panel, worst drop per pixel")
    parser.add_argument("--power", required=True, help="the supply's voltage file")
    parser.add_argument("--ground", required=True, help="the ground's voltage file")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die area")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent at which the scale is red")
    parser.add_argument("--pixels", type=int, default=600, help="pixels along the longer side of a panel")
    parser.add_argument("--bin", type=float, default=1.0, help="side of the square over which the worst drop is taken, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rails = [read_drops(args.power, args.volts, False), read_drops(args.ground, args.volts, True)]
        width, height = die_size(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"drop map: {error}", file=sys.stderr)
        return 1
    scale = args.pixels / max(width, height)
    limit = args.limit / 100 * args.volts
    panels = [panel(points, width, height, scale, args.bin, limit) for points in rails]
    pixels = [left + [EMPTY] * GAP + right for left, right in zip(*panels)]
    write_png(args.out, pixels)
    for name, points in zip(("supply", "ground"), rails):
        worst = max(points, key=lambda p: p[2])
        print(f"{name}: worst {100 * worst[2] / args.volts:.3f} % at ({worst[0]:.2f}, {worst[1]:.2f}) um, "
              f"{len(points)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
