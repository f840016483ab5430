# ==============================================================================
#  detail.tcl  port buffers, repair and legal placement
# ==============================================================================

set stage_input stitch
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# ------------------------------------------------------------------------------
#  Reset root
# ------------------------------------------------------------------------------

# The core reset leaves its synchronizer through the test bypass mux and reaches
# about 1,900 registers over the whole core. From the west zone, where the
# placer puts it beside rst_n, the release missed recovery at the east units by
# up to 0.13 ns, so the synchronizer and the mux move to the centre of the core
# and the reset tree is built from there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set reset_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_clk_rst.u_core_rst_sync.stage_q*} [$inst getName]]} {
        lappend reset_cells $inst
    }
}
set last_stage [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_cells] end]
foreach iterm [[[$last_stage findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_cells [$iterm getInst]
    }
}
if {[llength $reset_cells] != 3} {
    error "reset root: expected two synchronizer stages and the bypass mux, found [llength $reset_cells] cells"
}
foreach inst $reset_cells {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# The reset nets cross the core from the port to the centre and out to every
# unit, and on the lower layers their repeater chains took 6.1 ns to the
# farthest register. They and the buffers that the repair gives them go on
# Metal4 to TopMetal1.
set reset_nets [list [[[lindex $reset_cells end] findITerm X] getNet] [$block findNet rst_n]]
set_net_layers Metal4-TopMetal1 [get_nets [lmap net $reset_nets {$net getName}]]

estimate_parasitics -placement

# Every switching port gets a buffer of its own, as sign-off asks.
buffer_ports
repair_design

# Setup is repaired against ideal clocks, so that the tree starts from a design
# that meets its period.
repair_timing -setup

detailed_placement
check_placement

write_db  $flow_dir/detail.odb
write_def $flow_dir/detail.def
write_verilog $flow_dir/detail.v
