#!/usr/bin/env python3
# ==============================================================================
#  check_pending.py  routed slack and violations against the pending list
# ==============================================================================

import sys

summary_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/final_summary.rpt"
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

# Each figure of the summary, the pending key that may list a miss, and whether
# a miss is a negative slack, a nonzero count or a count over its bound.
SPARE_CELLS_MAX = 1200

FIGURES = {
    "wns max":            ("routed_setup", "slack"),
    "worst slack min":    ("routed_hold", "slack"),
    "router violations":  ("routed_drc", "count"),
    "antenna violations": ("routed_antenna", "count"),
    "tie violations":     ("routed_ties", "count"),
    "groute overflow":    ("routed_overflow", "count"),
    "spare cells":        ("routed_spares", "bound"),
}

figures = {}
with open(summary_path) as summary:
    for line in summary:
        for prefix, (key, kind) in FIGURES.items():
            if line.startswith(prefix + " "):
                value = line[len(prefix):].split()
                if len(value) != 1:
                    print(f"PENDING CHECK FAILED: unread line in {summary_path}: {line.strip()}")
                    sys.exit(1)
                figures[key] = (float(value[0]), kind)
missing = {key for key, _ in FIGURES.values()} - set(figures)
if missing:
    print(f"PENDING CHECK FAILED: {summary_path} has no line for {sorted(missing)}")
    sys.exit(1)

with open(pending_path) as pending:
    keys = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}

misses = 0
for key, (value, kind) in sorted(figures.items()):
    if kind == "slack":
        failing = value < 0
    elif kind == "bound":
        failing = value > SPARE_CELLS_MAX
    else:
        failing = value > 0
    shown = f"{value:.3f} ns" if kind == "slack" else f"{int(value)}"
    if failing and key not in keys:
        print(f"MISS   {key} {shown} fails and {pending_path} does not list it")
        misses += 1
    elif failing:
        print(f"LISTED {key} {shown}")
    else:
        print(f"PASS   {key} {shown}")
print("PENDING CHECK FAILED" if misses else "PENDING CHECK PASSED")
sys.exit(1 if misses else 0)
