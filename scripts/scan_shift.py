#!/usr/bin/env python3
# ==============================================================================
#  scan_shift.py  inputs and verdict of the scan shift test
# ==============================================================================

import argparse
import re
import sys

CHAIN_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) (PASS|FAIL)\b")
VERDICT = re.compile(r"^SCAN_SHIFT (PASS|FAIL)\b")
SCAN_CELL = re.compile(r"^sg13g2_sdfrbpq?_\d+$")


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Chain report
# ------------------------------------------------------------------------------

def read_report(path):
    lengths = {}
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        fail(f"{path}: no chain header on the first line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = CHAIN_ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, flops = int(match.group(1)), int(match.group(3))
        if chain in lengths:
            fail(f"{path}:{number}: chain {chain} given twice")
        if flops < 1:
            fail(f"{path}:{number}: chain {chain} has no flops")
        lengths[chain] = flops
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        fail(f"{path}: chains are not numbered 0 to N-1")
    return [lengths[chain] for chain in range(len(lengths))]


def write_lengths(args):
    lengths = read_report(args.report)
    values = ", ".join(str(length) for length in lengths)
    with open(args.output, "w") as include:
        include.write("// ===========================================================================\n"
                      "// scan_lengths.svh\n"
                      "// Chain lengths read from the chain report\n"
                      "// ===========================================================================\n\n"
                      f"localparam int SCAN_CHAINS = {len(lengths)};\n"
                      f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{values}}};\n")
    print(f"scan_shift: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all")


# ------------------------------------------------------------------------------
#  Broken netlist
# ------------------------------------------------------------------------------

def verilog_name(name):
    name = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def break_chain(args):
    members = []
    with open(args.order) as order:
        for number, line in enumerate(order, start=1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{args.order}:{number}: cannot read '{line.rstrip()}'")
            if int(fields[0]) == args.chain:
                members.append(fields[1])
    if len(members) < 2:
        fail(f"{args.order}: chain {args.chain} has {len(members)} flops, too few to cut")

    # The flop in the middle loses its scan data, so the rest of the chain
    # shifts constant zero.
    victim = members[len(members) // 2]
    with open(args.netlist) as netlist:
        text = netlist.read()
    instance = re.compile(r"^\s*(\w+)\s+" + re.escape(verilog_name(victim)) + r"\s*\(", re.M)
    found = list(instance.finditer(text))
    if len(found) != 1:
        fail(f"{args.netlist}: {len(found)} instances named {victim}")
    if not SCAN_CELL.match(found[0].group(1)):
        fail(f"{args.netlist}: {victim} is a {found[0].group(1)}, not a scan flop")
    start = found[0].end()
    end = text.index(");", start)
    body, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        fail(f"{args.netlist}: {victim} has {count} SCD pins")
    with open(args.output, "w") as broken:
        broken.write(text[:start] + body + text[end:])
    print(f"scan_shift: chain {args.chain} cut at flop {len(members) // 2 + 1} of "
          f"{len(members)} ({victim}), SCD tied low in {args.output}")


# ------------------------------------------------------------------------------
#  Verdict from the simulation log
# ------------------------------------------------------------------------------

def check_log(args):
    lengths = read_report(args.report)
    results = {}
    verdicts = []
    with open(args.log) as log:
        for line in log:
            match = CHAIN_LINE.match(line)
            if match:
                chain = int(match.group(1))
                if chain in results:
                    fail(f"{args.log}: chain {chain} reported twice")
                results[chain] = (int(match.group(2)), match.group(3))
                print(line.rstrip())
            match = VERDICT.match(line)
            if match:
                verdicts.append(match.group(1))
                print(line.rstrip())

    if sorted(results) != list(range(len(lengths))):
        fail(f"{args.log}: {len(results)} chain lines for {len(lengths)} chains")
    if len(verdicts) != 1:
        fail(f"{args.log}: {len(verdicts)} final verdicts")
    for chain, (length, _) in results.items():
        if length != lengths[chain]:
            fail(f"{args.log}: chain {chain} length {length}, the report has {lengths[chain]}")

    failed = sorted(chain for chain, (_, result) in results.items() if result == "FAIL")
    expected = [] if args.broken is None else [args.broken]
    if failed != expected or verdicts[0] != ("PASS" if not expected else "FAIL"):
        fail(f"chains that failed: {failed or 'none'}, expected: {expected or 'none'}, "
             f"verdict {verdicts[0]}")
    if expected:
        print(f"scan_shift: the cut in chain {args.broken} was found and no other chain failed")
    else:
        print(f"scan_shift: all {len(lengths)} chains shift end to end")


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Scan shift test inputs and verdict.")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("lengths", help="write the chain lengths include")
command.add_argument("report", help="chain report")
command.add_argument("-o", "--output", required=True, help="include to write")
command.set_defaults(run=write_lengths)

command = commands.add_parser("break", help="copy a netlist with one chain cut")
command.add_argument("netlist", help="gate-level netlist")
command.add_argument("order", help="scan order file")
command.add_argument("--chain", type=int, required=True, help="chain to cut")
command.add_argument("-o", "--output", required=True, help="netlist to write")
command.set_defaults(run=break_chain)

command = commands.add_parser("check", help="judge a simulation log")
command.add_argument("log", help="simulation log")
command.add_argument("report", help="chain report")
command.add_argument("--broken", type=int, help="the one chain that must fail")
command.set_defaults(run=check_log)

arguments = parser.parse_args()
arguments.run(arguments)
