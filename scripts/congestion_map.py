#!/usr/bin/env python3
# ==============================================================================
#  congestion_map.py  global route use and overflow drawn over the floorplan
# ==============================================================================

# Each router cell is coloured by the higher of its vertical and horizontal
# use over capacity, each summed over the layers of its direction (reports/groute_use.tsv of scripts/congestion_use.tcl),
# from dark below 70% through blue and green to yellow at 100%. The SRAMs are
# drawn over it in grey, since the layers that they block read full. The
# edges that the router's congestion report names over capacity are drawn in
# orange to red. The router writes that report only when an edge is over
# capacity, so a missing report is read as none only where the route
# stage's summary gives an overflow of 0.

import argparse
import os
import re
import struct
import sys
import zlib

SCALE_UM = 2.0

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------


def read_die_and_macros(def_path):
    units = None
    die = None
    macros = []
    pending = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+)", line)
            if match:
                pending = match.group(2)
            if pending:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((int(match.group(1)) / units, int(match.group(2)) / units))
                    pending = None
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"congestion_map: no units or die area in {def_path}")
    return die, macros


def read_use(use_path):
    cells = []
    with open(use_path) as handle:
        header = handle.readline().split()
        if header != ["x0", "y0", "x1", "y1", "vertical", "horizontal"]:
            sys.exit(f"congestion_map: unexpected header in {use_path}")
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"congestion_map: unread line in {use_path}: {line.strip()}")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"congestion_map: no router cells in {use_path}")
    return cells


def summary_overflow(summary_path):
    with open(summary_path) as handle:
        for line in handle:
            match = re.match(r"groute overflow (\d+)$", line.strip())
            if match:
                return int(match.group(1))
    sys.exit(f"congestion_map: no overflow line in {summary_path}")


def use_color(share):
    # dark under 70%, then blue (70%), green (85%) and yellow (100%)
    if share < 0.7:
        return (24, 24, 24)
    stops = [(0.7, (40, 70, 150)), (0.85, (40, 160, 90)), (1.0, (235, 215, 40))]
    share = min(share, 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def read_congestion(report_path):
    cells = []
    value = None
    with open(report_path) as handle:
        for line in handle:
            match = re.search(r"congestion:(-?\d+)", line)
            if match:
                value = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if value is None:
                    sys.exit(f"congestion_map: a bbox without a congestion value in {report_path}")
                cells.append(tuple(float(number) for number in match.groups()) + (value,))
                value = None
            elif line.startswith("violation type:") or not line.strip() or line.lstrip().startswith("srcs:"):
                continue
            elif "comment:" not in line:
                sys.exit(f"congestion_map: unread line in {report_path}: {line.strip()}")
    return cells

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the global route overflow over the floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("use")
    parser.add_argument("report")
    parser.add_argument("summary")
    parser.add_argument("png")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[416.64, 118.78],
                        help="SRAM width and height in um")
    args = parser.parse_args()

    die, macros = read_die_and_macros(args.def_file)
    use = read_use(args.use)
    if os.path.exists(args.report):
        cells = read_congestion(args.report)
        if not cells:
            sys.exit(f"congestion_map: {args.report} names no edge")
    elif summary_overflow(args.summary) == 0:
        cells = []
    else:
        sys.exit(f"congestion_map: no {args.report}, while {args.summary} gives an overflow")
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, color, outline=False):
        left = max(0, int((x0 - die[0]) / SCALE_UM))
        right = min(width - 1, int((x1 - die[0]) / SCALE_UM))
        top = max(0, int((die[3] - y1) / SCALE_UM))
        bottom = min(height - 1, int((die[3] - y0) / SCALE_UM))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if outline and top < row < bottom and left < column < right:
                    continue
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(color)

    # Use of each router cell, the macros in grey, and overflow from orange
    # (1 track) to red.
    for x0, y0, x1, y1, vertical, horizontal in use:
        color = use_color(max(vertical, horizontal))
        if color != (24, 24, 24):
            fill(x0, y0, x1, y1, color)
    macro_width, macro_height = args.macro_size
    for x, y in macros:
        fill(x, y, x + macro_width, y + macro_height, (70, 70, 70))
        fill(x, y, x + macro_width, y + macro_height, (150, 150, 150), outline=True)
    for x0, y0, x1, y1, value in cells:
        level = min(value, 6) / 6.0
        fill(x0, y0, x1, y1, (255, int(140 * (1 - level)), 0))
    fill(die[0], die[1], die[2], die[3], (200, 200, 200), outline=True)

    write_png(args.png, width, height, pixels)
    full = sum(1 for cell in use if max(cell[4], cell[5]) >= 1.0)
    print(f"congestion map: {len(use)} router cells, {full} of them full, {len(cells)} overflowing edges, "
          f"{len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
