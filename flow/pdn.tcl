# ==============================================================================
#  pdn.tcl  power grid, SRAM grids and supply taps
# ==============================================================================

set stage_input scan
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [expr {[$die dx] / $dbu}]
set core       [$block getCoreArea]
set core_height [expr {[$core dy] / $dbu}]

# TopMetal2 pairs are spread so that one pair lies along the north edge and one
# along the south edge of the core, where the taps sit.
set top2_width   10.0
set top2_spacing 10.0
set top2_offset  4.0
set top2_pairs   19
set top2_pitch   [expr {($core_height - 2 * $top2_offset - 2 * $top2_width - $top2_spacing) / ($top2_pairs - 1)}]
set top2_pitch   [expr {floor($top2_pitch * 100) / 100}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.32 -offset 20.0 \
    -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -spacing $top2_spacing \
    -pitch $top2_pitch -offset $top2_offset -starts_with POWER
# A stack from the rails to TopMetal1 is 6 cuts wide (see the Metal4 straps
# below): one of 14 cuts closed 12 tracks of Metal2 and of Metal4 at every
# rail under each strap, and the global route of B5 overflowed there.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
#  SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins (VDD! and VSS! along the periphery,
# VDDARRAY! over the array). Metal5 stripes cross them all and rise to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen


# ------------------------------------------------------------------------------
#  Straps of the power virus
# ------------------------------------------------------------------------------

# Release 1.0's grid dropped 1.12% at the power virus, two thirds of it on the
# TopMetal1 straps between the edge taps and the middle of the die and a sixth
# on the TopVia2 arrays, and its IR ECO (E1) brought that to 0.69% with the
# straps below. They are built here from the start. Each rail gets a second
# TopMetal1 strap in every pitch, in the gap beside its own next strap to the
# east, tied only to the TopMetal2 straps above. Stacks down to the rails are
# left out, because each would close the Metal2 to Metal5 tracks under the
# strap at every rail, and they carried about 3% of the drop.
set tech [$block getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

proc net_boxes {net layer kind} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {$kind eq "via"} {
                if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                    lappend boxes $box
                }
            } elseif {![$box isVia] && [$box getTechLayer] eq $layer} {
                if {$kind eq "vertical" ? [$box getDY] > [$box getDX] : [$box getDX] > [$box getDY]} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

proc box_centre_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

set straps {}
set spans  {}
set rows   {}
set arrays {}
set stacks {}
# Only straps that run over half the core's height count as straps. Where the
# middle row cuts rails short in its channels, the grid builder adds short
# pieces of TopMetal1 that feed them; they are kept apart, and no second
# strap may come near one (record 012).
set full_strap [expr {[$core dy] / 2}]
set pieces {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set full_boxes {}
    foreach box [net_boxes $net $top1 vertical] {
        if {[$box getDY] >= $full_strap} {
            lappend full_boxes $box
        } else {
            lappend pieces [list [$box xMin] [$box xMax]]
        }
    }
    dict set straps $net_name [lsort -integer -unique [lmap box $full_boxes {box_centre_x $box}]]
    foreach box $full_boxes {
        dict set spans $net_name [box_centre_x $box] [list [$box yMin] [$box yMax]]
    }
    dict set rows $net_name [lsort -index 0 -integer [lmap box [net_boxes $net $top2 horizontal] {
        list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]}]]
    dict set stacks $net_name {}
    foreach box [net_boxes $net {} via] {
        set via [$box getBlockVia]
        if {[$via getBottomLayer] eq $top1} {
            dict set arrays $net_name $via
        } elseif {[$via getTopLayer] ne $top2} {
            lassign [$box getViaXY] x y
            dict lappend stacks $net_name [list $via $x $y]
        }
    }
    if {![dict exists $arrays $net_name]} {
        error "pdn: no TopVia2 array of $net_name to copy"
    }
}
set strap_width [[lindex [net_boxes [$block findNet VDD] $top1 vertical] 0] getDX]
set strap_half  [expr {$strap_width / 2}]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

proc add_strap {net_name x with_stacks {from_x {}} {stack_gap {}}} {
    global block top1 rows arrays stacks strap_half straps spans
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set net_rows [dict get $rows $net_name]
    set y0 [lindex $net_rows 0 1]
    set y1 [lindex $net_rows end 2]
    # A strap with stacks spans the strap whose stacks it copies.
    if {$with_stacks} {
        lassign [dict get $spans $net_name $from_x] y0 y1
    }
    odb::dbSBox_create $swire $top1 [expr {$x - $strap_half}] $y0 [expr {$x + $strap_half}] $y1 STRIPE
    foreach row $net_rows {
        if {[lindex $row 1] >= $y0 && [lindex $row 2] <= $y1} {
            odb::dbSBox_create $swire [dict get $arrays $net_name] $x [lindex $row 0] STRIPE
        }
    }
    if {$with_stacks} {
        foreach stack [dict get $stacks $net_name] {
            lassign $stack via stack_x y
            if {$stack_x != $from_x} continue
            if {[llength $stack_gap] && $y >= [lindex $stack_gap 0] && $y <= [lindex $stack_gap 1]} continue
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
    dict lappend straps $net_name $x
}

# The cells at the west and east ends of the rows lay beyond the TopMetal2
# straps of one rail, which end at that rail's outermost TopMetal1 strap: E1's
# worst VSS pin was a west pin buffer 70 um of rail from a VSS stack. A VSS
# strap along the west core edge and a VDD strap inside the east VSS strap
# get the stacks of their rail's nearest strap, and the TopMetal2 straps of
# their rail are drawn out to them.
proc extend_rows {net_name x0 x1} {
    global block top2 rows
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set extended {}
    foreach row [dict get $rows $net_name] {
        lassign $row centre y0 y1 row_x0 row_x1
        if {$x0 < $row_x0} {
            odb::dbSBox_create $swire $top2 $x0 $y0 $row_x0 $y1 STRIPE
            set row_x0 $x0
        }
        if {$x1 > $row_x1} {
            odb::dbSBox_create $swire $top2 $row_x1 $y0 $x1 $y1 STRIPE
            set row_x1 $x1
        }
        lappend extended [list $centre $y0 $y1 $row_x0 $row_x1]
    }
    dict set rows $net_name $extended
}

set pdn_straps [lsort -integer [concat [dict get $straps VDD] [dict get $straps VSS]]]
set edge_gap  [expr {round(1.0 * $dbu)}]
set west_x    [expr {$core_x0 + $edge_gap + $strap_half}]
set west_from [lindex [dict get $straps VSS] 0]
set east_x    [expr {[lindex [dict get $straps VSS] end] - $strap_width - round(7.5 * $dbu)}]
set east_from [lindex [dict get $straps VDD] end]
# The east zone beside the middle SRAM row carries the routes that cross the
# row, and stacks there would close 12 tracks of Metal2 and Metal4 each, so
# the east strap has none from 40 um below the row's halo to 40 um above it.
# The cells there reach the VDD stacks of the strap 37 um to the west.
set macro_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set macro_ys [lsort -integer -unique $macro_ys]
set middle_y0 [lindex $macro_ys 2]
set middle_y1 [lindex $macro_ys 3]
set east_gap [list [expr {$middle_y0 - round(80.0 * $dbu)}] [expr {$middle_y1 + round(80.0 * $dbu)}]]

extend_rows VSS [expr {$west_x - $strap_half}] 0
add_strap VSS $west_x 1 $west_from

extend_rows VDD $core_x1 [expr {$east_x + $strap_half}]
add_strap VDD $east_x 1 $east_from $east_gap
puts [format "edge straps: VSS at %.2f um, VDD at %.2f um" [expr {$west_x / $dbu}] [expr {$east_x / $dbu}]]

# Second strap of each rail in every pitch, between the straps of the grid,
# but where it would stand within 1.64 um (the TopMetal1 spacing) of a short
# piece of the grid builder.
set added 0
set skipped 0
set piece_gap [expr {round(1.64 * $dbu)}]
foreach net_name {VDD VSS} {
    set own [dict get $straps $net_name]
    set net_rows [dict get $rows $net_name]
    set row_x0 [tcl::mathfunc::max {*}[lmap row $net_rows {lindex $row 3}]]
    set row_x1 [tcl::mathfunc::min {*}[lmap row $net_rows {lindex $row 4}]]
    set array_half [expr {max([[[dict get $arrays $net_name] getBBox] getDX], $strap_width) / 2}]
    foreach left [lrange $pdn_straps 0 end-1] right [lrange $pdn_straps 1 end] {
        if {$right ni $own || $left in $own} continue
        set x [expr {round(($left + $right) / 20.0) * 10}]
        if {$x - $array_half < $row_x0 || $x + $array_half > $row_x1} continue
        set near_piece 0
        foreach piece $pieces {
            if {$x + $array_half + $piece_gap > [lindex $piece 0] && $x - $array_half - $piece_gap < [lindex $piece 1]} {
                set near_piece 1
            }
        }
        if {$near_piece} {
            incr skipped
            continue
        }
        add_strap $net_name $x 0
        incr added
    }
}
puts "second straps: $added on TopMetal1, $skipped left out beside short pieces"

# Metal4 straps under the stacks. Every rail keeps its stack up to Metal4 at
# each first TopMetal1 strap of its net, and a Metal4 strap as wide as the
# stack joins those of consecutive rails under the strap; the vias from Metal4
# to TopMetal1 stand on every other rail of such a run and on its last. The
# TopVia1 of a stack needs a Metal5 pad 0.62 um tall, which closes two Metal5
# tracks at its rail, and with a full stack at every rail the bands of logic
# north of the middle row ran short of horizontal tracks at the strap columns
# (trial I2: 4 tracks over); leaving out every other stack, as B6 did, left
# half the rails fed only through the next strap and dropped 1.22% at the
# power virus (W11). The Metal4 strap lies where the stacks' Metal4 pads
# already closed the tracks under the strap. Stacks are 6 cuts wide: one of
# 14 cuts closed 12 tracks of Metal2 and of Metal4 at every rail under each
# strap and the global route of B5 overflowed in those router columns, 4 cuts
# on every rail dropped more (records 011 to 013). In the zones west and east
# of the middle row, within 80 um of it, the crossing routes keep the Metal4
# tracks, and the stacks there stay whole.
set tied_rails 0
set m4_straps 0
set metal4 [$tech findLayer Metal4]
set m4_gap [list [expr {$middle_y0 - round(80.0 * $dbu)}] [expr {$middle_y1 + round(80.0 * $dbu)}]]
set m4_span {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $middle_y0} {
        lappend m4_span [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set m4_span [list [tcl::mathfunc::min {*}$m4_span] [tcl::mathfunc::max {*}$m4_span]]
set rail_step [expr {round(2 * 3.78 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set positions {}
    set by_position {}
    set m4_half {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            dict lappend by_position "$x $y" $box
            if {[[$via getBottomLayer] getName] eq "Metal1"} {
                dict lappend positions $x $y
            }
            if {$m4_half eq {} && [[$via getBottomLayer] getName] eq "Metal3"} {
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $metal4} {
                        set m4_half [expr {[$shape getDX] / 2}]
                        set m4_end  [expr {[$shape getDY] / 2}]
                    }
                }
            }
        }
    }
    if {$m4_half eq {}} {
        error "pdn: no stack of $net_name with a Metal4 pad"
    }
    foreach x [lsort -integer [dict keys $positions]] {
        if {$x == $west_x || $x == $east_x} continue
        # Runs of stacks on consecutive rails of the net.
        set runs {}
        set run {}
        foreach y [lsort -integer -unique [dict get $positions $x]] {
            if {$y >= [lindex $m4_gap 0] && $y <= [lindex $m4_gap 1]
                && ($x < [lindex $m4_span 0] || $x > [lindex $m4_span 1])} {
                if {[llength $run]} { lappend runs $run }
                set run {}
                continue
            }
            if {[llength $run] && $y - [lindex $run end] > $rail_step} {
                lappend runs $run
                set run {}
            }
            lappend run $y
        }
        if {[llength $run]} { lappend runs $run }
        foreach run $runs {
            if {[llength $run] < 3} continue
            odb::dbSBox_create $swire $metal4 [expr {$x - $m4_half}] [expr {[lindex $run 0] - $m4_end}] \
                [expr {$x + $m4_half}] [expr {[lindex $run end] + $m4_end}] STRIPE
            incr m4_straps
            set index 0
            foreach y $run {
                incr index
                if {$index % 2 == 1 || $y == [lindex $run end]} continue
                foreach box [dict get $by_position "$x $y"] {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {[[$via getBottomLayer] getName] in {Metal4 Metal5}} {
                        odb::dbSBox_destroy $box
                    }
                }
                incr tied_rails
            }
        }
    }
}
puts "Metal4 straps under the stacks: $m4_straps, rails tied only through them: $tied_rails"

# TopMetal2 carries no signal, so each of its straps is doubled in width on
# the side away from its partner of the other rail, with an array on each
# TopMetal1 strap of its rail. The outermost straps, which hold the taps,
# keep their width, because their added half would leave the core.
set widened 0
foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set array_half [expr {max([[[dict get $arrays $net_name] getBBox] getDX], $strap_width) / 2}]
    foreach row [dict get $rows $net_name] {
        lassign $row centre row_y0 row_y1 row_x0 row_x1
        set width [expr {$row_y1 - $row_y0}]
        set partner [lindex [lsort -integer -index 0 [lmap other_row [dict get $rows $other] {
            list [expr {abs([lindex $other_row 0] - $centre)}] [lindex $other_row 0]}]] 0 1]
        set strip_y0 [expr {$centre > $partner ? $row_y1 : $row_y0 - $width}]
        set strip_y1 [expr {$strip_y0 + $width}]
        if {$strip_y0 < $core_y0 || $strip_y1 > $core_y1} continue
        odb::dbSBox_create $swire $top2 $row_x0 $strip_y0 $row_x1 $strip_y1 STRIPE
        set strip_centre [expr {($strip_y0 + $strip_y1) / 2}]
        foreach x [lsort -integer -unique [dict get $straps $net_name]] {
            if {$x - $array_half < $row_x0 || $x + $array_half > $row_x1} continue
            odb::dbSBox_create $swire [dict get $arrays $net_name] $x $strip_centre STRIPE
        }
        incr widened
    }
}
puts "TopMetal2 straps widened: $widened"

# ------------------------------------------------------------------------------
#  TopMetal1 over the middle SRAM row
# ------------------------------------------------------------------------------

# Metal2 and Metal4 cross the middle row only in its channels and in the zones
# beside it, and TopMetal1 alone crosses its macros. The straps over a macro
# there feed only the macro's Metal5 stripes, which keep a strap of each rail
# at each end of the macro and one near its middle. The other straps over the
# macro are cut between the TopMetal2 straps south and north of the row, with
# their vias, so that their tracks serve the routes that cross the row.
set middle_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $middle_y0} {
        lappend middle_macros [$inst getBBox]
    }
}
set cut_y0 [expr {$middle_y0 - round(40.0 * $dbu)}]
set cut_y1 [expr {$middle_y1 + round(40.0 * $dbu)}]
# A cut ends outside the TopMetal2 straps, so that no strap loses part of an array.
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top2} continue
            if {[$box yMin] < $cut_y0 && [$box yMax] > $cut_y0} { set cut_y0 [$box yMax] }
            if {[$box yMin] < $cut_y1 && [$box yMax] > $cut_y1} { set cut_y1 [$box yMin] }
        }
    }
}
set cuts {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set candidates {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top1 || [$box getDY] < [$box getDX]} continue
            if {[$box yMin] < $cut_y0 && [$box yMax] > $cut_y1} {
                lappend candidates [list [box_centre_x $box] $swire $box [$box xMin] [$box xMax]]
            }
        }
    }
    # Straps between the west end of the row and its east end are cut, but
    # for the one of each rail nearest to a quarter and to three quarters of
    # each macro's width, which feed its Metal5 stripes.
    set span_x0 [tcl::mathfunc::min {*}[lmap macro $middle_macros {$macro xMin}]]
    set span_x1 [tcl::mathfunc::max {*}[lmap macro $middle_macros {$macro xMax}]]
    # Only the grid builder's straps carry vias down to the SRAMs' Metal5
    # straps, so the kept straps are chosen among them.
    set keep {}
    foreach macro $middle_macros {
        foreach share {0.25 0.75} {
            set target [expr {round([$macro xMin] + $share * ([$macro xMax] - [$macro xMin]))}]
            lappend keep [lindex [lsort -integer -index 1 [lmap strap $candidates {
                if {[lindex $strap 0] ni $pdn_straps} continue
                list [lindex $strap 0] [expr {abs([lindex $strap 0] - $target)}]}]] 0 0]
        }
    }
    foreach strap $candidates {
        lassign $strap x swire box strap_x0 strap_x1
        if {$x in $keep || $strap_x0 < $span_x0 || $strap_x1 > $span_x1} continue
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $top1 $strap_x0 $y0 $strap_x1 $cut_y0 STRIPE
        odb::dbSBox_create $swire $top1 $strap_x0 $cut_y1 $strap_x1 $y1 STRIPE
        lappend cuts [list $net_name $strap_x0 $strap_x1]
    }
}
set cut_vias 0
foreach net_name {VDD VSS} {
    set net_cuts [lmap cut $cuts {if {[lindex $cut 0] ne $net_name} continue; lrange $cut 1 2}]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach via_box [$swire getWires] {
            if {![$via_box isVia]} continue
            lassign [$via_box getViaXY] vx vy
            if {$vy <= $cut_y0 || $vy >= $cut_y1} continue
            # The vias from the SRAM's Metal4 pins to its Metal5 stripes stay.
            set via [$via_box getBlockVia]
            if {$via eq "NULL"} {
                set via [$via_box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
                set over_macro 0
                foreach macro $middle_macros {
                    if {$vx > [$macro xMin] && $vx < [$macro xMax] && $vy > [$macro yMin] && $vy < [$macro yMax]} {
                        set over_macro 1
                    }
                }
                if {$over_macro} continue
            }
            foreach cut $net_cuts {
                if {$vx > [lindex $cut 0] && $vx < [lindex $cut 1]} {
                    odb::dbSBox_destroy $via_box
                    incr cut_vias
                    break
                }
            }
        }
    }
}
puts [format "TopMetal1 over the middle row: %d straps cut from %.2f to %.2f um, %d vias removed" \
    [llength $cuts] [expr {$cut_y0 / $dbu}] [expr {$cut_y1 / $dbu}] $cut_vias]

