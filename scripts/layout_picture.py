#!/usr/bin/env python3
"""Draw a small PNG of a layout from the text that layout_dump.tcl writes."""
import struct
import sys
import zlib

COLOURS = {
    "cell": (60, 170, 60),
    "macro": (70, 90, 200),
    "pin": (255, 120, 0),
    "new": (220, 0, 0),
}


def main():
    dump, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    items = [line.split() for line in open(dump)]
    die = [int(value) for value in next(item for item in items if item[0] == "die")[1:]]
    xs, ys = die[0::2], die[1::2]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # outline, filled by scan lines so that a notch stays white
    corners = list(zip(xs, ys)) + [(xs[0], ys[0])]
    for row in range(height):
        y = y1 - (row + 0.5) / scale
        crossings = sorted(xa + (y - ya) * (xb - xa) / (yb - ya)
                           for (xa, ya), (xb, yb) in zip(corners, corners[1:])
                           if (ya <= y < yb) or (yb <= y < ya))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            for column in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale))):
                image[row][column] = (240, 240, 228)

    def box(xa, ya, xb, yb, colour, outline=False):
        left, right = max(0, int((xa - x0) * scale)), min(width - 1, int((xb - x0) * scale))
        top, bottom = max(0, int((y1 - yb) * scale)), min(height - 1, int((y1 - ya) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if not outline or row in (top, bottom) or column in (left, right):
                    image[row][column] = colour

    # macros under cells, pins and cells marked new on top
    for kind in ("macro", "cell", "pin", "new"):
        for item in items:
            if item[0] != kind:
                continue
            xa, ya, xb, yb = map(int, item[1:5])
            if kind in ("pin", "new"):
                grow = int(2 / scale)
                box(xa - grow, ya - grow, xb + grow, yb + grow, COLOURS[kind])
            elif kind == "macro":
                box(xa, ya, xb, yb, (170, 180, 230))
                box(xa, ya, xb, yb, (0, 0, 80), outline=True)
            else:
                box(xa, ya, xb, yb, COLOURS[kind])

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
