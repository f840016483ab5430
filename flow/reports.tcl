# ==============================================================================
#  reports.tcl  placed timing, area and cell counts
# ==============================================================================

set stage_input detail
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Timing at the slow corner
# ------------------------------------------------------------------------------

# Clocks are ideal until the tree is built. Scan flops, clock gates, derates and
# uncertainty are all in.
report_wns -digits 3                                      > $report_dir/placed_summary.rpt
report_tns -digits 3                                     >> $report_dir/placed_summary.rpt
report_worst_slack -min -digits 3                        >> $report_dir/placed_summary.rpt
report_design_area                                       >> $report_dir/placed_summary.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/placed_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $report_dir/placed_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report_dir/placed_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
check_placement -verbose -report_file_name $report_dir/placed_legality.rpt

# ------------------------------------------------------------------------------
#  Cells by unit
# ------------------------------------------------------------------------------

set cell_count_file $report_dir/placed_cells.rpt
source [file join [file dirname [info script]] cell_counts.tcl]

puts [exec cat $report_dir/placed_summary.rpt]
