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
source [file join [file dirname [info script]] ties.tcl]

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
#  Fillers
# ------------------------------------------------------------------------------

# The fillers give way to the repairs and come back after them. The tie nets
# got a tie cell of their own before placement and are kept from the repairs.
remove_fillers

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
    tie_far_pins 35.0 40.0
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
