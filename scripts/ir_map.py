#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : static IR drop map of one rail as PNG
# -----------------------------------------------------------------------------
"""Draws the drop at every cell supply pin of a rail from the drop analysis's
voltage table (Instance, Terminal, Layer, X location, Y location, Voltage)."""

import argparse
import csv
import math
import struct
import sys
import zlib

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

BACKGROUND = (64, 64, 64)       # no supply pin in the pixel, such as over a macro
MARKER     = (255, 255, 255)
TEXT       = (255, 255, 255)
SCALE      = 4                  # font pixels per glyph dot
MARGIN     = 8

# Blue for no drop, through green and yellow, to red at the worst pin
COLOURS = [(0.00, (20, 40, 160)), (0.35, (20, 170, 80)), (0.70, (240, 220, 40)), (1.00, (220, 30, 30))]

# Glyphs five dots high, one string a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"], " ": ["00", "00", "00", "00", "00"],
    "%": ["101", "001", "010", "100", "101"], "_": ["000", "000", "000", "000", "111"],
    "V": ["101", "101", "101", "101", "010"], "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"], "m": ["00000", "00000", "11110", "10101", "10101"],
    "a": ["000", "110", "011", "101", "111"], "b": ["100", "100", "111", "101", "111"],
    "c": ["000", "000", "111", "100", "111"], "e": ["000", "111", "111", "100", "111"],
    "f": ["011", "010", "111", "010", "010"], "i": ["1", "0", "1", "1", "1"],
    "k": ["100", "101", "110", "110", "101"], "l": ["1", "1", "1", "1", "1"],
    "n": ["000", "000", "110", "101", "101"], "s": ["000", "111", "110", "011", "111"],
}


def text_width(text):
    return sum((len(GLYPHS[glyph][0]) + 1) * SCALE for glyph in text)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def draw_text(pixels, x, y, text):
    for glyph in text:
        rows = GLYPHS.get(glyph)
        if rows is None:
            raise ValueError(f"no glyph for '{glyph}'")
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            pixels[y + row * SCALE + dy][x + column * SCALE + dx] = TEXT
        x += (len(rows[0]) + 1) * SCALE


def write_png(path, pixels, notes):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in notes.items():
            stream.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Drop table
# -----------------------------------------------------------------------------


def read_drops(path, rail, supply):
    """Returns (x, y, drop in V, instance) of every pin."""
    ground = rail == "VSS"
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: cannot read {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {row}")
            drop = volts if ground else supply - volts
            if drop < -1e-6:
                raise ValueError(f"{path}:{number}: {volts} V lies beyond the supply of {rail}")
            points.append((x, y, max(drop, 0.0), row[0]))
    if not points:
        raise ValueError(f"{path}: no pins")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--width", type=int, default=800, help="map width in pixels")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        points = read_drops(arguments.csv, arguments.rail, arguments.supply)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_map.py: {error}")

    left = min(point[0] for point in points)
    right = max(point[0] for point in points)
    bottom = min(point[1] for point in points)
    top = max(point[1] for point in points)
    step = max(right - left, 1e-3) / (arguments.width - 1)
    height = int((top - bottom) / step) + 1
    worst = max(points, key=lambda point: point[2])
    scale = worst[2] if worst[2] > 0 else 1.0

    # Worst pin in each pixel, north up
    grid = [[None] * arguments.width for _ in range(height)]
    for x, y, drop, _ in points:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Rows of pins can fall between pixel rows: an empty pixel takes the
    # worse of its neighbours above and below
    filled = [row[:] for row in grid]
    for row in range(height):
        for column in range(arguments.width):
            if grid[row][column] is None:
                near = [grid[other][column] for other in (row - 1, row + 1)
                        if 0 <= other < height and grid[other][column] is not None]
                if near:
                    filled[row][column] = max(near)
    grid = filled

    # Map, then a colour bar and its labels on the right
    bar_width = 24
    labels = [f"{worst[2] * 1000:.2f} mV", f"{100 * worst[2] / arguments.supply:.2f}%", "0 mV"]
    label_width = max(text_width(label) for label in labels)
    width = MARGIN + arguments.width + MARGIN + bar_width + MARGIN + label_width + MARGIN
    full_height = max(height, 12 * SCALE * 2) + 2 * MARGIN + 8 * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(full_height)]
    top_edge = MARGIN + 8 * SCALE
    for row in range(height):
        line = pixels[top_edge + row]
        for column, drop in enumerate(grid[row]):
            line[MARGIN + column] = BACKGROUND if drop is None else colour(drop / scale)

    # Ring round the worst pin, which may be a lone macro pin
    centre_x = MARGIN + int((worst[0] - left) / step)
    centre_y = top_edge + height - 1 - int((worst[1] - bottom) / step)
    for radius in (6, 7):
        for angle in range(360):
            dx = round(radius * math.cos(math.radians(angle)))
            dy = round(radius * math.sin(math.radians(angle)))
            if 0 <= centre_y + dy < full_height and 0 <= centre_x + dx < width:
                pixels[centre_y + dy][centre_x + dx] = MARKER

    bar_left = MARGIN + arguments.width + MARGIN
    bar_height = max(height, 12 * SCALE * 2)
    for row in range(bar_height):
        fill = colour(1.0 - row / max(bar_height - 1, 1))
        for column in range(bar_width):
            pixels[top_edge + row][bar_left + column] = fill
    label_left = bar_left + bar_width + MARGIN
    draw_text(pixels, label_left, top_edge, labels[0])
    draw_text(pixels, label_left, top_edge + 7 * SCALE, labels[1])
    draw_text(pixels, label_left, top_edge + bar_height - 5 * SCALE, labels[2])
    draw_text(pixels, MARGIN, MARGIN, f"{arguments.level} {arguments.rail}")

    notes = {
        "Title": f"{arguments.level} {arguments.rail} static drop",
        "Source": arguments.csv,
        "Software": "scripts/ir_map.py",
        "Comment": (f"{len(points)} pins, {step:.3f} um a pixel, worst {worst[2] * 1000:.2f} mV "
                    f"({100 * worst[2] / arguments.supply:.3f}% of {arguments.supply} V) at {worst[3]} "
                    f"({worst[0]:.3f}, {worst[1]:.3f}); grey pixels hold no supply pin"),
    }
    write_png(arguments.out, pixels, notes)
    print(f"{arguments.rail}: {notes['Comment']}")


if __name__ == "__main__":
    main()
