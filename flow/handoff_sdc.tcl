# ==============================================================================
#  handoff_sdc.tcl  constraints of one mode for the chip
# ==============================================================================

set stage_input   final
set stage_corners slow
set clock_tree_built 1

# Each mode is read in a session of its own, since constraints of two modes
# would add up in one.
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
if {$mode ni {func shift mbist}} {
    error "handoff_sdc: HANDOFF_MODE must name one of func, shift or mbist, not '$mode'"
}
set ::env(FLOW_SDC) constraints/$mode.sdc
source [file join [file dirname [info script]] open.tcl]

set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir
write_sdc -map_hpins $handoff_dir/msp_$mode.sdc
