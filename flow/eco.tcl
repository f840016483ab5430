# ==============================================================================
#  eco.tcl  timing and router violations mended on the routed layout
# ==============================================================================

set stage_input   route
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

source [file join [file dirname [info script]] layers.tcl]

proc read_extracted {flow_dir platform_dir name} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}

proc timing_summary {file} {
    report_wns -digits 3                > $file
    report_tns -digits 3               >> $file
    report_worst_slack -min -digits 3  >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ------------------------------------------------------------------------------
#  Timing of the routed layout
# ------------------------------------------------------------------------------

read_extracted $flow_dir $platform_dir eco_before
timing_summary $report_dir/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/eco_before_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report_dir/eco_before_hold_ends.rpt

# ------------------------------------------------------------------------------
#  Repair rounds
# ------------------------------------------------------------------------------

# The fillers give way to the new and resized cells and come back after. Nets
# whose pins were changed or moved are routed anew from the incremental guides,
# and each round is timed again on extracted wires. Hold cells at the SRAM
# inputs can break the macros' 0.38 ns slew limit, so slew is repaired once
# more after them.
remove_fillers
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin 0.05
    repair_design
    detailed_placement
    global_route -end_incremental

    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/eco_drc.rpt -verbose 1

    read_extracted $flow_dir $platform_dir eco_round
    set setup_slack [worst_slack -max]
    set hold_slack  [worst_slack -min]
    puts [format "repair round %d: setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
    if {$setup_slack >= 0 && $hold_slack >= 0} {
        break
    }
}

# ------------------------------------------------------------------------------
#  Antennas on the detailed routes
# ------------------------------------------------------------------------------

# The global routes foretell the antenna ratios only roughly, so the routed
# wires are checked and cured with diodes, and the touched nets routed again.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "antenna round $round: $antenna_count violations"
    if {$antenna_count == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------------------
#  Timing after the round
# ------------------------------------------------------------------------------

read_extracted $flow_dir $platform_dir eco_after
timing_summary $report_dir/eco_after.rpt

write_db  $flow_dir/eco.odb
write_def $flow_dir/eco.def
