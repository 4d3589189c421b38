"""Draws a placement dump (flow_dump_placement) as a PNG: macros grey, lanes in colour, other cells dark."""
import re
import struct
import sys
import zlib

dump_path, png_path = sys.argv[1:3]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

rows = [line.split("\t") for line in open(dump_path) if line.strip()]
die = next(row for row in rows if row[0] == "die")
width = int(float(die[4]) / scale) + 1
height = int(float(die[5]) / scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

lane_colours = [(230, 60, 60), (240, 150, 40), (200, 200, 30), (60, 180, 60),
                (40, 170, 200), (60, 90, 220), (150, 70, 200), (220, 80, 170)]


def fill(x0, y0, x1, y1, colour, outline=False):
    left, right = int(x0 / scale), min(width - 1, int(x1 / scale))
    bottom, top = int(y0 / scale), min(height - 1, int(y1 / scale))
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            if outline and left < x < right and bottom < y < top:
                continue
            pixels[height - 1 - y][x] = colour


for kind, name, *box in rows:
    if kind in ("die",):
        continue
    x0, y0, x1, y1 = map(float, box[:4])
    if kind == "macro":
        fill(x0, y0, x1, y1, (170, 170, 170))
    elif kind == "channel":
        fill(x0, y0, x1, y1, (0, 0, 0), outline=True)
    elif kind == "cell":
        lane = re.search(r"u_lane(?:_|\\?\[)(\d+)", name)
        fill(x0, y0, x1, y1, lane_colours[int(lane.group(1)) % 8] if lane else (90, 90, 110))

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
open(png_path, "wb").write(png)