set top1_width 0
foreach net_name {VDD VSS} {
    incr top1_width [expr {[llength [dict get $straps $net_name]] * $strap_width}]
}
puts [format "TopMetal1 taken by the grid: %.1f%% of the core width" [expr {100.0 * $top1_width / ($core_x1 - $core_x0)}]]

# ------------------------------------------------------------------------------
#  Supply taps
# ------------------------------------------------------------------------------

# Five taps a net on TopMetal2, at x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10 of the
# die. Each tap is a pin on the outermost strap of its net at that edge, and
# these pins are the sources of the sign-off drop analysis.
set tap_plan {
    north {VDD VSS VDD VSS VDD}
    south {VSS VDD VSS VDD VSS}
}
set top2_layer [[$block getTech] findLayer TopMetal2]
set grid       [[$block getTech] getManufacturingGrid]

proc edge_strap {net layer edge x} {
    set best {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box xMin] > $x || [$box xMax] < $x} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$best eq "" || ($edge eq "north" ? $y > [lindex $best 0] : $y < [lindex $best 0])} {
                set best [list $y [$box yMin] [$box yMax]]
            }
        }
    }
    return $best
}

set sources {}
dict for {edge nets} $tap_plan {
    set slot 1
    foreach net_name $nets {
        set net   [$block findNet $net_name]
        set x     [expr {round($die_width * $slot / 10.0 * $dbu / $grid) * $grid}]
        lassign [edge_strap $net $top2_layer $edge $x] y y0 y1
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setSigType [$net getSigType]
            $bterm setIoType INOUT
            $bterm setSpecial
        }
        set half [expr {round($top2_width / 2 * $dbu)}]
        set pin  [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top2_layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
        $pin setPlacementStatus FIRM
        dict lappend sources $net_name [format {["TopMetal2", %.2f, %.2f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr slot 2
    }
}

set taps_file [open $flow_dir/power_taps.toml w]
dict for {net_name points} $sources {
    puts $taps_file "sources.$net_name = \[[join $points {, }]\]"
}
close $taps_file

# ------------------------------------------------------------------------------
#  Grid check
# ------------------------------------------------------------------------------

# Every shape of each supply net must reach the taps: the first build of B6
# left VDD in 44 pieces, which only its sign-off found (run W9, record 012).
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} connected] || $connected != 1} {
        error "pdn: the grid of $net_name is not connected ($connected)"
    }
}

write_db  $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
