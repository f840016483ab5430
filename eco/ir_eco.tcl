# ==============================================================================
#  ir_eco.tcl  supply straps added where the power virus drops most
# ==============================================================================

set stage_input   final
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# The frozen layout is only read. Every file that the ECO writes, the SPEF of
# each extraction included, goes to its own folder.
set frozen_dir  $flow_dir
set flow_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/ir_eco"}]
set voltage_dir [expr {[info exists ::env(IR_ECO_VOLTAGES)] ? $::env(IR_ECO_VOLTAGES) : "build/ir_eco_before/ir"}]
if {[file normalize $flow_dir] eq [file normalize $frozen_dir]} {
    error "ir_eco: the ECO would write into the frozen layout's folder $frozen_dir"
}
set report_dir $flow_dir/reports
file mkdir $report_dir

source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] extract.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set top1  [$tech findLayer TopMetal1]
set top2  [$tech findLayer TopMetal2]

proc timing_summary {file} {
    report_wns -digits 3                > $file
    report_tns -digits 3               >> $file
    report_worst_slack -min -digits 3  >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc corner_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $slacks
}

# ------------------------------------------------------------------------------
#  Timing of the frozen layout
# ------------------------------------------------------------------------------

read_extracted ir_eco_before
timing_summary $report_dir/ir_eco_before.rpt
set slacks_before [corner_slacks]

# The margins are those of the repair stage. A repair runs only where the
# reroute takes a slack below both the margin and the frozen layout's own,
# since the repair stage of R17 ended at a setup slack of 0.050 ns.
set repair_margin 0.05
set setup_floor [expr {min($repair_margin, [worst_slack -max])}]
set hold_floor  [expr {min($repair_margin, [worst_slack -min])}]
set cap_before  [sta::max_capacitance_violation_count]

# Cells of the frozen layout, which must all stay where they are
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# ------------------------------------------------------------------------------
#  Hot spots of the virus run
# ------------------------------------------------------------------------------

# The drop comes from the sign-off run of the frozen layout at the virus's
# activity, which the flow itself cannot compute. A pin is hot when it drops by
# 85% of its rail's worst or more, the share that the path analysis took for
# the hot region.
set hot_share 0.85

proc read_hot_pins {folder net share} {
    set script [open $folder/$net.tcl]
    set volts ""
    foreach line [split [read $script] "\n"] {
        if {[regexp {^set ::so::volts "([-0-9.eE+]+)"} $line -> volts]} break
    }
    close $script
    if {$volts eq ""} {
        error "ir_eco: $folder/$net.tcl gives no supply voltage"
    }
    set file [open $folder/$net.voltage.csv]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir_eco: $folder/$net.voltage.csv has no pin voltage header"
    }
    set power [expr {[[[ord::get_db_block] findNet $net] getSigType] eq "POWER"}]
    set pins {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "ir_eco: $folder/$net.voltage.csv has an unreadable line: $line"
        }
        lassign [lrange $fields 3 5] x y value
        lappend pins [list $x $y [expr {$power ? $volts - $value : $value}]]
    }
    if {![llength $pins]} {
        error "ir_eco: $folder/$net.voltage.csv holds no pin"
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set hot [lmap pin $pins {expr {[lindex $pin 2] >= $share * $worst ? $pin : [continue]}}]
    puts [format "%s: worst drop %.3f mV of %.2f V, %d of %d pins hot" $net [expr {$worst * 1000}] $volts \
        [llength $hot] [llength $pins]]
    return [list $worst $hot]
}

# ------------------------------------------------------------------------------
#  TopMetal1 signal wires
# ------------------------------------------------------------------------------

# Signals use TopMetal1 little, so each new strap is put where it meets the
# fewest of their wires, and only the nets that it still meets are routed again.
# Clock nets are kept out of the way, because a clock net routed anew moves the
# latency of every register behind it, and so are nets with under 0.5 ns of
# setup slack, which a longer route could take below zero.
set critical_slack 0.5
set signal_wires {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$layer eq $top1 && [llength $last]} {
                dict lappend signal_wires [$net getName] [list {*}$last {*}$point]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            set layer [$decoder getLayer]
            if {$layer eq $top1 && [llength $last]} {
                dict lappend signal_wires [$net getName] [list {*}$last {*}$last]
            }
        }
    }
    rename $decoder ""
}
puts "[dict size $signal_wires] signal nets have wires on TopMetal1"

# A wire is met when its centre line comes within half a wire, the spacing and
# a margin of the strap.
set reach [expr {round(([$top1 getWidth] / 2.0 + [$top1 getSpacing]) + 0.5 * $dbu)}]

