# Vierzon-MSP sign-off configuration
include  = ["signoff/msp.limits.toml", "signoff/msp_common.toml"]
design   = "design.json"
patience = 4

# The flow's folder, which -D flow=FOLDER changes for a run of another layout.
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

# The ten TopMetal2 supply taps, five a net, at x = W/10 to 9W/10 of the die on
# the outermost strap of each net. The flow writes the same points to
# build/flow/power_taps.toml from the grid it builds.
#
# Power and drop are taken over the sustained traffic of the workload run,
# between the bench's window figures. The run spends most of its time loading
# the tables over AXI, which the whole-run average of W2 included.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
sources.VDD = [["TopMetal2", 270.67, 1655.50], ["TopMetal2", 1353.36, 1655.50], ["TopMetal2", 2436.05, 1655.50],
               ["TopMetal2", 812.01, 15.34], ["TopMetal2", 1894.70, 15.34]]
sources.VSS = [["TopMetal2", 812.01, 1675.50], ["TopMetal2", 1894.70, 1675.50],
               ["TopMetal2", 270.67, 35.34], ["TopMetal2", 1353.36, 35.34], ["TopMetal2", 2436.05, 35.34]]

# ------------------------------------------------------------------------------
#  Planted faults
# ------------------------------------------------------------------------------

# A stuck read data bit in the SRAM wrapper must fail the mbist run in the
# netlist simulation.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
build = "make synth"
fails = "gatesim"
