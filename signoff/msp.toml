# Vierzon-MSP sign-off configuration
include = "signoff/msp.limits.toml"
design  = "design.json"
patience = 4

# The flow's folder, which -D flow=FOLDER changes for a run of another layout.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops, stitches the 32 chains and moves the clock gates' test enables to scan_en"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# The ten TopMetal2 supply taps, five a net, at x = W/10 to 9W/10 of the die on
# the outermost strap of each net. The flow writes the same points to
# build/flow/power_taps.toml from the grid it builds.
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

# ------------------------------------------------------------------------------
#  Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_rst.u_axi_rst_sync.stage_q", "u_clk_rst.u_core_rst_sync.stage_q", "u_tap.u_core_rst_sync.stage_q"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer in each of clk, clk_axi and tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.req_q", "u_csr.ack_q", "u_csr.refused_q", "u_mbist.busy_q"]
reason = "the four-phase MBIST start handshake and the busy flag cross between tck and clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done_q"]
to     = ["u_tap.u_done_sync.stage_q"]
reason = "MBIST done reaches the tck domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.done_q", "g_group[*].u_group.fail_q"]
to     = ["u_tap.dr_q"]
reason = "the fail map is held once MBIST is done, and Capture-DR loads it only while the synchronized done is set"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.group_q"]
to     = ["u_mbist.select_q"]
reason = "the group select is held beside the start request, and the core samples it only on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n clears the TAP asynchronously as IEEE 1149.1 defines, and is released while TMS holds the TAP in Test-Logic-Reset, so no TAP register changes at the release"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and table word is 32 bits wide and word aligned, so the byte offset bits of the AXI addresses are not decoded"

# ------------------------------------------------------------------------------
#  Scan port budgets outside shift mode
# ------------------------------------------------------------------------------

# Outside shift mode the chain ends carry no data, and are timed at the core
# period with the budgets of the flow.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "mbist"]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