proc net_cost {name} {
    global clock_nets critical_slack net_costs
    if {![dict exists $net_costs $name]} {
        set cost 1
        if {[dict exists $clock_nets $name]} {
            incr cost 1000
        } else {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $critical_slack} {
                    incr cost 100
                    break
                }
            }
        }
        dict set net_costs $name $cost
    }
    return [dict get $net_costs $name]
}
set net_costs {}

proc nets_met {x0 y0 x1 y1} {
    global signal_wires reach
    set met {}
    dict for {name segments} $signal_wires {
        foreach segment $segments {
            lassign $segment ax ay bx by
            if {max($ax, $bx) >= $x0 - $reach && min($ax, $bx) <= $x1 + $reach &&
                max($ay, $by) >= $y0 - $reach && min($ay, $by) <= $y1 + $reach} {
                lappend met $name
                break
            }
        }
    }
    return $met
}

# ------------------------------------------------------------------------------
#  Supply straps of the frozen grid
# ------------------------------------------------------------------------------

proc net_boxes {net layer kind} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {$kind eq "via"} {
                if {[$box isVia] && [$box getBlockVia] ne "NULL"
                    && [[$box getBlockVia] getBottomLayer] eq $layer} {
                    lappend boxes $box
                }
            } elseif {![$box isVia] && [$box getTechLayer] eq $layer} {
                set long [expr {$kind eq "vertical" ? [$box getDY] > [$box getDX] : [$box getDX] > [$box getDY]}]
                if {$long} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

set straps {}
set spans  {}
set rows   {}
set arrays {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes [net_boxes $net $top1 vertical]
    dict set straps $net_name [lsort -integer -unique [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
    dict set spans $net_name [lmap box $boxes {list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]}]
    dict set rows $net_name [lsort -index 0 -integer [lmap box [net_boxes $net $top2 horizontal] {
        list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]}]]
    set vias [net_boxes $net $top1 via]
    if {![llength $vias]} {
        error "ir_eco: no TopVia2 array of $net_name to copy"
    }
    dict set arrays $net_name [[lindex $vias 0] getBlockVia]
    puts "$net_name: [llength [dict get $straps $net_name]] TopMetal1 straps, [llength [dict get $rows $net_name]] TopMetal2 straps"
}
set strap_width [expr {[[lindex [net_boxes [$block findNet VDD] $top1 vertical] 0] getDX]}]
set array_box   [[dict get $arrays VDD] getBBox]
set array_half  [expr {max([$array_box getDX], $strap_width) / 2}]

# ------------------------------------------------------------------------------
#  New TopMetal1 straps
# ------------------------------------------------------------------------------

# The path analysis of the virus run puts two thirds of the drop in the hot band
# on the TopMetal1 straps, which carry the current from the taps on the north
# and south edges to the middle of the die, and a sixth on the TopVia2 arrays.
# Each net therefore gets a second strap in every pitch whose column holds hot
# pins, from its outermost TopMetal2 strap in the south to that in the north,
# with a TopVia2 array on each of its TopMetal2 straps. The new strap lies in
# the gap beside its own net's next strap to the east, so that the straps of
# the grid alternate in pairs, and within the reach of its TopMetal2 straps.
# Via stacks down to the rails are not added: in the hot band the stacks take
# about 3% of the drop and the rails under 1 mV at the worst pins, while each
# stack would cross every Metal2 to Metal5 track under the strap on each rail,
# in the band beside the SRAM strips where global routing already overflows.
set max_shift [expr {12 * $dbu}]
set shift_step [expr {$dbu / 4}]
set all_straps [lsort -integer [concat [dict get $straps VDD] [dict get $straps VSS]]]
set added  {}
set reroute {}
set strap_report [open $report_dir/ir_eco_straps.rpt w]
puts $strap_report [format "%-4s %-9s %10s %10s %10s %10s %8s %6s %5s" \
    net layer x0_um y0_um x1_um y1_um shift_um arrays met]

foreach net_name {VDD VSS} {
    lassign [read_hot_pins $voltage_dir $net_name $hot_share] worst hot
    set net      [$block findNet $net_name]
    set swire    [odb::dbSWire_create $net ROUTED]
    set net_rows [dict get $rows $net_name]
    set y0 [lindex $net_rows 0 1]
    set y1 [lindex $net_rows end 2]
    set row_x0 [tcl::mathfunc::max {*}[lmap row $net_rows {lindex $row 3}]]
    set row_x1 [tcl::mathfunc::min {*}[lmap row $net_rows {lindex $row 4}]]
    set pitch_half [expr {([lindex [dict get $straps $net_name] 1] - [lindex [dict get $straps $net_name] 0]) / 2}]

    foreach left [lrange $all_straps 0 end-1] right [lrange $all_straps 1 end] {
        if {$right ni [dict get $straps $net_name] || $left in [dict get $straps $net_name]} continue
        set centre [expr {($left + $right) / 2}]

        # A column is hot when a hot pin of the net lies within half a pitch.
        set column_hot 0
        foreach pin $hot {
            if {abs([lindex $pin 0] * $dbu - $centre) <= $pitch_half} {
                set column_hot 1
                break
            }
        }
        if {!$column_hot} continue

        # Place of least cost in the wires met, nearest the middle of the gap
        set best {}
        set half [expr {$strap_width / 2}]
        for {set shift 0} {$shift <= $max_shift} {incr shift $shift_step} {
            foreach sign {1 -1} {
                set x [expr {round(($centre + $sign * $shift) / 10.0) * 10}]
                if {$x - $array_half < $row_x0 || $x + $array_half > $row_x1} continue
                set met [nets_met [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                set cost 0
                foreach name $met {
                    incr cost [net_cost $name]
                }
                if {![llength $best] || $cost < [lindex $best 2]} {
                    set best [list $x $met $cost]
                }
            }
            if {[llength $best] && [lindex $best 2] == 0} break
        }
        if {![llength $best]} {
            puts [format "%s: column at %.2f um lies beyond its TopMetal2 straps" $net_name [expr {double($centre) / $dbu}]]
            continue
        }
        lassign $best x met

        odb::dbSBox_create $swire $top1 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
        foreach row $net_rows {
            odb::dbSBox_create $swire [dict get $arrays $net_name] $x [lindex $row 0] STRIPE
        }
        lappend added [list $net_name $x]
        dict lappend spans $net_name [list $x $y0 $y1]
        foreach name $met {
            dict set reroute $name 1
        }
        puts $strap_report [format "%-4s %-9s %10.2f %10.2f %10.2f %10.2f %8.2f %6d %5d" $net_name TopMetal1 \
            [expr {double($x - $half) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x + $half) / $dbu}] \
            [expr {double($y1) / $dbu}] [expr {double($x - $centre) / $dbu}] [llength $net_rows] [llength $met]]
    }
}
puts "[llength $added] TopMetal1 straps added, [dict size $reroute] signal nets met"
if {![llength $added]} {
    error "ir_eco: no column of either rail holds a hot pin"
}

# ------------------------------------------------------------------------------
#  Wider TopMetal2 straps
# ------------------------------------------------------------------------------

# The TopMetal2 straps and the TopVia2 arrays under them take the rest of the
# drop above the stacks, 29% on VDD and 43% on VSS in the hot band, much of it
# in the arrays under the taps.
# TopMetal2 carries no signal, so every TopMetal2 strap is made twice as wide
# on the side away from its partner of the other net, with a second TopVia2
# array on each TopMetal1 strap of its net that it crosses. A strap whose
# added half would leave the core, as the outermost ones at the die edges
# would, keeps its width.
set core [$block getCoreArea]
set widened 0
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    foreach row [dict get $rows $net_name] {
        lassign $row centre row_y0 row_y1 row_x0 row_x1
        set width   [expr {$row_y1 - $row_y0}]
        set partner [lindex [lsort -real -index 0 [lmap other_row [dict get $rows $other] {
            list [expr {abs([lindex $other_row 0] - $centre)}] [lindex $other_row 0]}]] 0 1]
        set side    [expr {$centre > $partner ? 1 : -1}]
        set strip_y0 [expr {$side > 0 ? $row_y1 : $row_y0 - $width}]
        set strip_y1 [expr {$strip_y0 + $width}]
        if {$strip_y0 < [$core yMin] || $strip_y1 > [$core yMax]} continue
        set crowded 0
        foreach other_row [dict get $rows $other] {
            if {[lindex $other_row 1] < $strip_y1 + $width && [lindex $other_row 2] > $strip_y0 - $width} {
                set crowded 1
            }
        }
        if {$crowded} continue

        odb::dbSBox_create $swire $top2 $row_x0 $strip_y0 $row_x1 $strip_y1 STRIPE
        set strip_centre [expr {($strip_y0 + $strip_y1) / 2}]
        set placed {}
        foreach span [dict get $spans $net_name] {
            lassign $span x span_y0 span_y1
            if {$span_y0 > $strip_y0 || $span_y1 < $strip_y1 || [dict exists $placed $x]} continue
            if {$x - $array_half < $row_x0 || $x + $array_half > $row_x1} continue
            odb::dbSBox_create $swire [dict get $arrays $net_name] $x $strip_centre STRIPE
            dict set placed $x 1
        }
        set count [dict size $placed]
        incr widened
        puts $strap_report [format "%-4s %-9s %10.2f %10.2f %10.2f %10.2f %8s %6d %5d" $net_name TopMetal2 \
            [expr {double($row_x0) / $dbu}] [expr {double($strip_y0) / $dbu}] [expr {double($row_x1) / $dbu}] \
            [expr {double($strip_y1) / $dbu}] - $count 0]
    }
}
close $strap_report
puts "$widened TopMetal2 straps widened"

# ------------------------------------------------------------------------------
#  Nets routed again
# ------------------------------------------------------------------------------

# The straps stand before the incremental session opens, so that the global
# router counts them as blockages. Where the met nets overflow, the global
# router also routes the nets around them anew, which can lengthen a net that
# crossed an SRAM strip on TopMetal1, so timing is repaired afterwards.
set rerouted_file [open $report_dir/ir_eco_rerouted.txt w]
global_route -start_incremental
foreach name [lsort [dict keys $reroute]] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    puts $rerouted_file $name
}
close $rerouted_file
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $report_dir/ir_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

