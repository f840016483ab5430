#!/usr/bin/env python3
# ==============================================================================
#  check_pending.py  placed slack against the pending list
# ==============================================================================

import sys

summary_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/placed_summary.rpt"
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

# figures of the placed reports
figures = {}
with open(summary_path) as summary:
    for line in summary:
        words = line.split()
        if line.startswith("wns max"):
            figures["placed_setup_func"] = float(words[2])
        elif line.startswith("worst slack min"):
            figures["placed_hold_slow"] = float(words[3])
missing = {"placed_setup_func", "placed_hold_slow"} - set(figures)
if missing:
    print(f"PENDING CHECK FAILED: {summary_path} has no line for {sorted(missing)}")
    sys.exit(1)

# rows of the pending list
with open(pending_path) as pending:
    keys = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}

misses = 0
for key, slack in sorted(figures.items()):
    if slack < 0 and key not in keys:
        print(f"MISS  {key} {slack:.3f} ns is negative and {pending_path} does not list it")
        misses += 1
    elif slack < 0:
        print(f"LISTED {key} {slack:.3f} ns")
    else:
        print(f"PASS  {key} {slack:.3f} ns")
print("PENDING CHECK FAILED" if misses else "PENDING CHECK PASSED")
sys.exit(1 if misses else 0)
