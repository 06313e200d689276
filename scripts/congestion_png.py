#!/usr/bin/env python3
"""Congestion report as a PNG: congestion_png.py REPORT MACRO_BOXES|none OUT.png [DIE_W DIE_H]"""
import re
import struct
import sys
import zlib

SCALE = 4.0  # um per pixel


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, macro_file, out = sys.argv[1:4]
    die_w, die_h = (float(v) for v in sys.argv[4:6]) if len(sys.argv) > 5 else (3086.14, 2064.48)
    width, height = int(die_w / SCALE) + 1, int(die_h / SCALE) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / SCALE)), min(height, int(y1 / SCALE) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 / SCALE)), min(width, int(x1 / SCALE) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    if macro_file != "none":
        for line in open(macro_file):
            values = line.split()
            if len(values) == 4:
                fill(*(float(v) for v in values), (90, 90, 90))

    edges = 0
    overflow = 0
    for line in open(report):
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            x0, y0, x1, y1 = (float(v) for v in found.groups())
            level = min(overflow, 4)
            fill(x0, y0, x1, y1, (255, 255 - 60 * level, 0))
            edges += 1
    if edges == 0:
        sys.exit(f"congestion_png: no overflowing edges read from {report}")
    write_png(out, width, height, pixels)
    print(f"congestion_png: {edges} edges drawn to {out}")


if __name__ == "__main__":
    main()
