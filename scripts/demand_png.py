#!/usr/bin/env python3
"""Guide demand against derated capacity as a PNG, one panel a layer:
demand_png.py DEMAND_CSV OUT.png (met1 and met2 on top, met3 and met4 below)"""
import sys

from congestion_png import write_png

BIN_UM = 20.0
PITCH_UM = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
RESERVE = {"met1": 0.45, "met2": 0.35, "met3": 0.1, "met4": 0.1}
COLUMNS, ROWS = 155, 104
SCALE = 4


def colour(ratio):
    if ratio == 0:
        return (0, 0, 0)
    if ratio < 0.7:
        return (40, 40, int(80 + ratio / 0.7 * 175))
    if ratio < 0.9:
        return (255, 200, 0)
    if ratio < 1.1:
        return (255, 0, 0)
    return (255, 0, 255)


def main():
    csv, out = sys.argv[1:3]
    demand = {layer: [[0.0] * ROWS for _ in range(COLUMNS)] for layer in PITCH_UM}
    with open(csv) as lines:
        for line in lines:
            layer, column, row, tracks = line.strip().split(",")
            column, row = int(column), int(row)
            if column < COLUMNS and row < ROWS:
                demand[layer][column][row] += float(tracks)

    width, height = 2 * COLUMNS * SCALE, 2 * ROWS * SCALE
    pixels = bytearray(width * height * 3)
    for panel, layer in enumerate(["met1", "met2", "met3", "met4"]):
        capacity = BIN_UM / PITCH_UM[layer] * (1 - RESERVE[layer])
        left, top = (panel % 2) * COLUMNS * SCALE, (panel // 2) * ROWS * SCALE
        for column in range(COLUMNS):
            for row in range(ROWS):
                rgb = bytes(colour(demand[layer][column][row] / capacity))
                for dx in range(SCALE):
                    for dy in range(SCALE):
                        x, y = left + column * SCALE + dx, top + (ROWS - 1 - row) * SCALE + dy
                        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = rgb
    write_png(out, width, height, pixels)
    print(f"demand_png: {out}")


if __name__ == "__main__":
    main()
