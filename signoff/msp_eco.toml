# Vierzon-MSP sign-off configuration at the power virus
include  = ["signoff/msp_eco.limits.toml", "signoff/msp_common.toml"]
design   = "design.json"
patience = 4

# The base layout's folder, which -D flow=FOLDER changes for a run of another
# layout. The limits are those of release 1.0's IR ECO: the specification's
# 2% at 1.25 times the power virus's power.
[vars]
flow = "build/flow"

[files]
synth = "$flow/netlist/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# The kit's extra rules run on one core for about 90 minutes at this size. The
# whole runs leave them out, as a release does, and signoff/msp_extra.toml
# runs them on the same GDS with --only drc.
[decks]
extra_rules = false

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
#  Goal of release 2.0
# ------------------------------------------------------------------------------

# Set before the runs of the base layout: the drop that release 1.0's IR ECO
# reached (0.69%, goal 0.84%) with the straps that the base's grid now holds
# from the start, with no ECO.
[[goal]]
figure = "ir_drop_pct"
max    = 0.84
