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

source [file join [file dirname [info script]] extract.tcl]

proc timing_summary {file} {
    report_wns -digits 3                > $file
    report_tns -digits 3               >> $file
    report_worst_slack -min -digits 3  >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ------------------------------------------------------------------------------
#  Timing of the routed layout
# ------------------------------------------------------------------------------

read_extracted eco_before
timing_summary $report_dir/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/eco_before_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report_dir/eco_before_hold_ends.rpt

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------

# Every switching port must meet a buffer of its own. The repairs can take a
# port buffer out, as happened on trst_n, so each port whose net still reaches
# other cells gets one again, kept by dont_touch.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk tck}} continue
    # Antenna diodes on a port net are no logic, and a delay cell that hold
    # repair put in place of the port buffer serves as one.
    set cells {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend cells [$iterm getInst]
        }
    }
    if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[lindex $cells 0] getMaster] getName]]} {
        [lindex $cells 0] setDoNotTouch 1
        continue
    }
    if {[llength $cells] == 0} continue
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
        puts "port $port: an output without a buffer of its own"
        continue
    }
    global_route -start_incremental
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name port_buffer -net_name port_net]
    global_route -end_incremental
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts "port buffer added on $port"
}

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------

# A tie cell that feeds pins far apart, such as the tied BIST byte masks of an
# SRAM, gives them slews over the macro's limit. Each load gets a tie cell
# beside it. The fillers give way first, and come back after the repairs.
remove_fillers
global_route -start_incremental

# The earlier repairs buffer the tie nets like any other, so the tied SRAM
# inputs (A_BIST_BM, A_DLY) sit behind chains of inverters. The flow's timer
# gives a cell whose input is constant no slew, while sign-off times it as if
# it switched: on R9 it read 0.498 ns at A_BIST_BM[10] of
# g_group[1].u_group.u_sram3 where the flow read 0.058 ns. Each SRAM input that
# such a chain ties is moved back onto a tie net of its value, and drivers left
# without loads go.
set tie_nets {}
foreach {value master} {1 sg13g2_tiehi 0 sg13g2_tielo} {
    foreach tie [get_cells -quiet -filter "ref_name == $master"] {
        set net [$block findNet [get_full_name [get_nets -of_objects \
            [get_pins -of_objects $tie -filter "direction == output"]]]]
        if {$net ne "NULL"} {
            dict set tie_nets $value $net
            break
        }
    }
}
set emptied {}
foreach inst [get_cells -filter "ref_name == $sram_cell"] {
    foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        set inverted 0
        while {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            set inverted [expr {$inverted ^ ($kind eq "inv")}]
            set input_net [[$driver findITerm A] getNet]
            if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} break
            set driver [[$input_net getFirstOutput] getInst]
        }
        if {$driver eq [[$net getFirstOutput] getInst]} continue
        switch -- [[$driver getMaster] getName] {
            sg13g2_tiehi { set value [expr {1 ^ $inverted}] }
            sg13g2_tielo { set value [expr {0 ^ $inverted}] }
            default      { continue }
        }
        if {![dict exists $tie_nets $value]} {
            error "no tie cell of value $value for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm disconnect
        $iterm connect [dict get $tie_nets $value]
        lappend emptied [$net getName]
    }
}
set moved [llength $emptied]
set removed 0
while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input_net ne "NULL"} {
        lappend emptied [$input_net getName]
    }
    incr removed
}
puts "tied SRAM inputs: $moved moved onto tie nets, $removed drivers removed"

repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
#  SRAM input slews
# ------------------------------------------------------------------------------

# On switching nets the repair reads the slews at the SRAM inputs of R9 within
# 5% of sign-off, the spread of the two extractions. Inputs that read over
# 0.54 ns, the macro's 0.595 ns slow-corner limit less the 10% that the slew
# repair keeps, get a buffer of their own beside the macro, one for the pins of
# each net on each macro.
set sram_slew_bound 0.54

proc sram_inputs_over {bound} {
    set groups {}
    foreach inst [get_cells -filter "ref_name == $::sram_cell"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
            if {[get_property $pin slew_max] > $bound} {
                set net [get_full_name [get_nets -of_objects $pin]]
                dict lappend groups "$net [get_full_name $inst]" $pin
            }
        }
    }
    return $groups
}

proc buffer_sram_inputs {groups} {
    set block [ord::get_db_block]
    dict for {key pins} $groups {
        set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
            -buffer_name sram_input -net_name sram_input_net]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        puts "SRAM input buffer [get_full_name $buffer] for [llength $pins] pins of $key"
    }
}

# ------------------------------------------------------------------------------
#  Repair rounds
# ------------------------------------------------------------------------------

# Nets whose pins were changed or moved are routed anew from the incremental guides,
# and each round is timed again on extracted wires. Hold cells at the SRAM
# inputs can break the macros' 0.38 ns slew limit, so slew is repaired once
# more after them. The rounds go on until the repair's own margins are met,
# not only zero slack, to leave room for the reroute of a later supply ECO:
# R16 stopped after one round at +0.032 ns.
set repair_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    buffer_sram_inputs [sram_inputs_over $sram_slew_bound]
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $repair_margin
    repair_timing -hold -hold_margin $repair_margin
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental

    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
        -output_drc $report_dir/eco_drc.rpt -verbose 1

    read_extracted eco_round
    set setup_slack [worst_slack -max]
    set hold_slack  [worst_slack -min]
    set cap_count   [sta::max_capacitance_violation_count]
    set sram_count  [dict size [sram_inputs_over $sram_slew_bound]]
    puts [format "repair round %d: setup %.3f ns, hold %.3f ns, %d load and %d SRAM slew violations" \
        $round $setup_slack $hold_slack $cap_count $sram_count]
    if {$setup_slack >= $repair_margin && $hold_slack >= $repair_margin && $cap_count == 0 && $sram_count == 0} {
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

read_extracted eco_after
timing_summary $report_dir/eco_after.rpt

write_db  $flow_dir/eco.odb
write_def $flow_dir/eco.def
