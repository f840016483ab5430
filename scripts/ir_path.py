#!/usr/bin/env python3
# ==============================================================================
#  ir_path.py  supply drop split by layer along its path
# ==============================================================================

import argparse
import bisect
import csv
import heapq
import math
import os
import re
import sys

import numpy as np

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
UPPER = ("TopMetal2", "TopMetal1")
LEGS = ["TopMetal2 strap", "TopVia2 array", "TopMetal1 strap", "via stack", "Metal1 rail"]
BUCKET_UM = 20.0


def fail(message):
    sys.exit(f"ir_path: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path

# ------------------------------------------------------------------------------
#  Sign-off run of one rail
# ------------------------------------------------------------------------------


def read_solve(folder, net):
    script = need_file(os.path.join(folder, f"{net}.tcl"))
    volts = None
    ohms = None
    sources = None
    with open(script) as handle:
        for line in handle:
            match = re.match(r'set ::so::volts "([-\d.eE+]+)"', line)
            if match:
                volts = float(match.group(1))
            if line.startswith("set ::so::ohms"):
                ohms = {layer: float(value) for layer, value in re.findall(r'"(\w+)" "([-\d.eE+]+)"', line)}
            if line.startswith("set ::so::sources"):
                sources = [(found[0], [int(value) for value in found[1:]]) for found in
                           re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if volts is None or not ohms or not sources:
        fail(f"{script} gives no supply voltage, layer resistances or sources")
    for layer in UPPER + ("TopVia2", "Metal1"):
        if layer not in ohms:
            fail(f"{script} gives no resistance of {layer}")
    return volts, ohms, sources


def read_csv(path, columns):
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            fail(f"{path} starts with {header}, not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
            yield number, row


def read_pins(path):
    pins = []
    for number, row in read_csv(path, VOLTAGE_COLUMNS):
        try:
            pins.append((row[0], row[2], round(float(row[3]), 4), round(float(row[4]), 4), float(row[5])))
        except ValueError:
            fail(f"{path} line {number} is not numeric: {','.join(row)}")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def read_segments(path):
    segments = []
    for number, row in read_csv(path, CURRENT_COLUMNS):
        try:
            first = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            second = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            amperes = float(row[6])
        except ValueError:
            fail(f"{path} line {number} is not numeric: {','.join(row)}")
        if not math.isfinite(amperes) or amperes < 0:
            fail(f"{path} line {number} has a current of {row[6]}")
        segments.append((first, second, amperes))
    if not segments:
        fail(f"{path} holds no segment")
    return segments

# ------------------------------------------------------------------------------
#  Supply shapes of the layout
# ------------------------------------------------------------------------------


class BoxIndex:
    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = {}
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
                for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                    self.buckets.setdefault((bx, by), []).append(index)

    def containing(self, x, y, margin=1e-3):
        for index in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            x0, y0, x1, y1 = self.boxes[index]
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                yield index


def read_shapes(path, net):
    """Straps of the net by layer, and its vias as (cut layer, x, y, cuts), in um."""
    units = None
    via_defs = {}
    straps = {}
    vias = []
    section = None
    current_net = None
    with open(need_file(path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("VIAS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if line.startswith("END VIAS"):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*- (\S+) .*LAYERS \S+ (\S+) \S+ .*ROWCOL (\d+) (\d+)", line)
                if match:
                    via_defs[match.group(1)] = (match.group(2), int(match.group(3)) * int(match.group(4)))
                continue
            if section != "SPECIALNETS":
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current_net = match.group(1)
                continue
            if current_net != net:
                continue
            match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(\S+))",
                              line)
            if not match:
                continue
            layer, width, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            if match.group(7):
                if match.group(7) not in via_defs:
                    fail(f"{path}: via {match.group(7)} of {net} has no definition")
                cut, cuts = via_defs[match.group(7)]
                vias.append((cut, x0, y0, cuts))
            elif layer in UPPER:
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                half = width / 2
                straps.setdefault(layer, []).append((min(x0, x1) - half, min(y0, y1) - half,
                                                     max(x0, x1) + half, max(y0, y1) + half))
    if units is None or any(layer not in straps for layer in UPPER) or not vias:
        fail(f"{path} gives no units, no {' or '.join(UPPER)} strap or no via of {net}")
    scale = 1.0 / units
    straps = {layer: [tuple(value * scale for value in box) for box in boxes] for layer, boxes in straps.items()}
    vias = [(cut, x * scale, y * scale, cuts) for cut, x, y, cuts in vias]
    return straps, vias, units

# ------------------------------------------------------------------------------
#  Drop over the straps
# ------------------------------------------------------------------------------


def upper_network(segments, ohms, straps, vias):
    """Drop of each strap segment as |I| R, by leg kind."""
    indexes = {layer: BoxIndex(boxes) for layer, boxes in straps.items()}
    top_vias = [(x, y, cuts) for cut, x, y, cuts in vias if cut == "TopVia2"]
    if not top_vias:
        fail("no TopVia2 array on the net")
    via_index = BoxIndex([(x - 3, y - 6, x + 3, y + 6) for x, y, _ in top_vias])

    # The solve splits each TopVia2 array over several segments, which share its cuts.
    owners = []
    shares = {}
    for first, second, _ in segments:
        owner = None
        if {first[0], second[0]} == set(UPPER):
            lower = first if first[0] == "TopMetal1" else second
            owner = next(via_index.containing(lower[1], lower[2]), None)
            if owner is None:
                fail(f"a TopVia2 segment at ({lower[1]}, {lower[2]}) lies on no TopVia2 array")
            shares[owner] = shares.get(owner, 0) + 1
        owners.append(owner)

    neighbours = {}
    for (first, second, amperes), owner in zip(segments, owners):
        if first[0] not in UPPER or second[0] not in UPPER:
            continue
        if owner is not None:
            kind = "TopVia2 array"
            ohm = ohms["TopVia2"] * shares[owner] / top_vias[owner][2]
        else:
            layer = first[0]
            kind = f"{layer} strap"
            horizontal = abs(second[1] - first[1]) >= abs(second[2] - first[2])
            middle = ((first[1] + second[1]) / 2, (first[2] + second[2]) / 2)
            widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                      for box in (indexes[layer].boxes[index] for index in indexes[layer].containing(*middle))]
            if not widths:
                fail(f"a {layer} segment at ({middle[0]:.2f}, {middle[1]:.2f}) lies on no strap of the net")
            ohm = ohms[layer] * math.hypot(second[1] - first[1], second[2] - first[2]) / max(widths)
        neighbours.setdefault(first, []).append((second, amperes * ohm, kind))
        neighbours.setdefault(second, []).append((first, amperes * ohm, kind))
    return neighbours


def solve_upper(neighbours, sources, units):
    """Least sum of |I| R from a source: the drop itself on a grid that only delivers current."""
    drop = {}
    parts = {}
    previous = {}
    queue = []
    for layer, box in sources:
        x0, y0, x1, y1 = (value / units for value in box)
        for node in neighbours:
            if node[0] == layer and x0 - 1e-3 <= node[1] <= x1 + 1e-3 and y0 - 1e-3 <= node[2] <= y1 + 1e-3:
                drop[node] = 0.0
                parts[node] = {}
                heapq.heappush(queue, (0.0, node))
    if not queue:
        fail("no node of the solve lies on a source")
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > drop[node]:
            continue
        for other, volts, kind in neighbours[node]:
            if distance + volts < drop.get(other, math.inf):
                drop[other] = distance + volts
                share = dict(parts[node])
                share[kind] = share.get(kind, 0.0) + volts
                parts[other] = share
                previous[other] = node
                heapq.heappush(queue, (drop[other], other))
    return drop, parts, previous

# ------------------------------------------------------------------------------
#  Via stacks down to the rails
# ------------------------------------------------------------------------------


def stacks(segments, ohms, vias, drop, parts, rails):
    """Each stack: its place, the strap legs above it, its own I R and the rail drop at its foot."""
    levels = {}
    for cut, x, y, cuts in vias:
        levels.setdefault((round(x, 4), round(y, 4)), {})[cut] = cuts
    feet = {key: cuts for key, cuts in levels.items() if "Via1" in cuts and "TopVia1" in cuts}
    if not feet:
        fail("no via stack from Metal1 to TopMetal1 on the net")
    foot_index = BoxIndex([(x - 3.5, y - 0.5, x + 3.5, y + 0.5) for x, y in feet])
    keys = list(feet)

    # Current of each stack from its TopVia1 segments
    current = {}
    tops = {}
    for first, second, amperes in segments:
        if {first[0], second[0]} != {"Metal5", "TopMetal1"}:
            continue
        upper = first if first[0] == "TopMetal1" else second
        lower = second if upper is first else first
        found = next(foot_index.containing(lower[1], lower[2]), None)
        if found is None:
            continue
        current[found] = current.get(found, 0.0) + amperes
        tops.setdefault(found, set()).add(upper)

    rows = []
    for found, amperes in current.items():
        x, y = keys[found]
        cuts = feet[keys[found]]
        ohm = sum(ohms[cut] / count for cut, count in cuts.items())
        reached = [node for node in tops[found] if node in drop]
        foot = rail_drop(rails, y, x, 3.5)
        if not reached or foot is None:
            continue
        top = min(reached, key=lambda node: drop[node])
        rows.append((x, y, top, parts[top], amperes * ohm, foot))
    if not rows:
        fail("no via stack has both a strap node and a rail pin beside it")
    return rows


def nearest_rail(rail_ys, y, reach=1.9):
    index = bisect.bisect_left(rail_ys, y)
    near = [rail_ys[i] for i in (index - 1, index) if 0 <= i < len(rail_ys) and abs(rail_ys[i] - y) <= reach]
    return min(near, key=lambda value: abs(value - y)) if near else None


def rail_drop(rails, y, x, reach):
    row = rails.get(y)
    if not row:
        return None
    index = bisect.bisect_left(row, (x,))
    near = [row[i] for i in (index - 1, index) if 0 <= i < len(row) and abs(row[i][0] - x) <= reach]
    if not near:
        return None
    return min(near, key=lambda pin: abs(pin[0] - x))[1]

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Splits the static drop of a supply net by layer, along the path "
                                                 "from its taps to the worst pin and over its hot region.")
    parser.add_argument("--ir", required=True, help="sign-off folder with NET.tcl, NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the drop was solved on")
    parser.add_argument("--net", action="append", help="supply net (default VDD and VSS)")
    parser.add_argument("--hot-share", type=float, default=0.85,
                        help="stacks whose foot drops by this share of the worst or more form the hot region")
    parser.add_argument("--tolerance-pct", type=float, default=10.0,
                        help="largest rms error of the fitted legs at the stack feet, in percent of the worst drop")
    args = parser.parse_args()
    if not 0 < args.hot_share < 1:
        fail("--hot-share lies between 0 and 1")

    for net in args.net or ["VDD", "VSS"]:
        volts, ohms, sources = read_solve(args.ir, net)
        pins = read_pins(os.path.join(args.ir, f"{net}.voltage.csv"))
        segments = read_segments(os.path.join(args.ir, f"{net}.current.csv"))
        straps, vias, units = read_shapes(args.layout, net)

        # Pins by rail, each on the rail of the nearest row of stack feet
        power = sum(pin[4] for pin in pins) / len(pins) > volts / 2
        rail_ys = sorted({round(y, 4) for cut, _, y, _ in vias if cut == "Via1"})
        if not rail_ys:
            fail(f"{net}: no Via1 down to a Metal1 rail")
        rails = {}
        for name, layer, x, y, value in pins:
            if layer != "Metal1":
                fail(f"{net}: pin of {name} lies on {layer}, not on a Metal1 rail")
            rail = nearest_rail(rail_ys, y)
            if rail is not None:
                rails.setdefault(rail, []).append((x, (volts - value) if power else value, name))
        for row in rails.values():
            row.sort()

        drop, parts, previous = solve_upper(upper_network(segments, ohms, straps, vias), sources, units)
        rows = stacks(segments, ohms, vias, drop, parts, rails)

        # The legs are scaled to the pin drops at the stack feet, as the solve meshes straps and arrays
        # in its own way. The scales and the fit's error show how far the geometric resistances hold.
        kinds = LEGS[:4]
        matrix = np.array([[row[3].get(kind, 0.0) for kind in kinds[:3]] + [row[4]] for row in rows])
        feet = np.array([row[5] for row in rows])
        scales, _, _, _ = np.linalg.lstsq(matrix, feet, rcond=None)
        fitted = matrix @ scales
        rms = math.sqrt(float(np.mean((fitted - feet) ** 2)))

        worst_index = max(range(len(pins)), key=lambda index: (volts - pins[index][4]) if power else pins[index][4])
        name, _, x, y, value = pins[worst_index]
        worst = (volts - value) if power else value
        rms_pct = rms / worst * 100
        print(f"{net}: {len(rows)} via stacks; legs scaled by " +
              ", ".join(f"{kind} {scale:.2f}" for kind, scale in zip(kinds, scales)) +
              f"; error at the stack feet {rms * 1000:.3f} mV rms ({rms_pct:.1f}% of the worst drop)")
        if rms_pct > args.tolerance_pct or min(scales) < 0.5 or max(scales) > 2.0:
            fail(f"{net}: the strap and stack resistances do not describe the solve (scales "
                 f"{', '.join(f'{scale:.2f}' for scale in scales)}, error {rms_pct:.1f}%)")

        # Worst pin, fed by the stack on its rail whose foot drops least within one strap pitch
        rail = nearest_rail(rail_ys, y)
        same_rail = [row for row in rows if row[1] == rail and abs(row[0] - x) <= 101.0]
        if not same_rail:
            fail(f"{net}: no via stack on the rail of {name} at y = {y}")
        feed = min(same_rail, key=lambda row: row[5])
        fx, fy, top, legs, stack_drop, foot = feed
        path = [top]
        while path[-1] in previous:
            path.append(previous[path[-1]])
        path.reverse()

        print(f"{net} worst pin {name} at ({x:.2f}, {y:.2f}) um: {worst * 1000:.3f} mV, fed by the stack at "
              f"({fx:.2f}, {fy:.2f}) um from the tap at ({path[0][1]:.2f}, {path[0][2]:.2f}) um")
        print(f"  {'Leg':<16} {'Length um':>10} {'Drop mV':>8} {'Scaled':>8} {'Drop after':>11}")
        lengths = {}
        for first, second in zip(path, path[1:]):
            if first[0] == second[0]:
                kind = f"{first[0]} strap"
                lengths[kind] = lengths.get(kind, 0.0) + math.hypot(second[1] - first[1], second[2] - first[2])
        raw = [legs.get(kind, 0.0) for kind in kinds[:3]] + [stack_drop, worst - foot]
        scaled = [value * scale for value, scale in zip(raw[:4], scales)] + [worst - foot]
        # The scaled legs down to the stack foot are shared out so that they meet the foot's own drop.
        above = sum(scaled[:4])
        scaled[:4] = [value * foot / above for value in scaled[:4]] if above > 0 else scaled[:4]
        total = 0.0
        for kind, value, fitted_value in zip(LEGS, raw, scaled):
            total += fitted_value
            length = lengths.get(kind, abs(fx - x) if kind == "Metal1 rail" else 0.0)
            print(f"  {kind:<16} {length:>10.1f} {value * 1000:>8.3f} {fitted_value * 1000:>8.3f} "
                  f"{total * 1000:>11.3f}")

        # Hot region: every stack whose foot drops by the given share of the worst
        hot = [index for index, row in enumerate(rows) if row[5] >= args.hot_share * worst]
        if hot:
            shares = (matrix[hot] * scales).sum(axis=0)
            ys = [rows[index][1] for index in hot]
            xs = [rows[index][0] for index in hot]
            print(f"{net} hot region: {len(hot)} stacks with a foot drop of {args.hot_share * worst * 1000:.2f} mV "
                  f"or more, x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um; "
                  "their drop to the foot splits as " +
                  ", ".join(f"{kind} {value / shares.sum() * 100:.0f}%" for kind, value in zip(kinds, shares)))
        print()


if __name__ == "__main__":
    main()
