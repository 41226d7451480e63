"""PNG picture of a grid of tile values, for the project's maps.

Written with the standard library alone: the machine's Python has no
imaging package.
"""

import struct
import zlib


def write_png(path, width, height, rows):
    """rows: list of bytes objects, RGB, width * 3 long each."""
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(value):
    """Dark blue at 0, through cyan, green and yellow, to red at 1."""
    stops = [(0.0, (20, 20, 60)), (0.25, (30, 90, 200)), (0.5, (40, 190, 90)),
             (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_tiles(path, grid, full_scale, scale=4):
    """grid[row][column], row 0 at the bottom; each tile becomes a square of
    scale pixels, coloured by its value over full_scale."""
    rows = len(grid)
    columns = len(grid[0])
    image = []
    for row in range(rows - 1, -1, -1):
        line = bytearray()
        for column in range(columns):
            line += bytes(colour(grid[row][column] / full_scale)) * scale
        for _ in range(scale):
            image.append(bytes(line))
    write_png(path, columns * scale, rows * scale, image)