# Cells of the frozen layout stay locked through each repair, which then
# buffers and sizes only its own cells, because a start cell sized up in a full
# row would have to move. The fillers give way to the new cells and come back
# at the end.

proc lock_start_cells {lock} {
    global block start_status
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $status ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
        }
    }
}

read_extracted ir_eco_route
timing_summary $report_dir/ir_eco_route.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $report_dir/ir_eco_route_setup_ends.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > $report_dir/ir_eco_route_setup_path.rpt

set fillers_removed 0
for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [worst_slack -max]
    set hold_slack  [worst_slack -min]
    set cap_count   [sta::max_capacitance_violation_count]
    puts [format "repair check %d: setup %.3f ns, hold %.3f ns, %d load violations" \
        $round $setup_slack $hold_slack $cap_count]
    if {$setup_slack >= $setup_floor && $hold_slack >= $hold_floor && $cap_count <= $cap_before} {
        break
    }
    if {!$fillers_removed} {
        remove_fillers
        set fillers_removed 1
    }

    # Each repair runs only for what missed, since hold repair also pads ends
    # that meet narrowly, which the ECO has no need of.
    global_route -start_incremental
    lock_start_cells 1
    if {$cap_count > $cap_before} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    if {$setup_slack < $setup_floor} {
        repair_timing -setup -setup_margin $repair_margin {*}[eco_repair_options]
    }
    if {$hold_slack < $hold_floor} {
        repair_timing -hold -hold_margin $repair_margin {*}[eco_repair_options]
    }
    detailed_placement
    lock_start_cells 0
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/ir_eco_drc.rpt -verbose 1
    read_extracted ir_eco_route
}

