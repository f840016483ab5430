# ==============================================================================
#  handoff.tcl  abstract, timing view and constraints of one corner
# ==============================================================================

set stage_input   final
set stage_corners [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
set clock_tree_built 1

# The views carry the functional mode.
set ::env(FLOW_SDC) constraints/func.sdc

# With several corners in one session the fast view would take the slow
# corner's clock-to-output, so each corner is written by a session of its own.
source [file join [file dirname [info script]] settings.tcl]
if {[llength $stage_corners] != 1 || ![info exists ${stage_corners}_libs]} {
    error "handoff: HANDOFF_CORNER must name one of slow, typ or fast, not '$stage_corners'"
}
source [file join [file dirname [info script]] open.tcl]

set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The final stage wrote nominal wires and the slow and fast copies of them.
set spef_file [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $stage_corners]
read_spef $flow_dir/$spef_file

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

# The block's driving cells stand for the chip around it, and a timing view
# that kept them would count them once more at the top. Ideal drivers are
# given instead.
set_drive 0 [all_inputs]

write_timing_model -library_name msp_$stage_corners -cell_name msp $handoff_dir/msp_$stage_corners.lib
file copy -force $flow_dir/$spef_file $handoff_dir/msp_$stage_corners.spef

if {$stage_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/msp.lef
    file copy -force $flow_dir/final.v $handoff_dir/msp.v
}
