# ============================================================================
# placement_picture.py
# Renders a placement dump as a PNG
# ============================================================================

import re
import struct
import sys
import zlib

LANE_COLOURS = [(220, 40, 40), (40, 160, 40), (40, 80, 220), (230, 140, 0)]


def colour_of(name, master):
    if master.startswith("TAPCELL"):
        return (60, 60, 60), 1
    if master.startswith("fakeram"):
        return (90, 90, 160), 0
    if master == "dfe_tile":
        return (215, 215, 215), 0
    lane = re.search(r"lane\\?\[(\d)\\?\]", name)
    if master.startswith("SDFH") and lane:
        return LANE_COLOURS[int(lane.group(1)) % 4], 3
    if master.startswith("SDFH"):
        return (120, 0, 140), 2
    if master.startswith(("BUF", "INV")):
        return (150, 200, 220), 1
    return (185, 185, 185), 1


def png(width, height, pixels):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    rows = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)])
                    for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(dump, output, pixels_wide):
    rows = [line.rstrip("\n").split("\t") for line in open(dump)]
    die = [int(value) for value in rows[0][2:]]
    scale = pixels_wide / (die[2] - die[0])
    width = pixels_wide + 2
    height = int((die[3] - die[1]) * scale) + 2
    pixels = bytearray(b"\xff" * (width * height * 3))

    # Macros first, then cells by priority
    shapes = []
    for name, master, *box in rows[1:]:
        colour, priority = colour_of(name, master)
        shapes.append((priority, [int(value) for value in box], colour))
    shapes.sort(key=lambda shape: shape[0])

    for _, (x0, y0, x1, y1), colour in shapes:
        left = int((x0 - die[0]) * scale) + 1
        right = max(int((x1 - die[0]) * scale) + 1, left + 1)
        bottom = int((y0 - die[1]) * scale) + 1
        top = max(int((y1 - die[1]) * scale) + 1, bottom + 1)
        for y in range(bottom, min(top, height)):
            row = (height - 1 - y) * width
            for x in range(left, min(right, width)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    # Outline of macros
    for _, (x0, y0, x1, y1), colour in shapes:
        if colour not in ((215, 215, 215), (90, 90, 160)):
            continue
        left = int((x0 - die[0]) * scale) + 1
        right = min(int((x1 - die[0]) * scale) + 1, width - 1)
        bottom = int((y0 - die[1]) * scale) + 1
        top = min(int((y1 - die[1]) * scale) + 1, height - 1)
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[3 * ((height - 1 - y) * width + x):3 * ((height - 1 - y) * width + x) + 3] = b"\x40\x40\x40"
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[3 * ((height - 1 - y) * width + x):3 * ((height - 1 - y) * width + x) + 3] = b"\x40\x40\x40"

    # Die outline
    for x in range(width):
        for y in (0, height - 1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x00\x00\x00"
    for y in range(height):
        for x in (0, width - 1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x00\x00\x00"

    open(output, "wb").write(png(width, height, pixels))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 700)
