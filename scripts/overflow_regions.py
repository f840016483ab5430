#!/usr/bin/env python3
# ==============================================================================
#  overflow_regions.py  global route overflow by floorplan region
# ==============================================================================

import argparse
import re
import sys

HALO_UM = 40.0
MOUTH_UM = 80.0

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------


def read_layout(def_path, macro_lef):
    size = None
    with open(macro_lef) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                break
    if size is None:
        sys.exit(f"overflow_regions: no SIZE in {macro_lef}")
    units = None
    die = None
    macros = []
    pending = False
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
            if re.match(r"\s*- \S+ RM_IHPSG13_\S+", line):
                pending = True
            if pending:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    x = int(match.group(1)) / units
                    y = int(match.group(2)) / units
                    width, height = size if match.group(3) in ("N", "S", "FN", "FS") else size[::-1]
                    macros.append((x, y, x + width, y + height))
                    pending = False
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not macros:
        sys.exit(f"overflow_regions: {def_path} gives no units, die or SRAM")
    return die, macros


def read_congestion(path):
    cells = []
    usage = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("violation type:") or line.startswith("srcs:"):
                continue
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
            if match:
                usage = int(match.group(3))
                continue
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", line)
            if match and usage is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                cells.append(((x0 + x1) / 2, (y0 + y1) / 2, usage))
                usage = None
                continue
            sys.exit(f"overflow_regions: {path} line {number} is not understood: {line}")
    return cells

# ------------------------------------------------------------------------------
#  Regions
# ------------------------------------------------------------------------------


def sram_rows(macros):
    rows = {}
    for box in macros:
        rows.setdefault(round(box[1], 1), []).append(box)
    ordered = sorted(rows.values(), key=lambda boxes: -boxes[0][1])
    names = ["north row", "middle row", "south row"] if len(ordered) == 3 else \
        [f"row {index}" for index in range(len(ordered))]
    return [(name, sorted(boxes)) for name, boxes in zip(names, ordered)]


def region_of(x, y, rows):
    for name, boxes in rows:
        x0 = boxes[0][0]
        x1 = boxes[-1][2]
        y0 = boxes[0][1]
        y1 = boxes[0][3]
        if not (y0 - MOUTH_UM <= y <= y1 + MOUTH_UM):
            continue
        if x < x0 - HALO_UM:
            return "west zone"
        if x > x1 + HALO_UM:
            return "east zone"
        gaps = [(left[2], right[0]) for left, right in zip(boxes, boxes[1:])]
        in_gap = any(left - HALO_UM / 2 <= x <= right + HALO_UM / 2 for left, right in gaps)
        if in_gap and (y < y0 + HALO_UM or y > y1 - HALO_UM):
            return f"{name}, channel mouths"
        if in_gap:
            return f"{name}, channels"
        return f"{name}, halo and pin edge"
    x0 = min(boxes[0][0] for _, boxes in rows)
    x1 = max(boxes[-1][2] for _, boxes in rows)
    if x < x0 - HALO_UM:
        return "west zone"
    if x > x1 + HALO_UM:
        return "east zone"
    above = [name for name, boxes in rows if boxes[0][1] > y]
    below = [name for name, boxes in rows if boxes[0][3] < y]
    if above and below:
        return f"band between {above[-1]} and {below[0]}"
    return "band at the edge"


def main():
    parser = argparse.ArgumentParser(description="Sums global route overflow by floorplan region.")
    parser.add_argument("layout_def")
    parser.add_argument("congestion_report")
    parser.add_argument("macro_lef")
    args = parser.parse_args()

    die, macros = read_layout(args.layout_def, args.macro_lef)
    rows = sram_rows(macros)
    cells = read_congestion(args.congestion_report)

    totals = {}
    for x, y, overflow in cells:
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            sys.exit(f"overflow_regions: a cell at ({x}, {y}) lies outside the die")
        region = region_of(x, y, rows)
        count, tracks, worst = totals.get(region, (0, 0, 0))
        totals[region] = (count + 1, tracks + overflow, max(worst, overflow))

    print(f"{'Region':<40} {'Cells':>6} {'Tracks':>7} {'Worst':>6}")
    for region, (count, tracks, worst) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{region:<40} {count:>6} {tracks:>7} {worst:>6}")
    print(f"{'all':<40} {len(cells):>6} {sum(value[1] for value in totals.values()):>7}")


if __name__ == "__main__":
    main()
