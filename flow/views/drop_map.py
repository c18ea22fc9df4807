# Picture of a static drop map

import struct
import zlib

# Colours from no drop to the worst drop: dark blue, cyan, yellow, red
SCALE = [(20, 30, 110), (0, 170, 200), (240, 220, 40), (200, 20, 20)]
NOTCH = (235, 235, 235)
EMPTY = (60, 60, 60)
FEED = (255, 255, 255)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(fraction), len(SCALE) - 2)
    part = fraction - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, pixels):
    """Write rows of (r, g, b) pixels as an 8-bit PNG."""
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, panels, size_um, inside, pixels_per_um=1.0, gap=8):
    """Draw one panel per rail side by side, each node's drop over that
    rail's worst, with the feed points in white.

    panels: list of (nodes, worst, feeds), nodes as (x, y, drop) in um and
    volts, feeds as (x, y) in um; inside(x, y) tells whether a point lies on
    the block."""
    side = round(size_um * pixels_per_um)
    width = len(panels) * side + (len(panels) - 1) * gap
    image = [[NOTCH] * width for _ in range(side)]
    for number, (nodes, worst, feeds) in enumerate(panels):
        left = number * (side + gap)
        grid = [[None] * side for _ in range(side)]
        for x, y, drop in nodes:
            column = min(int(x * pixels_per_um), side - 1)
            row = min(int(y * pixels_per_um), side - 1)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        for row in range(side):
            for column in range(side):
                x = (column + 0.5) / pixels_per_um
                y = (row + 0.5) / pixels_per_um
                if not inside(x, y):
                    continue
                value = grid[row][column]
                image[side - 1 - row][left + column] = EMPTY if value is None else colour(value / worst if worst else 0)
        for x, y in feeds:
            column = min(int(x * pixels_per_um), side - 1)
            row = min(int(y * pixels_per_um), side - 1)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= column + dx < side and 0 <= row + dy < side:
                        image[side - 1 - (row + dy)][left + column + dx] = FEED
    write_png(path, image)
