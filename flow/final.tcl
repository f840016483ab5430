# ==============================================================================
#  final.tcl  final layout, netlist, parasitics and reports
# ==============================================================================

set stage_input   select_eco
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

# ------------------------------------------------------------------------------
#  Tie nets
# ------------------------------------------------------------------------------

# Each tie net holds at most eight pins, the library's fanout limit, each pin
# lies within 40 um of its tie cell's output, measured along x and y, or 40 um
# beyond the 40 um halo for an SRAM pin, and no pin belongs to a buffer,
# inverter or delay cell. The flow's timer gives these pins no slew, so the
# bounds stand in for it. The spare cells' ties hold spare inputs only, and
# one tie-high of each cluster is left open.
set tie_max_loads    8
set tie_max_distance 40.0
set tie_macro_halo   40.0
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set tie_report [open $report_dir/final_ties.rpt w]
puts $tie_report [format "%-40s %-13s %5s %12s" tie cell loads farthest_um]
set tie_nets 0
set tie_violations 0
set longest {0 -}
set most_loads 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        set spare [string match spare_* [$inst getName]]
        puts $tie_report [format "%-40s %-13s %5d %12s  unloaded%s" [$inst getName] [[$inst getMaster] getName] 0 - \
            [expr {$spare ? ", spare" : ""}]]
        incr tie_violations [expr {!$spare}]
        continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    set loads 0
    set buffered 0
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set distance [expr {$distance - $tie_macro_halo}]
        }
        set farthest [expr {max($farthest, $distance)}]
        incr loads
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]
            && ![string match spare_* [[$iterm getInst] getName]]} {
            incr buffered
        }
    }
    set over [expr {$loads > $tie_max_loads || $farthest > $tie_max_distance || $buffered > 0
                    || [llength [$net getBTerms]] > 0}]
    incr tie_nets
    incr tie_violations $over
    set most_loads [expr {max($most_loads, $loads)}]
    if {$farthest > [lindex $longest 0]} {
        set longest [list $farthest [$net getName]]
    }
    puts $tie_report [format "%-40s %-13s %5d %12.2f%s" [$inst getName] [[$inst getMaster] getName] $loads $farthest \
        [expr {$over ? "  over" : ""}]]
}
close $tie_report
puts [format "tie nets: %d, at most %d loads, farthest pin %.2f um on %s, %d over the bounds" \
    $tie_nets $most_loads {*}$longest $tie_violations]

set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
    }
}

set summary_file [open $summary a]
puts $summary_file "spare cells $spare_cells"
puts $summary_file "antenna violations $antenna_count"
puts $summary_file "router violations $drc_count"
puts $summary_file "tie violations $tie_violations"
puts $summary_file [format "tie farthest pin %.2f" [lindex $longest 0]]
set groute_file [open $report_dir/groute_summary.rpt]
foreach line [split [read $groute_file] "\n"] {
    if {[string match "groute overflow*" $line]} {
        puts $summary_file $line
    }
}
close $groute_file
close $summary_file

set cell_count_file $report_dir/final_cells.rpt
source [file join [file dirname [info script]] cell_counts.tcl]

puts [exec cat $summary]
