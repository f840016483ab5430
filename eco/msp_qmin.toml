# Vierzon-MSP sign-off configuration of the minimum-quality ECO
include  = ["signoff/msp_eco.limits.toml", "signoff/msp_common.toml"]
design   = "build/qual_min_src/design.json"
patience = 4

# The IR ECO's layout, which this ECO starts from, and the ECO's own folder.
# The design, its bench and model are the patched copy that make qual-min-src
# writes, and the netlist of the functional change is that copy synthesized.
[vars]
start = "build/ir_eco"
eco   = "build/qual_min_eco"

[files]
synth = "$eco/synth/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# ------------------------------------------------------------------------------
#  What the ECO keeps
# ------------------------------------------------------------------------------

# The logic changes by design. Every cell of the IR ECO's layout keeps its
# place, and the clock tree keeps its cells and places. The four QUAL_MIN
# flops are new sinks of an existing leaf net of the core clock, which the
# clock tree check counts as its only changes.
[frozen]
start  = "$start/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_csr.qual_min_q*"]
reason = "the minimum-quality change adds its register, its address decode, its compare and their buffers beside the logic that they join; every cell of the integrated layout keeps its place, and its clock tree, pins and outline stay as signed off; the four flops of QUAL_MIN are the clock tree's only new sinks"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# As for the IR ECO, the drop is judged at the power virus's activity, against
# the specification's 2% at 1.25 times that power. The taps are the frozen
# layout's.
[power]
workload = "test=virus"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
sources.VDD = [["TopMetal2", 270.67, 1655.50], ["TopMetal2", 1353.36, 1655.50], ["TopMetal2", 2436.05, 1655.50],
               ["TopMetal2", 812.01, 15.34], ["TopMetal2", 1894.70, 15.34]]
sources.VSS = [["TopMetal2", 812.01, 1675.50], ["TopMetal2", 1894.70, 1675.50],
               ["TopMetal2", 270.67, 35.34], ["TopMetal2", 1353.36, 35.34], ["TopMetal2", 2436.05, 35.34]]

# ------------------------------------------------------------------------------
#  The ECO's own goals
# ------------------------------------------------------------------------------

# Set from the ECO's plan before it ran: about 130 cells of logic and flops,
# and buffers for the 1.4 mm from the register to the sort. No cell of the
# start may move or go, and the IR ECO's own drop goal still holds.
[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "ir_drop_pct"
max    = 0.84
