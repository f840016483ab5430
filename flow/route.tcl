# ==============================================================================
#  route.tcl  global route, repair on routes, detailed route and fill
# ==============================================================================

set stage_input   cts
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

source [file join [file dirname [info script]] layers.tcl]

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The first route weighs no net by its slack. With timing weights the
# critical nets took the direct routes, and trial O29 ended 7 tracks over
# capacity, O31 without them 4 (record 012); the repair round below mends the
# timing on the routes. The router writes the congestion report only when an
# edge ends over its capacity, so the report is removed before each route, and
# a route that leaves none ended with no edge over capacity.
file delete -force $report_dir/groute_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
report_wns -digits 3                  > $report_dir/groute_first.rpt
report_tns -digits 3                 >> $report_dir/groute_first.rpt
report_worst_slack -min -digits 3    >> $report_dir/groute_first.rpt

# ------------------------------------------------------------------------------
#  Repair on the routes
# ------------------------------------------------------------------------------

# The routes are longer than the placement foretold on the broadcast nets, which
# cross the die, so slew, setup and hold are repaired again and the touched nets
# routed anew.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
source [file join [file dirname [info script]] ties.tcl]
tie_far_pins 35.0 40.0
detailed_placement
file delete -force $report_dir/groute_congestion.rpt
global_route -end_incremental

estimate_parasitics -global_routing
report_wns -digits 3                  > $report_dir/groute_summary.rpt
report_tns -digits 3                 >> $report_dir/groute_summary.rpt
report_worst_slack -min -digits 3    >> $report_dir/groute_summary.rpt

# The congestion report of the incremental route, if it wrote one, gives the
# tracks over the adjusted capacity that detailed routing starts from.
set overflow 0
set overflow_edges 0
set entries 0
if {[file exists $report_dir/groute_congestion.rpt]} {
    set congestion_file [open $report_dir/groute_congestion.rpt]
    foreach line [split [read $congestion_file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr entries
        } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
            incr overflow_edges
        }
    }
    close $congestion_file
    if {$entries == 0} {
        error "congestion report: written, but it names no edge"
    }
}
if {$entries != $overflow_edges} {
    error "congestion report: $entries entries, $overflow_edges with a figure"
}
set summary_file [open $report_dir/groute_summary.rpt a]
puts $summary_file "groute overflow $overflow"
puts $summary_file "groute edges over capacity $overflow_edges"
close $summary_file
puts "global route overflow: $overflow tracks on $overflow_edges edges"

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $report_dir/groute_antennas.rpt

# The detailed route follows the guides of this session, since guides made
# again or read back from a file differ from those that the repair saw. The
# make target groute stops here to judge congestion and timing.
write_db  $flow_dir/groute.odb
write_def $flow_dir/groute.def
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    exit
}

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b)
# against the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db  $flow_dir/route.odb
write_def $flow_dir/route.def
