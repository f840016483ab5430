#!/usr/bin/env python3
# ==============================================================================
#  ir_map.py  static drop map of each supply rail
# ==============================================================================

import argparse
import csv
import math
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"ir_map: {path} starts with {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"ir_map: {path} line {number} has {len(row)} fields")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                sys.exit(f"ir_map: {path} line {number} is not numeric: {row}")
    if not points:
        sys.exit(f"ir_map: {path} holds no pin voltages")
    return points

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------


def colour(level):
    """Blue for no drop through green and yellow to red at the full scale."""
    level = min(max(level, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 180, 80)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(points, supply, ground, bin_um, limit_mv):
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    x0, y0, y1 = min(xs), min(ys), max(ys)
    width = int((max(xs) - x0) / bin_um) + 1
    height = int((y1 - y0) / bin_um) + 1
    worst = [0.0] * (width * height)
    seen = [False] * (width * height)
    for x, y, volts in points:
        drop_mv = (volts if ground else supply - volts) * 1000.0
        cell = int((y1 - y) / bin_um) * width + int((x - x0) / bin_um)
        worst[cell] = max(worst[cell], drop_mv) if seen[cell] else drop_mv
        seen[cell] = True
    pixels = bytearray([0, 0, 0] * (width * height))
    for cell, drop_mv in enumerate(worst):
        if seen[cell]:
            pixels[cell * 3:cell * 3 + 3] = bytes(colour(drop_mv / limit_mv))
    return width, height, pixels, max(worst)


def main():
    parser = argparse.ArgumentParser(description="Draws each rail's static drop from the sign-off's ir/*.voltage.csv.")
    parser.add_argument("ir_dir", help="the sign-off's ir folder")
    parser.add_argument("out_dir")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power corner")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=7.56, help="pixel size in um, two cell rows")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    limit_mv = args.supply * args.limit_pct * 10.0
    os.makedirs(args.out_dir, exist_ok=True)
    failed = False
    for rail in args.rails:
        path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_map: {path} not found")
        points = read_voltages(path)
        ground = rail.upper().startswith("VSS")
        width, height, pixels, worst_mv = draw(points, args.supply, ground, args.bin, limit_mv)
        if math.isnan(worst_mv):
            sys.exit(f"ir_map: {rail} gave no drop")
        png = os.path.join(args.out_dir, f"ir_{rail.lower()}.png")
        write_png(png, width, height, pixels)
        verdict = "within" if worst_mv <= limit_mv else "OVER"
        failed |= worst_mv > limit_mv
        print(f"IR {rail}: {len(points)} pins, worst drop {worst_mv:.2f} mV "
              f"({worst_mv / (args.supply * 10.0):.2f}%), {verdict} {limit_mv:.1f} mV, {png}")
    print("IR_MAP FAIL" if failed else "IR_MAP PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