# ------------------------------------------------------------------------------
#  Antennas on the new routes
# ------------------------------------------------------------------------------

for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "antenna round $round: $antenna_count violations"
    if {$antenna_count == 0} {
        break
    }
    if {!$fillers_removed} {
        remove_fillers
        set fillers_removed 1
    }
    lock_start_cells 1
    repair_antennas sg13g2_antennanp -ratio_margin 10
    lock_start_cells 0
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/ir_eco_drc.rpt -verbose 1
}

if {$fillers_removed} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
global_connect
check_placement

set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "ir_eco: [llength $moved] cells of the frozen layout moved or went, first [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
#  Final views
# ------------------------------------------------------------------------------

# As in the final stage, the database and DEF are written before extraction,
# which drops the router's patches.
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v

read_extracted final
set slacks_after [corner_slacks]

set summary $report_dir/final_summary.rpt
timing_summary $summary
report_design_area >> $summary
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_setup_ends_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end -digits 3 \
        > $report_dir/final_hold_ends_$corner.rpt
}

set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]
drt::check_drc -output_file $report_dir/final_drc.rpt
set drc_report [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

set summary_file [open $summary a]
foreach {corner setup hold} $slacks_before {
    puts $summary_file [format "before %-4s setup %7.3f hold %7.3f" $corner $setup $hold]
}
foreach {corner setup hold} $slacks_after {
    puts $summary_file [format "after  %-4s setup %7.3f hold %7.3f" $corner $setup $hold]
}
puts $summary_file "TopMetal1 straps added [llength $added]"
puts $summary_file "TopMetal2 straps widened $widened"
puts $summary_file "nets rerouted [dict size $reroute]"
puts $summary_file "antenna violations $antenna_count"
puts $summary_file "router violations $drc_count"
close $summary_file

puts [exec cat $summary]
