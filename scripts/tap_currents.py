#!/usr/bin/env python3
# ==============================================================================
#  tap_currents.py  current entering the grid at each supply tap
# ==============================================================================

import argparse
import csv
import os
import re
import sys

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The solve script gives its sources in database units, the current table in um.
# A wrong unit leaves a source with no segment, which fails below.
UNITS_PER_UM = 1000

# The tap currents must add up to the instance power over the supply voltage.
BALANCE_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"tap_currents: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path

# ------------------------------------------------------------------------------
#  Solve script of one rail
# ------------------------------------------------------------------------------


def read_solve(folder, net):
    script = need_file(os.path.join(folder, f"{net}.tcl"))
    found_net = None
    volts = None
    watts = None
    sources = None
    with open(script) as handle:
        for line in handle:
            match = re.match(r'set ::so::net "(\w+)"', line)
            if match:
                found_net = match.group(1)
            match = re.match(r'set ::so::volts "([-\d.eE+]+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::watts"):
                values = re.findall(r'"(?:[^"\\]|\\.)*" "([-\d.eE+]+)"', line)
                if not values:
                    fail(f"{script}: the instance power list is empty or unreadable")
                watts = sum(float(value) for value in values)
            if line.startswith("set ::so::sources"):
                sources = [(found[0], [int(value) / UNITS_PER_UM for value in found[1:]]) for found in
                           re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if found_net != net:
        fail(f"{script} solves net {found_net}, not {net}")
    if volts is None or watts is None or not sources:
        fail(f"{script} gives no supply voltage, instance power or sources")
    return volts, watts, sources


def check_log(folder, net):
    log = need_file(os.path.join(folder, f"{net}.log"))
    with open(log) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text or re.search(r"^Error", text, re.M):
        fail(f"{log}: the solve did not finish cleanly")
    if not re.search(rf"^Net\s*:\s*{net}\s*$", text, re.M):
        fail(f"{log} reports no IR result for {net}")

# ------------------------------------------------------------------------------
#  Segments crossing each source box
# ------------------------------------------------------------------------------


def inside(box, layer, x, y):
    box_layer, (x0, y0, x1, y1) = box
    return layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1


def tap_currents(folder, net, sources):
    path = need_file(os.path.join(folder, f"{net}.current.csv"))
    currents = [0.0] * len(sources)
    segments = [0] * len(sources)
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            fail(f"{path} starts with {header}, not {CURRENT_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(CURRENT_COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields, not {len(CURRENT_COLUMNS)}")
            try:
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                fail(f"{path} line {number} is not numeric: {','.join(row)}")
            if current < 0:
                fail(f"{path} line {number} gives a negative current")
            rows += 1

            # Nodes inside one box all sit at the supply, so only segments that
            # leave the box carry the tap's current.
            for index, box in enumerate(sources):
                if inside(box, row[0], x0, y0) != inside(box, row[3], x1, y1):
                    currents[index] += current
                    segments[index] += 1
    if rows == 0:
        fail(f"{path} holds no segments")
    for index, count in enumerate(segments):
        if count == 0:
            fail(f"{path}: no segment leaves source {index + 1} of {net}")
    return currents, segments

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Current entering the grid at each supply tap.")
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    if not os.path.isdir(args.folder):
        fail(f"{args.folder} is not a folder")

    print(f"{'net':<5} {'tap':>3}  {'layer':<10} {'x (um)':>9} {'y (um)':>9}  {'segments':>8}  {'current (mA)':>12}  {'share':>6}")
    for net in args.nets:
        check_log(args.folder, net)
        volts, watts, sources = read_solve(args.folder, net)
        currents, segments = tap_currents(args.folder, net, sources)

        total = sum(currents)
        expected = watts / volts
        for index, ((layer, (x0, y0, x1, y1)), current) in enumerate(zip(sources, currents)):
            print(f"{net:<5} {index + 1:>3}  {layer:<10} {(x0 + x1) / 2:>9.3f} {(y0 + y1) / 2:>9.3f}  "
                  f"{segments[index]:>8}  {current * 1e3:>12.2f}  {current / total:>6.1%}")
        print(f"{net:<5} sum of taps {total * 1e3:.2f} mA, power {watts * 1e3:.2f} mW over {volts:g} V "
              f"gives {expected * 1e3:.2f} mA")
        if abs(total - expected) > BALANCE_TOLERANCE * expected:
            fail(f"{net}: the taps carry {total * 1e3:.2f} mA, and the load draws {expected * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
