# ==============================================================================
#  layout_slews.tcl  pin slews of a routed stage, as the repair reads them
# ==============================================================================

set stage_input   [expr {[info exists ::env(SLEW_STAGE)] ? $::env(SLEW_STAGE) : "select_eco"}]
set stage_corners slow
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

# The repair stage writes each extraction once per corner, with the corner's
# capacitance unit in the header.
set parasitics [expr {[info exists ::env(SLEW_PARASITICS)] ? $::env(SLEW_PARASITICS) : "eco_after"}]
read_spef $flow_dir/${parasitics}_slow.spef

set table_file [expr {[info exists ::env(SLEW_TABLE)] ? $::env(SLEW_TABLE) : "$flow_dir/reports/layout_slews.tsv"}]
file mkdir [file dirname $table_file]

# One line a pin: name, constant value (0, 1 or X), worst rising and falling slew
set table [open $table_file w]
set pin_count 0
foreach pin [get_pins -hierarchical *] {
    puts $table [join [list [get_full_name $pin] [sta::pin_sim_logic_value $pin] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
    incr pin_count
}
close $table

if {$pin_count == 0} {
    error "layout_slews: no pins in the $stage_input stage"
}
puts "layout_slews: $pin_count pins of $stage_input with $parasitics written to $table_file"
