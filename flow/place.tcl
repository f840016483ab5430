# ==============================================================================
#  place.tcl  global placement
# ==============================================================================

set stage_input pdn
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Start of placement
# ------------------------------------------------------------------------------

# The outline is sized on this figure, taken with scan flops in and before any
# tree or repair buffer.
report_design_area > $report_dir/start_area.rpt
report_design_area

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

# TopMetal2 carries only the supply straps and taps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# ------------------------------------------------------------------------------
#  Tie nets kept whole
# ------------------------------------------------------------------------------

# The placer buffers a tie net like any other, which hides slew that only
# sign-off sees, so the tie nets of synthesis are kept from it. They are built
# again below, once the loads have their places.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# The density is a little above the 62% of the outline, since the halos and
# channels take part of the core from the cells.
set place_density 0.72

# The pins stand where the chip's frame puts them since the floorplan.
# The global route of layout B7 has a margin of about one track: with the same
# settings the placer's draws ended their global routes 0 to 14 tracks over
# the adjusted capacity, each time at other places (record 013). Seed 13 was
# taken when it ended with none; once the scan stitching kept the
# synchronizers' stages together, it ended one track over, as the best of the
# draws of seeds 14 to 31 did, and the flow keeps it.
set place_seed 13
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
    -random_seed $place_seed

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------

# Every tied input gets a tie cell near it, shared by at most eight pins, the
# library's fanout limit. The flow's timer gives a constant pin no slew, while
# sign-off times it as if it switched: in release 1.0 the repairs had strung
# buffers behind shared tie cells, up to 1.68 ns of slew that only sign-off
# saw. Buffers and inverters between a tie and its pins go, and each pin is
# tied to its value directly. The pins of a cell are grouped in bins of 24 by
# 11.34 um, so that each lies within 40 um of its tie (along x plus y). An
# SRAM pin's tie stands just beyond the macro's 40 um halo, beside a run of
# pins at most 20 um long. A tie that drives a port is left for the stitch
# stage, which hands the scan outputs to the chains.
set dbu           [$block getDefUnits]
set tie_bin_x     [expr {round(24.0 * $dbu)}]
set tie_bin_y     [expr {round(3 * 3.78 * $dbu)}]
set tie_max_loads 8
set tie_macro_run [expr {round(20.0 * $dbu)}]
set tie_halo      [expr {round(41.0 * $dbu)}]

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set leaves {}
set doomed_insts {}
set doomed_nets {}
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set net [[output_iterm $tie] getNet]
    if {$net eq "NULL"} {
        lappend doomed_insts $tie
        continue
    }
    if {[llength [$net getBTerms]] > 0} continue
    lappend doomed_insts $tie
    lappend doomed_nets $net
    set queue [list [list $net [expr {$master eq "sg13g2_tiehi"}]]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net value
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [expr {[is_repeater $inst] ? [output_iterm $inst] : "NULL"}]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
                lappend doomed_insts $inst
                lappend doomed_nets [$output getNet]
                set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend queue [list [$output getNet] [expr {$value ^ $inverting}]]
            } else {
                lappend leaves [list $iterm $value]
            }
        }
    }
}
foreach net [lsort -unique $doomed_nets] {
    $net setDoNotTouch 0
}
foreach leaf $leaves {
    [lindex $leaf 0] disconnect
}
foreach inst [lsort -unique $doomed_insts] {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $doomed_nets] {
    odb::dbNet_destroy $net
}

# Groups of pins, by value and place
set groups {}
foreach leaf $leaves {
    lassign $leaf iterm value
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
        dict lappend groups [list macro [$inst getName] $side $value] [list $iterm $x $y]
    } else {
        dict lappend groups [list cell [expr {$x / $tie_bin_x}] [expr {$y / $tie_bin_y}] $value] [list $iterm $x $y]
    }
}

