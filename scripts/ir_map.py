#!/usr/bin/env python3
"""Draw the static IR drop map of one level from the sign-off run's voltage tables.

Reads NET.voltage.csv for VDD and VSS from the run's ir folder (one row per supply pin:
instance, terminal, layer, x, y, voltage), bins the pins on a grid and colours each bin by the
largest drop in it, VDD on the left and VSS on the right, on one scale from 0 to the larger of the
two maxima. Writes a PNG and prints each net's maximum drop and the scale, for the caption.
Stops with an error when a table is missing, empty or has a line that does not parse.
"""

import argparse
import csv
import os
import struct
import sys
import zlib


def read_table(path):
    """Return [(x, y, volts)] from one voltage table."""
    if not os.path.isfile(path):
        sys.exit(f"ir_map: {path} is missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {path} has an unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {path} line {number} does not parse: {row}")
    if not points:
        sys.exit(f"ir_map: {path} has no rows")
    return points


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def die_size(path):
    """Width and height in um from a DEF's UNITS and DIEAREA lines."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) == 4:
                    return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
                break
    sys.exit(f"ir_map: {path} gives no die area")


def write_png(path, width, height, pixels):
    """Write 8-bit RGB rows as a PNG file."""
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    rows = b"".join(b"\x00" + bytes(pixels[line * width * 3:(line + 1) * width * 3]) for line in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis corner, V")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for the die area")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--title", required=True, help="level name for the printed caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    columns = max(1, int(width / args.bin + 0.999))
    rows = max(1, int(height / args.bin + 0.999))
    maps = {}
    maxima = {}
    for net in ("VDD", "VSS"):
        points = read_table(os.path.join(args.ir, f"{net}.voltage.csv"))
        grid = [[None] * columns for _ in range(rows)]
        worst = 0.0
        for x, y, volts in points:
            drop = args.supply - volts if net == "VDD" else volts
            column = min(columns - 1, max(0, int(x / args.bin)))
            row = min(rows - 1, max(0, int(y / args.bin)))
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
            worst = max(worst, drop)
        maps[net] = grid
        maxima[net] = worst
    scale = max(maxima.values()) or 1.0

    # Both maps side by side with a gap, north up, each bin a square of pixels
    pixel = max(1, int(round(600 / columns)))
    gap = 4 * pixel
    image_width = 2 * columns * pixel + gap
    image_height = rows * pixel
    pixels = bytearray([255, 255, 255]) * (image_width * image_height)
    for index, net in enumerate(("VDD", "VSS")):
        left = index * (columns * pixel + gap)
        for row in range(rows):
            for column in range(columns):
                value = maps[net][row][column]
                rgb = (200, 200, 200) if value is None else colour(value / scale)
                for dy in range(pixel):
                    line = (rows - 1 - row) * pixel + dy
                    start = (line * image_width + left + column * pixel) * 3
                    pixels[start:start + 3 * pixel] = bytes(rgb) * pixel

    write_png(args.out, image_width, image_height, pixels)
    print(f"ir_map: wrote {args.out}: {args.title}, VDD on the left, max {1000 * maxima['VDD']:.2f} mV "
          f"({100 * maxima['VDD'] / args.supply:.2f}%), VSS on the right, max {1000 * maxima['VSS']:.2f} mV "
          f"({100 * maxima['VSS'] / args.supply:.2f}%); blue 0 to red {1000 * scale:.2f} mV, grey bins hold no pin")


if __name__ == "__main__":
    main()
