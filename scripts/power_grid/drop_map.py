"""Small PNG map of the static drop, written without an imaging library."""

import struct
import zlib

import numpy

# up to the limit: dark blue, cyan, yellow; above it: red to white at the largest drop
BELOW = numpy.array([[0.0, 10, 10, 80], [0.5, 0, 170, 210], [1.0, 250, 230, 0]])
ABOVE = numpy.array([[0.0, 220, 0, 0], [1.0, 255, 235, 235]])


def colours(fraction, stops):
    return numpy.stack([numpy.interp(fraction, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write(path, x, y, values, die, limit, microns_per_pixel=5.0):
    """Largest drop per pixel, coloured against the limit."""
    width = int(numpy.ceil((die[2] - die[0]) / microns_per_pixel))
    height = int(numpy.ceil((die[3] - die[1]) / microns_per_pixel))
    column = numpy.clip(((x - die[0]) / microns_per_pixel).astype(int), 0, width - 1)
    row = numpy.clip(((die[3] - y) / microns_per_pixel).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (row, column), values)

    # one step of growth closes the gaps between rails
    grown = grid.copy()
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            shifted = numpy.full_like(grid, -1.0)
            shifted[max(dr, 0):height + min(dr, 0), max(dc, 0):width + min(dc, 0)] = \
                grid[max(-dr, 0):height + min(-dr, 0), max(-dc, 0):width + min(-dc, 0)]
            grown = numpy.where(grid < 0, numpy.maximum(grown, shifted), grown)

    top = max(float(values.max()), limit)
    pixels = colours(numpy.clip(grown / limit, 0.0, 1.0), BELOW)
    over = grown > limit
    pixels[over] = colours((grown[over] - limit) / max(top - limit, 1e-9), ABOVE)
    pixels[grown < 0] = (48, 48, 48)
    raw = b"".join(b"\x00" + line.astype(numpy.uint8).tobytes() for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))
    return top
