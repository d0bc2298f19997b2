#!/usr/bin/env python3

import argparse
import csv
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY = 0.7
SCALE = 1.25
LONG_SIDE = 320
BAR_WIDTH = 14
MARGIN = 6
LABEL_WIDTH = 44
EMPTY = (190, 190, 190)
PAPER = (255, 255, 255)
INK = (0, 0, 0)

# blue for no drop through green and yellow to red at the worst point
RAMP = [(0.0, (40, 30, 120)), (0.25, (30, 110, 210)), (0.5, (40, 180, 120)), (0.75, (235, 200, 40)),
        (1.0, (200, 30, 30))]

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    " ": ["00000"] * 7,
}


class MapError(Exception):
    pass


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(round(a + (b - a) * part)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_points(path, rail):
    # (x, y, drop in volts at full load, instance) of every terminal of the rail
    if not os.path.isfile(path):
        raise MapError("cannot read %s" % path)
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise MapError("%s is empty" % path)
        if [name.strip() for name in header] != COLUMNS:
            raise MapError("%s has the columns %s, not %s" % (path, ", ".join(header), ", ".join(COLUMNS)))
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) != len(COLUMNS):
                raise MapError("%s line %d has %d fields, not %d" % (path, number, len(row), len(COLUMNS)))
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError("%s line %d: %s is not a number" % (path, number, ", ".join(row[3:])))
            drop = SUPPLY - volts if rail == "VDD" else volts
            points.append((x, y, drop, row[0]))
    if not points:
        raise MapError("%s holds no voltage" % path)
    return points


def die_area(path):
    # the DIEAREA rectangle of a DEF in microns, read from its header
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words[1:] if word != ";"]
                if len(numbers) == 4:
                    return numbers
                raise MapError("%s: the die is not a rectangle" % path)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise MapError("%s gives no DIEAREA with its units" % path)


def draw_text(pixels, left, top, text, ink=INK):
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                y, x = top + row, left + 6 * index + column
                if bit == "1" and 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                    pixels[y][x] = ink


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(points, die, rail, path):
    left, bottom, right, top = die
    step = max(right - left, top - bottom) / LONG_SIDE
    columns = max(1, int(round((right - left) / step)))
    rows = max(1, int(round((top - bottom) / step)))

    # worst drop of the terminals in each pixel, north up
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int((x - left) / step)))
        row = min(rows - 1, max(0, rows - 1 - int((y - bottom) / step)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Terminals are sparser than the pixels of a partition, so each empty pixel takes the worst of
    # its neighbours within about 1.5 um. Macros and empty areas wider than that stay grey.
    reach = max(1, min(3, int(round(1.5 / step))))
    filled = [row[:] for row in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                near = [grid[y][x] for y in range(max(0, row - reach), min(rows, row + reach + 1))
                        for x in range(max(0, column - reach), min(columns, column + reach + 1))
                        if grid[y][x] is not None]
                filled[row][column] = max(near) if near else None
    grid = filled

    worst = max(points, key=lambda point: point[2])
    full_scale = worst[2] if worst[2] > 0 else 1e-6

    title = 7 + 2 * MARGIN
    width = MARGIN + columns + MARGIN + BAR_WIDTH + 4 + LABEL_WIDTH
    height = title + rows + MARGIN
    pixels = [[PAPER] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = grid[row][column]
            pixels[title + row][MARGIN + column] = EMPTY if drop is None else colour(drop / full_scale)

    # worst point, a cross with a light edge
    column = MARGIN + min(columns - 1, max(0, int((worst[0] - left) / step)))
    row = title + min(rows - 1, max(0, rows - 1 - int((worst[1] - bottom) / step)))
    for offset in range(-7, 8):
        for across in (-1, 1):
            for y, x in ((row + offset, column + across), (row + across, column + offset)):
                if title <= y < title + rows and MARGIN <= x < MARGIN + columns:
                    pixels[y][x] = PAPER
    for offset in range(-6, 7):
        for y, x in ((row + offset, column), (row, column + offset)):
            if title <= y < title + rows and MARGIN <= x < MARGIN + columns:
                pixels[y][x] = INK

    # colour scale beside the map, drops at 1.25 times full load
    bar_left = MARGIN + columns + MARGIN
    for row in range(rows):
        fill = colour(1.0 - row / max(1, rows - 1))
        for x in range(bar_left, bar_left + BAR_WIDTH):
            pixels[title + row][x] = fill
    label_left = bar_left + BAR_WIDTH + 4
    draw_text(pixels, label_left, title, "%.1f" % (1e3 * SCALE * full_scale))
    draw_text(pixels, label_left, title + 9, "mV")
    draw_text(pixels, label_left, title + 18, "%.2f%%" % (100.0 * SCALE * full_scale / SUPPLY))
    draw_text(pixels, label_left, title + rows - 7, "0")
    draw_text(pixels, MARGIN, MARGIN, "%s x%g" % (rail, SCALE))
    write_png(path, pixels)
    return worst, columns, rows


def main():
    parser = argparse.ArgumentParser(description="maps of the static IR drop of one level at 1.25 times full-load power")
    parser.add_argument("level")
    parser.add_argument("--vdd", required=True, help="sign-off IR voltages of VDD (csv)")
    parser.add_argument("--vss", required=True, help="sign-off IR voltages of VSS (csv)")
    parser.add_argument("--def", dest="def_file", help="DEF of the level, for the die outline")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    args = parser.parse_args()

    failures = []
    try:
        if args.def_file:
            if not os.path.isfile(args.def_file):
                raise MapError("cannot read %s" % args.def_file)
            die = die_area(args.def_file)
        else:
            die = None
        os.makedirs(args.out, exist_ok=True)
    except (MapError, OSError, ValueError) as error:
        print("ir_map %s: %s" % (args.level, error))
        print("ir_map %s: FAIL" % args.level)
        return 1

    for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
        try:
            points = read_points(path, rail)
            outline = die or [min(p[0] for p in points), min(p[1] for p in points),
                              max(p[0] for p in points), max(p[1] for p in points)]
            image = os.path.join(args.out, "ir_%s_%s.png" % (args.level, rail))
            worst, columns, rows = draw_map(points, outline, rail, image)
        except (MapError, OSError, csv.Error, UnicodeDecodeError) as error:
            failures.append("%s: %s" % (rail, error))
            print("ir_map %s %s: %s" % (args.level, rail, error))
            continue
        drop = SCALE * worst[2]
        print("ir_map %s %s: worst %.2f mV (%.3f%% of %g V) at %g times full-load power, at (%.3f, %.3f) um, "
              "instance %s, %d terminals" % (args.level, rail, 1e3 * drop, 100.0 * drop / SUPPLY, SUPPLY, SCALE,
                                             worst[0], worst[1], worst[3], len(points)))
        print("wrote %s (%d x %d pixels of %.2f um), generated from %s; rebuild it rather than edit it" % (
            image, columns, rows, (outline[2] - outline[0]) / columns, path))
    print("ir_map %s: %s" % (args.level, "FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
