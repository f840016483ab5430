# Vierzon-MSP sign-off configuration of the IR ECO
include  = ["signoff/msp_eco.limits.toml", "signoff/msp_common.toml"]
design   = "design.json"
patience = 4

# The frozen layout's folder and the ECO's. -D eco=build/flow judges the
# frozen layout itself against these limits, which gives the drop before the
# ECO.
[vars]
flow = "build/flow"
eco  = "build/ir_eco"

[files]
synth = "$flow/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# ------------------------------------------------------------------------------
#  What the ECO keeps
# ------------------------------------------------------------------------------

[frozen]
start  = "$flow/final.def"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the IR ECO adds supply metal to the frozen routed layout and reroutes the signal nets that the new metal displaces; cells, their places, the clock tree, the pins and the outline stay as signed off"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# The drop is judged at the power virus's activity over its traffic window.
# The limit of 1.6% is the specification's 2% at 1.25 times that power.
[power]
workload = "test=virus"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
sources.VDD = [["TopMetal2", 270.67, 1655.50], ["TopMetal2", 1353.36, 1655.50], ["TopMetal2", 2436.05, 1655.50],
               ["TopMetal2", 812.01, 15.34], ["TopMetal2", 1894.70, 15.34]]
sources.VSS = [["TopMetal2", 812.01, 1675.50], ["TopMetal2", 1894.70, 1675.50],
               ["TopMetal2", 270.67, 35.34], ["TopMetal2", 1353.36, 35.34], ["TopMetal2", 2436.05, 35.34]]

# ------------------------------------------------------------------------------
#  The ECO's own goal
# ------------------------------------------------------------------------------

# The frozen layout drops 1.12% (13.49 mV, VSS) at the virus's activity, inside
# the limit. In its hot band the drop is taken two thirds on the TopMetal1
# straps that carry the current from the edge taps to the middle of the die,
# and a sixth on the TopVia2 arrays. One more strap of each rail in every hot
# pitch halves that path, so the worst rail's drop must fall by a quarter.
[[goal]]
figure = "ir_drop_pct"
max    = 0.84
