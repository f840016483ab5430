#!/usr/bin/env python3
# ==============================================================================
#  ir_map.py  static drop map of each supply rail
# ==============================================================================

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle
except ImportError:
    sys.exit("ir_map: matplotlib is missing for this interpreter (make plot-env installs it under build/; see README, Requirements)")

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"ir_map: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path

# ------------------------------------------------------------------------------
#  Macro sizes
# ------------------------------------------------------------------------------


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need_file(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------


def transform(orient, dx, dy):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }[orient]


def parse_pin(statement, units):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    ports = []
    boxes = []
    layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER":
            layer = tokens[index + 1]
            numbers = [token for token in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", token)][:4]
            boxes.append([int(value) for value in numbers])
        elif word in ("FIXED", "PLACED", "COVER") and boxes:
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            corners = [transform(orient, box[i], box[j]) for box in boxes for i, j in ((0, 1), (2, 3))]
            xs = [x + dx for dx, _ in corners]
            ys = [y + dy for _, dy in corners]
            ports.append((net, use, layer, (min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units))
            boxes = []
        index += 1
    return ports


def read_layout(path, sizes):
    units = None
    die = None
    macros = []
    taps = []
    section = None
    statement = None
    with open(need_file(path)) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                continue
            if line.startswith("END "):
                if section == "pins":
                    break
                section = None
                continue
            if statement is None:
                words = line.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    continue
                if section == "components" and words[2] not in sizes:
                    continue
                statement = ""
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            if section == "components":
                words = statement.split()
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if not match:
                    fail(f"{path}: macro {words[1]} is not placed")
                width, height = sizes[words[2]]
                if match.group(3) in ROTATED:
                    width, height = height, width
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                macros.append((words[1], words[2], x, y, x + width, y + height))
            else:
                taps.extend(port for port in parse_pin(statement, units) if port[1] in ("POWER", "GROUND"))
            statement = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not macros:
        fail(f"{path} places no instance of {', '.join(sorted(sizes))}")
    if not any(tap[1] == "POWER" for tap in taps) or not any(tap[1] == "GROUND" for tap in taps):
        fail(f"{path} has no pin of USE POWER and USE GROUND")
    return tuple(value / units for value in die), macros, taps, units

# ------------------------------------------------------------------------------
#  Sign-off run of one rail
# ------------------------------------------------------------------------------


def read_solve(folder, rail, use, rail_taps, units):
    script = need_file(os.path.join(folder, f"{rail}.tcl"))
    log = need_file(os.path.join(folder, f"{rail}.log"))
    volts = None
    sources = None
    with open(script) as handle:
        for line in handle:
            match = re.match(r'set ::so::volts "([-\d.eE+]+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::sources"):
                sources = [[int(value) / units for value in re.findall(r"-?\d+", box)]
                           for box in re.findall(r'\[list((?: "-?\d+"){4})\]', line)]
    if volts is None or not sources:
        fail(f"{script} sets no supply voltage or no source")
    reference = volts if use == "POWER" else 0.0

    solved = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
            if match:
                solved = float(match.group(1))
    if solved is None:
        fail(f"{log} has no supply voltage line, so the solve did not finish")
    if abs(solved - reference) > 0.005:
        fail(f"{log} solved {rail} at {solved} V, not at {reference} V")

    # The marks come from the layout, so every tap must be one of the solve's sources.
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in sources]
    for _, _, _, x, y in rail_taps:
        if min(math.hypot(x - cx, y - cy) for cx, cy in centres) > 1.0:
            fail(f"{rail} tap at ({x:.2f}, {y:.2f}) is not a source of {script}")
    if len(centres) != len(rail_taps):
        fail(f"{script} has {len(centres)} {rail} sources, the layout {len(rail_taps)} taps")
    return volts, reference

# ------------------------------------------------------------------------------
#  Pin voltages
# ------------------------------------------------------------------------------


def read_voltages(path, die):
    names = []
    points = []
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if header != COLUMNS:
            fail(f"{path} starts with {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path} line {number} is not numeric: {','.join(row)}")
            names.append(row[0])
    if not points:
        fail(f"{path} holds no pin voltages")
    x, y, volts = np.array(points).T
    if not np.all(np.isfinite(volts)):
        fail(f"{path} holds a voltage that is not a number")
    outside = (x < die[0] - 1) | (x > die[2] + 1) | (y < die[1] - 1) | (y > die[3] + 1)
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"{path} line {first + 2} lies outside the die ({x[first]}, {y[first]}), so X and Y are not in um")
    return names, x, y, volts

# ------------------------------------------------------------------------------
#  Binning
# ------------------------------------------------------------------------------


def bin_drop(x, y, drop_mv, die, bin_um, macros):
    columns = math.ceil((die[2] - die[0]) / bin_um)
    rows = math.ceil((die[3] - die[1]) / bin_um)
    column = np.minimum(((x - die[0]) / bin_um).astype(int), columns - 1)
    row = np.minimum(((y - die[1]) / bin_um).astype(int), rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drop_mv)
    grid = grid.reshape(rows, columns)
    grid[np.isinf(grid)] = np.nan

    # Bins between two pin rows get their neighbours' worst, but SRAM bins stay empty.
    centre_x = die[0] + (np.arange(columns) + 0.5) * bin_um
    centre_y = die[1] + (np.arange(rows) + 0.5) * bin_um
    inside = np.zeros((rows, columns), dtype=bool)
    for _, _, x0, y0, x1, y1 in macros:
        inside |= np.outer((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.full_like(grid, np.nan)
    for dy in range(3):
        for dx in range(3):
            neighbours = np.fmax(neighbours, padded[dy:dy + rows, dx:dx + columns])
    gaps = np.isnan(grid) & ~inside
    grid[gaps] = neighbours[gaps]
    return grid


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(value))
    for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value * (1 + 1e-9):
            return step * power
    return 10 * power

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------


def draw(path, rail, title, grid, die, macros, taps, worst, summary, scale_mv, bin_um):
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    margin = 0.06 * height_um
    figure, axes = plt.subplots(figsize=(16, 10), dpi=110)

    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#d0d0d0")
    colours.set_over("#ff40ff")
    image = axes.imshow(grid, origin="lower", extent=die[0:1] + die[2:3] + die[1:2] + die[3:4],
                        cmap=colours, vmin=0.0, vmax=scale_mv, interpolation="nearest", zorder=1)
    bar = figure.colorbar(image, ax=axes, fraction=0.025, pad=0.015,
                          extend="max" if worst[0] > scale_mv else "neither")
    bar.set_label(f"static drop of {rail} (mV)", fontsize=11)
    bar.ax.tick_params(labelsize=10)

    # Die and SRAM outlines
    axes.add_patch(Rectangle(die[:2], width_um, height_um, fill=False, edgecolor="black", linewidth=1.2, zorder=3))
    for _, _, x0, y0, x1, y1 in macros:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.2, zorder=3))

    # Supply taps
    middle_y = (die[1] + die[3]) / 2
    for net, _, layer, x, y in sorted(taps, key=lambda tap: (tap[0] != rail, tap[3])):
        own = net == rail
        north = y > middle_y
        axes.plot(x, y, marker="s", markersize=11 if own else 8, zorder=5,
                  markerfacecolor="white" if own else "none", markeredgecolor="black" if own else "#808080",
                  markeredgewidth=2.0 if own else 1.0, alpha=1.0 if own else 0.6)
        label = f"{net} tap ({x:.1f}, {y:.1f})" if own else net
        axes.annotate(label, (x, y), xytext=(x, die[3] + margin * 0.45 if north else die[1] - margin * 0.45),
                      ha="center", va="center", fontsize=10 if own else 8, zorder=5,
                      fontweight="bold" if own else "normal", color="black" if own else "#808080",
                      arrowprops=dict(arrowstyle="-", color="black" if own else "#a0a0a0", linewidth=0.8))

    # Worst point
    value, name, x, y = worst
    axes.plot(x, y, marker="X", markersize=15, markerfacecolor="white", markeredgecolor="black",
              markeredgewidth=1.5, zorder=6)
    offset_x = 90 if x < die[0] + width_um / 2 else -90
    offset_y = 60 if y < middle_y else -60
    axes.annotate(f"worst {value:.2f} mV\n{name}\n({x:.1f}, {y:.1f}) um", (x, y), xytext=(offset_x, offset_y),
                  textcoords="offset points", ha="left" if offset_x > 0 else "right", va="center", fontsize=10,
                  zorder=6, bbox=dict(boxstyle="round", facecolor="white", edgecolor="black", alpha=0.9),
                  arrowprops=dict(arrowstyle="->", color="black", linewidth=1.2))

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1] - margin, die[3] + margin)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=11)
    axes.set_ylabel("y (um)", fontsize=11)
    axes.tick_params(labelsize=10)
    axes.set_title(f"{title}: static IR drop of {rail}\n{summary}", fontsize=13)
    above = " Magenta bins lie above the scale." if worst[0] > scale_mv else ""
    axes.annotate(f"Each {bin_um:g} um bin shows its worst pin. Grey bins hold no cell pin "
                  f"(SRAM strips and their halos, with each SRAM outlined in black).{above}",
                  (0.5, 0.0), xycoords="axes fraction", xytext=(0, -48), textcoords="offset points",
                  ha="center", va="top", fontsize=10)
    figure.savefig(path, bbox_inches="tight", pad_inches=0.2)
    plt.close(figure)

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Draws the static IR drop of each supply rail over the layout.")
    parser.add_argument("--voltages", required=True, help="folder of the sign-off's RAIL.voltage.csv, .tcl and .log")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the drop was solved on")
    parser.add_argument("--title", required=True, help="run and layout, such as 'W2, layout R9, workload activity'")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--prefix", default="ir")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale, to share it between maps")
    parser.add_argument("--bin-um", type=float, default=6.0)
    parser.add_argument("--macro-lef", action="append", help="LEF of the macros to outline (default: the kit's SRAM)")
    args = parser.parse_args()
    if args.scale_mv is not None and args.scale_mv <= 0:
        fail("--scale-mv must be above 0")
    if args.bin_um <= 0:
        fail("--bin-um must be above 0")
    if not args.macro_lef:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set, so give --macro-lef")
        args.macro_lef = [os.path.join(os.environ["PDK_ROOT"], SRAM_LEF)]

    # Layout
    sizes = read_macro_sizes(args.macro_lef)
    die, macros, taps, units = read_layout(args.layout, sizes)
    rails = sorted({(tap[0], tap[1]) for tap in taps}, key=lambda rail: (rail[1] != "POWER", rail[0]))

    # Drop of each rail
    results = []
    for rail, use in rails:
        rail_taps = [tap for tap in taps if tap[0] == rail]
        volts, reference = read_solve(args.voltages, rail, use, rail_taps, units)
        names, x, y, pin_volts = read_voltages(os.path.join(args.voltages, f"{rail}.voltage.csv"), die)
        drop_mv = (reference - pin_volts if use == "POWER" else pin_volts - reference) * 1000.0
        worst = int(np.argmax(drop_mv))
        results.append((rail, volts, names, x, y, drop_mv, worst))

    scale_mv = args.scale_mv or nice_ceiling(max(result[5][result[6]] for result in results))
    os.makedirs(args.out_dir, exist_ok=True)
    for rail, volts, names, x, y, drop_mv, worst in results:
        grid = bin_drop(x, y, drop_mv, die, args.bin_um, macros)
        worst_point = (drop_mv[worst], names[worst].replace("\\", ""), x[worst], y[worst])
        summary = (f"{len(drop_mv):,} pins, worst {drop_mv[worst]:.2f} mV "
                   f"({drop_mv[worst] / (volts * 10):.2f}% of {volts:g} V), mean {drop_mv.mean():.2f} mV")
        path = os.path.join(args.out_dir, f"{args.prefix}_{rail.lower()}.png")
        draw(path, rail, args.title, grid, die, macros, taps, worst_point, summary, scale_mv, args.bin_um)
        print(f"{rail}: {len(drop_mv)} pins, worst {drop_mv[worst]:.3f} mV at {worst_point[1]} "
              f"({x[worst]:.2f}, {y[worst]:.2f}) um, mean {drop_mv.mean():.3f} mV, "
              f"{len(macros)} macros, {len(taps)} taps, scale 0 to {scale_mv:g} mV, {path}")


if __name__ == "__main__":
    main()