set core [$block getCoreArea]
set tie_count 0
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
dict for {key pins} $groups {
    lassign $key kind name side value
    set pins [lsort -integer -index 1 $pins]
    set chunks {}
    set chunk {}
    foreach pin $pins {
        if {[llength $chunk] == $tie_max_loads
            || ($kind eq "macro" && [llength $chunk] && [lindex $pin 1] - [lindex $chunk 0 1] > $tie_macro_run)} {
            lappend chunks $chunk
            set chunk {}
        }
        lappend chunk $pin
    }
    lappend chunks $chunk
    foreach chunk $chunks {
        set x [expr ([join [lmap pin $chunk {lindex $pin 1}] +]) / [llength $chunk]]
        set y [expr ([join [lmap pin $chunk {lindex $pin 2}] +]) / [llength $chunk]]
        if {$kind eq "macro"} {
            set box [[$block findInst $name] getBBox]
            set y [expr {$side eq "north" ? [$box yMax] + $tie_halo : [$box yMin] - $tie_halo - $tie_bin_y / 3}]
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
        set label [expr {$value ? "hi" : "lo"}]
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] tie_${label}_$tie_count]
        set net [odb::dbNet_create $block tie_${label}_${tie_count}_net]
        [output_iterm $tie] connect $net
        foreach pin $chunk {
            [lindex $pin 0] connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr tie_count
    }
}
puts "tie cells: [llength $leaves] tied pins on $tie_count tie cells, [llength [lsort -unique $doomed_insts]] ties and repeaters replaced"

# ------------------------------------------------------------------------------
#  SRAM read registers
# ------------------------------------------------------------------------------

