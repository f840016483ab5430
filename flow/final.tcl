# ==============================================================================
#  final.tcl  final layout, netlist, parasitics and reports
# ==============================================================================

set stage_input   eco
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Final views
# ------------------------------------------------------------------------------

# The netlist leaves out the fillers, which have no signal pins. The database
# and DEF are written before extraction, which drops the router's patches.
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v

source [file join [file dirname [info script]] extract.tcl]
read_extracted final

# ------------------------------------------------------------------------------
#  Timing at both corners
# ------------------------------------------------------------------------------

set summary $report_dir/final_summary.rpt
report_wns -digits 3                > $summary
report_tns -digits 3               >> $summary
report_worst_slack -min -digits 3  >> $summary
report_design_area                 >> $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_setup_ends_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_hold_ends_$corner.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/final_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# ------------------------------------------------------------------------------
#  Router and antenna checks
# ------------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]

drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

set summary_file [open $summary a]
puts $summary_file "antenna violations $antenna_count"
puts $summary_file "router violations $drc_count"
close $summary_file

set cell_count_file $report_dir/final_cells.rpt
source [file join [file dirname [info script]] cell_counts.tcl]

puts [exec cat $summary]
