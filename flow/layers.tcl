# ==============================================================================
#  layers.tcl  routing layers and global route capacity
# ==============================================================================

# Signals and clocks stay on Metal1 to TopMetal1, and TopMetal2 carries only the
# supply straps and taps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# The reserves follow the pin access. Metal2 (below) and Metal3 take the pins
# of every cell row and keep the reserves that the trial routes of the placement runs
# gave. Metal4 and Metal5 take only the vias of the wires that pass to the
# layers above, and TopMetal1 none, while the router sees the straps and
# their via stacks as obstructions. With reserves of 10% on the three upper
# layers the crossings of the middle SRAM row overflowed by 3,170 tracks in
# trial G1.
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.00

# ------------------------------------------------------------------------------
#  Metal2 reserve by region
# ------------------------------------------------------------------------------

# The Metal2 reserve is for the pin access of the cell rows. The SRAM rows,
# with their halos and channels, hold no cell pin, so Metal2 keeps there the
# reserve of the upper layers, and the cell rows are cut by the rest. The
# router takes a region's cut as a share of the capacity that the layer's own
# reserve leaves, so the rows keep 30%.
set free_reserve 0.05
set row_reserve  0.30
set_global_routing_layer_adjustment Metal2 $free_reserve
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set sram_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend sram_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set cell_regions {}
set y $core_y0
foreach row_y [lsort -integer [dict keys $sram_rows]] {
    set macros [dict get $sram_rows $row_y]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 0}]] / $dbu - 40.0}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 1}]] / $dbu + 40.0}]
    set y0 [expr {max($core_y0, $row_y / $dbu - 40.0)}]
    set y1 [expr {min($core_y1, [lindex $macros 0 2] / $dbu + 40.0)}]
    if {$y0 > $y} {
        lappend cell_regions [list $core_x0 $y $core_x1 $y0]
    }
    lappend cell_regions [list $core_x0 $y0 $x0 $y1] [list $x1 $y0 $core_x1 $y1]
    set y $y1
}
if {$y < $core_y1} {
    lappend cell_regions [list $core_x0 $y $core_x1 $core_y1]
}
set row_cut [expr {1.0 - (1.0 - $row_reserve) / (1.0 - $free_reserve)}]
foreach region $cell_regions {
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment $row_cut
}