# The read data leaves under 0.8 ns of the period after the macro's slow-corner
# access time, so each register behind an output pin must sit on the pin's side
# of the macro. The timing-driven placement put some of the middle row's
# registers beside their loads on the far side, and their wires ran 2.3 mm
# round the row (run R10). A register below the middle of a macro whose pins
# face north counts as on the far side, since legalization pushes one that
# overlaps the macro out of its nearer edge (run R14). Such a register, and
# any buffer or inverter that the placement put between it and the pin, moves
# to the pin, just beyond the halo. The others stay where the placement put them, since moving all 480 to the
# pins crowded the middle row's pin edge (run R12). The detail stage legalizes
# the moved cells. A pin whose net leads to anything but the wrapper's read
# register keeps its cells where they are. The moved registers stand 51 um
# from the macro, a router row beyond the SRAM ties at 41 um: at 44 um both
# shared the router row above the middle row's halo, whose Metal2 ran over
# capacity in trials O43 and O49 (record 012).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set read_halo [expr {round(51.0 * $dbu)}]
set moved 0
set kept  0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] found pin_x pin_y
        set pin_above [expr {$pin_y > $middle_y}]
        set cells {}
        set other 0
        set far   0
        set nets [list [$output getNet]]
        while {[llength $nets] > 0} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                set inst   [$load getInst]
                set master [[$inst getMaster] getName]
                if {$inst eq $macro || ![$load isInputSignal]} continue
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend cells $inst
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal]} {
                            lappend nets [$term getNet]
                        }
                    }
                } elseif {[[$load getMTerm] getName] eq "D" && [string match *.dout_q* [$inst getName]]} {
                    lappend cells $inst
                    lassign [$inst getLocation] x y
                    if {$pin_above ? $y < $middle_y : $y > $middle_y} {
                        set far 1
                    }
                } else {
                    set other 1
                }
            }
        }
        if {$other} {
            incr kept
            continue
        }
        if {!$far} continue
        foreach inst $cells {
            set height [[$inst getMaster] getHeight]
            set y [expr {$pin_above ? [$box yMax] + $read_halo : [$box yMin] - $read_halo - $height}]
            $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "SRAM read registers on the far side of their macro, moved with their buffers: $moved cells, $kept pins left"

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

# Clusters of spare cells for metal-only ECOs stand on a regular grid over the
# standard-cell area, with more beside the CSR, the sort and the TAP, where
# late changes of registers, compares and test logic land. A cluster can build
# a flop with its enable (the scan flop's own mux, or the mux), a 2-bit decode
# or compare and a buffer. Its inputs are tied low by tie cells of its own, at
# most eight pins a tie, and its outputs stay open. The flop of each cluster
# is a sink of clk, and those beside the CSR and the TAP add one of clk_axi
# and of tck, so that a metal-only ECO needs no change of a clock tree. The
# spare flops stay out of the scan chains, so that an ECO that takes one
# leaves the chains and the tester's patterns as they are. Every name begins
# with spare_.
set spare_pitch_x  210.0
set spare_pitch_y  200.0
set spare_keepout  44.0
# Each tie serves the group of cells that follows it in the cluster, at most
# eight pins, and one more tie-high is left open for an ECO that needs a 1.
set spare_groups {
    {flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1}
    {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1}
    {inv sg13g2_inv_1 buf sg13g2_buf_4}
}

set db   [ord::get_db]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set keep [expr {round($spare_keepout * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
                                  [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
}
proc in_macro_keepout {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Clock nets of the spare flops
set clock_nets [dict create clk [$block findNet clk] tck [$block findNet tck]]
set axi_gate [$block findInst u_clk_rst.u_axi_gate.u_icg]
if {$axi_gate eq "NULL"} {
    error "spare cells: no AXI clock gate u_clk_rst.u_axi_gate.u_icg"
}
dict set clock_nets clk_axi [[$axi_gate findITerm GCLK] getNet]
dict for {clock net} $clock_nets {
    if {$net eq "NULL"} {
        error "spare cells: no net for clock $clock"
    }
}

# Cluster sites: the grid, then the centres of the three units
set sites {}
set row_height_dbu [expr {round(3.78 * $dbu)}]
for {set y [expr {[$core yMin] + round($spare_pitch_y / 2 * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round($spare_pitch_y * $dbu)}]} {
    for {set x [expr {[$core xMin] + round($spare_pitch_x / 2 * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round($spare_pitch_x * $dbu)}]} {
        if {![in_macro_keepout $x $y]} {
            lappend sites [list grid $x $y clk]
        }
    }
}
foreach {unit pattern clocks} {csr u_csr.* {clk clk_axi} sort u_sort.* {clk} tap u_tap.* {clk tck}} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "spare cells: no cell of $unit"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $xs]
    # Quartiles of the unit's cells, so that the clusters stand inside it
    foreach {qx qy} {1 1 3 1 2 3} {
        set x [lindex $xs [expr {$count * $qx / 4}]]
        set y [lindex $ys [expr {$count * $qy / 4}]]
        lappend sites [list $unit $x $y $clocks]
    }
}

set spare_count 0
set cluster 0
set db [ord::get_db]
set site_report [open $report_dir/spare_cells.rpt w]
puts $site_report [format "%-28s %-18s %10s %10s" instance cell x_um y_um]

proc place_spare {name master_name x y} {
    global block db site_report dbu spare_count
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $site_report [format "%-28s %-18s %10.2f %10.2f" $name $master_name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr spare_count
    return $inst
}

foreach site $sites {
    lassign $site kind x y clocks
    set name [format "spare_%s%02d" $kind $cluster]
    incr cluster
    set groups $spare_groups
    foreach clock [lrange $clocks 1 end] {
        lset groups end [concat [lindex $groups end] [list flop_$clock sg13g2_sdfrbpq_1]]
    }
    set place_x $x
    set place_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    set kept {}
    set index 0
    foreach group $groups {
        set tie [place_spare ${name}_tie$index sg13g2_tielo $place_x $place_y]
        set place_x [expr {$place_x + [[$tie getMaster] getWidth]}]
        set net [odb::dbNet_create $block ${name}_tie${index}_net]
        [$tie findITerm L_LO] connect $net
        foreach {role master_name} $group {
            set inst [place_spare ${name}_$role $master_name $place_x $place_y]
            set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set clock [expr {[string match flop_* $role] ? [string range $role 5 end] : "clk"}]
                    $iterm connect [dict get $clock_nets $clock]
                } else {
                    $iterm connect $net
                }
            }
            if {![string match flop* $role]} {
                lappend kept $inst
            }
        }
        lappend kept $tie
        $net setDoNotTouch 1
        incr index
    }
    lappend kept [place_spare ${name}_tiehi sg13g2_tiehi $place_x $place_y]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}
close $site_report
global_connect
puts "spare cells: $cluster clusters, $spare_count cells"

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
