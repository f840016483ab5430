# Vierzon-MSP sign-off settings shared by the workload and power virus runs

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
#  Group select ECO
# ------------------------------------------------------------------------------

# The base layout is built and routed from the RTL of release 2.0, and the
# stage select_eco then moves the reset pins of the four GROUP_SELECT flops
# from trst_n to the TAP's core reset flag, in metal alone.
[frozen]
start  = "$flow/eco.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the group select change takes four reset pins from one net to another; no cell is added, moved or resized, and the clock tree, pins and outline stay as routed"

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
reason = "the TAP changes the group select only when it raises a start request, with no request or acknowledge pending, and after trst_n only once an instruction scan has followed the release, long after the core has taken or dropped a request that trst_n cleared; only the core reset clears it, while the core takes no request; the core samples it only in the cycle in which it takes a synchronized request"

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
