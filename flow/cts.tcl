# ==============================================================================
#  cts.tcl  clock trees, port budgets, setup and hold repair
# ==============================================================================

set stage_input   detail
set stage_corners {slow fast}
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------------------

# One tree for clk reaches every flop, every clock gate and both clock pins of
# each SRAM, and clk_axi follows its gate. The kit's fanout limit of 8 holds on
# clock nets too, so clusters stay at 8 sinks.
set_cts_config -sink_clustering_size 8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16
clock_tree_synthesis {*}$cts_options

# ------------------------------------------------------------------------------
#  Constraints after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

report_clock_skew -digits 3 > $report_dir/cts_skew.rpt

# ------------------------------------------------------------------------------
#  SRAM read registers
# ------------------------------------------------------------------------------

# The read data leaves the macro within 0.8 ns of the period at the slow
# corner, so a read register whose clock comes before its macro's loses that
# lead from the little margin that the path has: in run B1 the tree clocked
# the registers of g_group[1].u_sram1 0.22 ns before the macro, and the path
# missed by 0.047 ns. The registers of each leaf whose clock leads the
# macro's by over 0.05 ns get a clock buffer of their own, which delays them
# by about its own delay. Their paths onward have the slack to spare.
set read_lead_bound 0.05
set read_buffers 0
foreach macro [get_cells -filter "ref_name == $sram_cell"] {
    set macro_name [get_full_name $macro]
    set wrapper [string range $macro_name 0 [expr {[string last . $macro_name] - 1}]]
    set macro_clock [get_property [get_pins $macro_name/A_CLK] arrival_max_rise]
    set leaves {}
    foreach register [get_cells -quiet "$wrapper.dout_q*"] {
        set clock_pin [get_pins [get_full_name $register]/CLK]
        set lead [expr {$macro_clock - [get_property $clock_pin arrival_min_rise]}]
        if {$lead > $read_lead_bound} {
            dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        }
    }
    dict for {net pins} $leaves {
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -buffer_name read_clock -net_name read_clock_net
        incr read_buffers
    }
}
puts "SRAM read registers: $read_buffers clock buffers for registers clocked ahead of their macro"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup

# Hold into the SRAMs is up to 0.9 ns at the slow corner, and the macro views
# leave no room for wire on their inputs, so hold is padded by 0.1 ns.
repair_timing -hold -hold_margin 0.1

source [file join [file dirname [info script]] ties.tcl]
tie_far_pins 35.0 40.0

detailed_placement
check_placement

estimate_parasitics -placement
report_wns -digits 3                       > $report_dir/cts_summary.rpt
report_tns -digits 3                      >> $report_dir/cts_summary.rpt
report_worst_slack -min -digits 3         >> $report_dir/cts_summary.rpt
report_design_area                        >> $report_dir/cts_summary.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $report_dir/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $report_dir/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_setup_paths.rpt

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
