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
#  Global placement
# ------------------------------------------------------------------------------

# The density is a little above the 62% of the outline, since the halos and
# channels take part of the core from the cells.
set place_density 0.72

# A first placement without the pins lets them be placed again beside their
# cells, within the regions of their edges. The floorplan had only the regions
# to go by, and gathered each group at one end.
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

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
# register keeps its cells where they are.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set read_halo [expr {round(44.0 * $dbu)}]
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

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
