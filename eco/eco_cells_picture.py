#!/usr/bin/env python3
# ==============================================================================
#  eco_cells_picture.py  cells that a functional ECO added, on the die
# ==============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
DIE_AREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)

# SRAM outline, as placed in every orientation of the flow
SRAM_NAME = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_SIZE = (416.64, 118.78)

# groups of the ECO's cells, by the name that the ECO script gives them
GROUPS = [
    ("register and decode", re.compile(r"^u_csr\.(qual_min_eco\.|qual_min_q)")),
    ("compare at the sort", re.compile(r"^u_sort\.qual_min_eco\.")),
    ("IDCODE version", re.compile(r"^u_tap\.qual_min_eco\.")),
    ("repair buffers and diodes", re.compile(r".")),
]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(UNITS.search(text).group(1))
    die = [int(value) / units for value in DIE_AREA.search(text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = COMPONENT.search(entry.strip())
        if match:
            name, master, x, y = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        from matplotlib.patches import Rectangle
    except ImportError:
        sys.exit("eco_cells_picture: matplotlib is missing for this interpreter (python3 -m pip install matplotlib)")

    _, start_cells = read_def(args.start)
    die, eco_cells = read_def(args.eco)
    gone = [name for name, cell in start_cells.items()
            if name not in eco_cells and not cell[0].startswith("sg13g2_fill")]
    if gone:
        sys.exit(f"eco_cells_picture: {len(gone)} cells of the start are missing, first {gone[0]}")

    added = {name: cell for name, cell in eco_cells.items()
             if name not in start_cells and not cell[0].startswith("sg13g2_fill")}
    if not added:
        sys.exit("eco_cells_picture: the ECO's layout adds no cell")

    grouped = collections.defaultdict(list)
    for name, cell in added.items():
        for label, pattern in GROUPS:
            if pattern.match(name):
                grouped[label].append(cell)
                break

    figure, axes = plt.subplots(figsize=(9, 5.9), dpi=110)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=1.0))
    for master, x, y in eco_cells.values():
        if master == SRAM_NAME:
            axes.add_patch(Rectangle((x, y), *SRAM_SIZE, color="0.85"))
    markers = {"register and decode": ("tab:blue", "o"), "compare at the sort": ("tab:red", "s"),
               "IDCODE version": ("tab:green", "^"), "repair buffers and diodes": ("tab:orange", "x")}
    for label, _ in GROUPS:
        cells = grouped.get(label, [])
        if cells:
            colour, marker = markers[label]
            axes.scatter([cell[1] for cell in cells], [cell[2] for cell in cells], s=14, c=colour,
                         marker=marker, label=f"{label} ({len(cells)})")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=10)
    axes.legend(loc="upper left", fontsize=8, framealpha=0.9)
    figure.tight_layout()
    figure.savefig(args.out)

    for label, _ in GROUPS:
        print(f"{label:28s} {len(grouped.get(label, [])):5d}")
    print(f"{'cells added':28s} {len(added):5d}")


if __name__ == "__main__":
    main()
