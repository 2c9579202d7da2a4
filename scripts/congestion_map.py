#!/usr/bin/env python3
"""Overflow of a global-route congestion report by floorplan band, and a map of it."""
import argparse
import re
import struct
import zlib
from collections import defaultdict


def read_bands(path):
    bands = []
    with open(path) as file:
        for line in file:
            name, low, high, _ = line.split()
            bands.append((name, float(low), float(high)))
    return bands


def read_report(path):
    pattern = re.compile(
        r"capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as file:
        text = file.read()
    cells = []
    for match in pattern.finditer(text):
        capacity, usage, overflow = (int(value) for value in match.groups()[:3])
        x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
        cells.append((x0, y0, x1, y1, capacity, overflow))
    if not cells and "violation type" in text:
        raise SystemExit(f"{path}: no entry could be read")
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("bands")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--image")
    args = parser.parse_args()

    bands = read_bands(args.bands)
    cells = read_report(args.report)

    # overflow and congested gcells by band, over macros (no capacity) or not
    totals = defaultdict(lambda: [0, 0, 0, 0])
    for x0, y0, x1, y1, capacity, overflow in cells:
        centre = (y0 + y1) / 2
        name = next((band for band, low, high in bands if low <= centre < high), "outside")
        entry = totals[name]
        if capacity == 0:
            entry[2] += 1
            entry[3] += overflow
        else:
            entry[0] += 1
            entry[1] += overflow
    print(f"{'band':8} {'gcells':>8} {'overflow':>9} {'blocked':>8} {'overflow':>9}")
    for name in [band for band, _, _ in bands] + ["outside"]:
        if name in totals:
            free_cells, free_overflow, blocked_cells, blocked_overflow = totals[name]
            print(f"{name:8} {free_cells:8d} {free_overflow:9d} {blocked_cells:8d} {blocked_overflow:9d}")
    print(f"{'total':8} {sum(t[0] for t in totals.values()):8d} {sum(t[1] for t in totals.values()):9d} "
          f"{sum(t[2] for t in totals.values()):8d} {sum(t[3] for t in totals.values()):9d}")

    if args.image:
        # 4 um a pixel; grey band edges, then red by overflow
        scale = 4.0
        width = int(args.width / scale) + 1
        height = int(args.height / scale) + 1
        rows = [[16, 16, 16] * width for _ in range(height)]
        for _, low, high in bands:
            for y in (low, high):
                row = height - 1 - min(height - 1, int(y / scale))
                rows[row] = [96, 96, 96] * width
        for x0, y0, x1, y1, capacity, overflow in cells:
            level = min(255, 64 + 24 * overflow)
            colour = [level, 0, 0] if capacity else [level, level // 2, 0]
            for y in range(int(y0 / scale), int(y1 / scale) + 1):
                row = rows[height - 1 - min(height - 1, y)]
                for x in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
                    row[3 * x:3 * x + 3] = colour
        write_png(args.image, width, height, rows)


if __name__ == "__main__":
    main()
