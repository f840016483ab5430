#!/usr/bin/env python3
# ==============================================================================
#  activity_summary.py  link, broadcast and SRAM activity of a power run
# ==============================================================================

import argparse
import json
import os
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION    = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
INSTANCE      = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)

OUTPUT_PINS   = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER      = re.compile(r"^sg13g2_(buf|dlygate)")
LINK_PORT     = re.compile(r"^st([1-4])_(data\[(\d+)\]|frame)$")
BROADCAST     = re.compile(r"^g_bcast\[(\d+)\]\.u_bcast\.(\w+?)_q\b")
MACRO         = re.compile(r"^g_group\[(\d+)\]\.u_group\.u_sram(\d)\.u_macro$")
MACRO_COUNT   = 15
PARTS         = ("clock", "sequential", "combinational", "macro", "switching", "internal", "leakage")
CYCLES_PER_CROSSING = 4


class SummaryError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------

def read_activity(path):
    """Pin and port name to (transitions per second, probability of one)."""
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SummaryError("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise SummaryError("%s:%d: unparsed line %r" % (path, number, line[:120]))
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise SummaryError("%s:%d: bad numbers %r" % (path, number, line[:120]))
            activity[match.group(1).replace("\\", "")] = (rate, probability)
    if not activity:
        raise SummaryError("%s holds no activity" % path)
    return activity


def read_instances(path):
    """Instance name to (cell, total power in W)."""
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SummaryError("cannot read %s: %s" % (path, error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SummaryError("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SummaryError("%s:%d: %d columns, expected %d" % (path, number, len(fields), len(header)))
            try:
                instances[fields[0]] = (fields[1], float(fields[-1]))
            except ValueError:
                raise SummaryError("%s:%d: bad power %r" % (path, number, fields[-1]))
    if not instances:
        raise SummaryError("%s lists no instance" % path)
    return instances


def read_netlist(path):
    """Drivers and loads of each net of the flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SummaryError("cannot read %s: %s" % (path, error))
    drivers = {}
    loads = {}
    outputs = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        outputs.setdefault(name, {})
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.lstrip("\\")
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
                outputs[name][pin] = net
            else:
                loads.setdefault(net, []).append((name, cell, pin))
    if not outputs:
        raise SummaryError("%s holds no cell instance" % path)
    return drivers, loads, outputs


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        raise SummaryError("cannot read the power check of %s: %s" % (path, error))
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    missing = [name for name in ["power_mw", "workload_ns"] + [part + "_power_mw" for part in PARTS]
               if name not in figures]
    if missing or not total:
        raise SummaryError("%s lacks power figures %s (status %s)" % (path, missing, power.get("status")))
    return figures, total[0]


# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

def mean(values):
    return sum(values) / len(values) if values else float("nan")


def link_figures(activity, per_cycle):
    links = {}
    for name, (rate, probability) in activity.items():
        match = LINK_PORT.match(name)
        if match:
            entry = links.setdefault(int(match.group(1)), {"data": [], "frame": None})
            if match.group(3) is None:
                entry["frame"] = (rate * per_cycle, probability)
            else:
                entry["data"].append(rate * per_cycle)
    for link in range(1, 5):
        entry = links.get(link)
        if entry is None or len(entry["data"]) != 64 or entry["frame"] is None:
            raise SummaryError("station link %d ports missing from the activity" % link)
    return links


def instance_power(instances, name):
    if name not in instances:
        raise SummaryError("%s is missing from the power table" % name)
    return instances[name][1]


def broadcast_figures(activity, per_cycle, netlist, instances):
    drivers, loads, outputs = netlist
    fields = {}
    register_rates = []
    tree_rates = []
    endpoints = 0
    power = 0.0
    for net, (name, pin) in drivers.items():
        match = BROADCAST.match(name)
        if not match or pin != "Q":
            continue
        key = name + "." + pin
        if key not in activity:
            raise SummaryError("no activity for %s" % key)
        rate = activity[key][0] * per_cycle
        register_rates.append(rate)
        fields.setdefault(match.group(2), []).append(rate)
        power += instance_power(instances, name)

        # repeaters between the register and the track units
        pending = [net]
        while pending:
            current = pending.pop()
            for load, cell, _ in loads.get(current, []):
                if REPEATER.match(cell):
                    if "X" not in outputs.get(load, {}):
                        raise SummaryError("repeater %s drives no net" % load)
                    pending.append(outputs[load]["X"])
                    key = load + ".X"
                    if key not in activity:
                        raise SummaryError("no activity for %s" % key)
                    tree_rates.append(activity[key][0] * per_cycle)
                    power += instance_power(instances, load)
                else:
                    endpoints += 1
    if not register_rates:
        raise SummaryError("no broadcast register found in the netlist")
    return {"registers": len(register_rates), "register_rate": mean(register_rates),
            "fields": {field: (len(rates), mean(rates)) for field, rates in sorted(fields.items())},
            "repeaters": len(tree_rates), "repeater_rate": mean(tree_rates),
            "endpoints": endpoints, "power_mw": 1e3 * power}


def sram_figures(activity, per_cycle, instances):
    macros = sorted(name for name in instances if MACRO.match(name))
    if len(macros) != MACRO_COUNT:
        raise SummaryError("%d SRAM macros in the power table, expected %d" % (len(macros), MACRO_COUNT))
    rows = []
    for name in macros:
        def pin(pin_name):
            key = name + "." + pin_name
            if key not in activity:
                raise SummaryError("no activity for %s" % key)
            return activity[key]
        enable, write, bist_enable = pin("A_MEN")[1], pin("A_WEN")[1], pin("A_BIST_MEN")[1]
        address = mean([pin("A_ADDR[%d]" % bit)[0] * per_cycle for bit in range(8)])
        data_out = mean([pin("A_DOUT[%d]" % bit)[0] * per_cycle for bit in range(32)])
        # No port writes while traffic runs, so the enable and write
        # probabilities are taken as independent.
        rows.append({"name": name, "men": enable, "wen": write, "bist_men": bist_enable,
                     "reads": CYCLES_PER_CROSSING * enable * (1.0 - write),
                     "writes": CYCLES_PER_CROSSING * enable * write,
                     "address": address, "data_out": data_out,
                     "power_mw": 1e3 * instances[name][1]})
    return rows


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print link, broadcast and SRAM activity of a power run.")
    parser.add_argument("folder", help="output folder of a sign-off run with its power check")
    parser.add_argument("--netlist", help="final netlist (default: FOLDER/layout/final.v)")
    arguments = parser.parse_args()

    folder = arguments.folder
    netlist = arguments.netlist or os.path.join(folder, "layout", "final.v")
    try:
        figures, total = read_report(os.path.join(folder, "report.json"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        connections = read_netlist(netlist)

        if "clk" not in activity or activity["clk"][0] <= 0:
            raise SummaryError("the core clock has no activity")
        per_cycle = 2.0 / activity["clk"][0]

        links = link_figures(activity, per_cycle)
        broadcast = broadcast_figures(activity, per_cycle, connections, instances)
        srams = sram_figures(activity, per_cycle, instances)
    except SummaryError as error:
        print("activity_summary: %s" % error, file=sys.stderr)
        return 1

    # ------------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------------

    print("power      %s" % total)
    print("window     %.1f ns, %.0f core cycles" % (figures["workload_ns"], figures["workload_ns"] / (1e9 * per_cycle)))
    for part in PARTS:
        print("%-14s %8.3f mW" % (part, figures[part + "_power_mw"]))

    print()
    print("Station links, toggles per cycle per bit")
    print("%-6s %8s %8s %8s %8s %8s" % ("link", "data", "min", "max", "frame", "P(frame)"))
    all_bits = []
    for link in range(1, 5):
        data = links[link]["data"]
        all_bits += data
        frame_rate, frame_high = links[link]["frame"]
        print("st%-4d %8.3f %8.3f %8.3f %8.3f %8.3f"
              % (link, mean(data), min(data), max(data), frame_rate, frame_high))
    print("%-6s %8.3f" % ("all", mean(all_bits)))

    print()
    print("Broadcast registers and their fanout, toggles per cycle per bit")
    print("%-22s %6d %8.3f" % ("registers", broadcast["registers"], broadcast["register_rate"]))
    for field, (count, rate) in broadcast["fields"].items():
        print("  %-20s %6d %8.3f" % (field, count, rate))
    print("%-22s %6d %8.3f" % ("repeater nets", broadcast["repeaters"], broadcast["repeater_rate"]))
    print("%-22s %6d" % ("fanout pins", broadcast["endpoints"]))
    print("%-22s %15.3f mW" % ("registers and repeaters", broadcast["power_mw"]))

    print()
    print("SRAMs, accesses per crossing of %d cycles" % CYCLES_PER_CROSSING)
    print("%-36s %6s %6s %6s %6s %6s %6s %6s %7s"
          % ("macro", "P(MEN)", "P(WEN)", "BIST", "reads", "writes", "addr", "dout", "mW"))
    for row in srams:
        print("%-36s %6.3f %6.3f %6.3f %6.2f %6.2f %6.3f %6.3f %7.3f"
              % (row["name"], row["men"], row["wen"], row["bist_men"], row["reads"], row["writes"],
                 row["address"], row["data_out"], row["power_mw"]))
    print("%-36s %6.3f %6.3f %6.3f %6.2f %6.2f %6.3f %6.3f %7.3f"
          % ("mean", mean([row["men"] for row in srams]), mean([row["wen"] for row in srams]),
             mean([row["bist_men"] for row in srams]), mean([row["reads"] for row in srams]),
             mean([row["writes"] for row in srams]), mean([row["address"] for row in srams]),
             mean([row["data_out"] for row in srams]), sum(row["power_mw"] for row in srams)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
