#!/usr/bin/env python3
# ==============================================================================
#  spare_cells_picture.py  spare cell clusters on the die
# ==============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
DIE_AREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
SPARE = re.compile(r"^spare_([a-z]+)(\d+)_(\w+)$")

SRAM_NAME = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_SIZE = (416.64, 118.78)

KINDS = [
    ("grid", "grid clusters", "tab:blue"),
    ("csr", "CSR clusters", "tab:red"),
    ("sort", "sort clusters", "tab:green"),
    ("tap", "TAP clusters", "tab:purple"),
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
            name, master, x, y, orientation = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orientation)
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--table", help="text file for the cluster list")
    parser.add_argument("--rst", help="file for the cluster list as a table of the integration notes")
    args = parser.parse_args()

    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        from matplotlib.patches import Rectangle
    except ImportError:
        sys.exit("spare_cells_picture: matplotlib is missing for this interpreter (make plot-env installs it under build/; see README, Requirements)")

    die, cells = read_def(args.def_path)
    clusters = collections.defaultdict(list)
    for name, cell in cells.items():
        match = SPARE.match(name)
        if match:
            kind, number, role = match.groups()
            clusters[(kind, int(number))].append((role, cell))
        elif name.startswith("spare_"):
            sys.exit(f"spare_cells_picture: {name} does not follow spare_<kind><number>_<role>")
    if not clusters:
        sys.exit("spare_cells_picture: the layout holds no spare cell")
    unknown = {kind for kind, _ in clusters} - {kind for kind, _, _ in KINDS}
    if unknown:
        sys.exit(f"spare_cells_picture: clusters of unknown kind {sorted(unknown)}")

    figure, axes = plt.subplots(figsize=(9, 5.9), dpi=110)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=1.0))
    for master, x, y, orientation in cells.values():
        if master == SRAM_NAME:
            width, height = SRAM_SIZE if orientation in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
            axes.add_patch(Rectangle((x, y), width, height, facecolor="0.85", edgecolor="0.5", linewidth=0.5))

    rows = []
    for kind, label, colour in KINDS:
        points = []
        for (cluster_kind, number), members in sorted(clusters.items()):
            if cluster_kind != kind:
                continue
            xs = [cell[1] for _, cell in members]
            ys = [cell[2] for _, cell in members]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
            points.append(centre)
            roles = collections.Counter(cell[0] for _, cell in members)
            rows.append((f"spare_{kind}{number:02d}", centre, len(members), roles))
        if points:
            cell_count = sum(len(members) for (k, _), members in clusters.items() if k == kind)
            axes.scatter([p[0] for p in points], [p[1] for p in points], s=22, color=colour,
                         label=f"{label}: {len(points)} clusters, {cell_count} cells", zorder=3)

    axes.set_xlim(die[0] - 20, die[2] + 20)
    axes.set_ylim(die[1] - 20, die[3] + 20)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=9)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=2, fontsize=8, frameon=False)
    figure.tight_layout()
    figure.savefig(args.out)

    total = sum(len(members) for members in clusters.values())
    print(f"spare_cells_picture: {len(clusters)} clusters, {total} cells, {args.out}")
    if args.table:
        with open(args.table, "w") as table:
            table.write(f"{'cluster':<16} {'x_um':>9} {'y_um':>9} {'cells':>6}  masters\n")
            for name, centre, count, roles in rows:
                masters = ", ".join(f"{master} x{number}" for master, number in sorted(roles.items()))
                table.write(f"{name:<16} {centre[0]:9.2f} {centre[1]:9.2f} {count:6d}  {masters}\n")
    if args.rst:
        # Two clusters a line, the first half of the list on the left.
        rule = "  ".join(["=" * 16, "=" * 9, "=" * 9, "=" * 5] * 2)
        half = (len(rows) + 1) // 2
        def cells_of(row):
            name, centre, count, _ = row
            return f"{name:<16}  {centre[0]:9,.2f}  {centre[1]:9,.2f}  {count:5d}"
        with open(args.rst, "w") as table:
            table.write(rule + "\n")
            heading = f"{'Cluster':<16}  {'x':<9}  {'y':<9}  {'Cells':<5}"
            table.write(f"{heading}  {heading}\n")
            table.write(rule + "\n")
            for index in range(half):
                line = cells_of(rows[index])
                if index + half < len(rows):
                    line += "  " + cells_of(rows[index + half])
                table.write(line.rstrip() + "\n")
            table.write(rule + "\n")


if __name__ == "__main__":
    main()
