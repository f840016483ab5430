# ==============================================================================
#  congestion_use.tcl  use of each router cell after the global route
# ==============================================================================

# Reads the global route of a layout (groute.odb of FLOW_DIR) and writes
# reports/groute_use.tsv: for each router cell its box in um and, for the
# vertical layers (Metal2, Metal4, TopMetal1) and the horizontal ones
# (Metal3, Metal5) apart, their summed use over their summed capacity, as
# the router's cell grid keeps them. Use counts the layer reserve and
# obstructions with the wires, so a cell over a macro reads full on the
# layers that the macro blocks.

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $flow_dir/groute.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion use: the database holds no router cell grid"
}
set tech [$block getTech]
set layers {}
foreach {name direction} {Metal2 v Metal4 v TopMetal1 v Metal3 h Metal5 h} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "congestion use: no layer $name"
    }
    lappend layers [list $layer $direction]
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

set file [open $flow_dir/reports/groute_use.tsv w]
puts $file "x0\ty0\tx1\ty1\tvertical\thorizontal"
set cells 0
for {set ix 0} {$ix < [llength $grid_x] - 1} {incr ix} {
    for {set iy 0} {$iy < [llength $grid_y] - 1} {incr iy} {
        set used     {v 0.0 h 0.0}
        set capacity {v 0.0 h 0.0}
        foreach entry $layers {
            lassign $entry layer direction
            dict set used $direction [expr {[dict get $used $direction] + [$grid getUsage $layer $ix $iy]}]
            dict set capacity $direction [expr {[dict get $capacity $direction] + [$grid getCapacity $layer $ix $iy]}]
        }
        set shares {}
        foreach direction {v h} {
            set total [dict get $capacity $direction]
            lappend shares [expr {$total > 0 ? [dict get $used $direction] / $total : 0.0}]
        }
        puts $file [format "%.2f\t%.2f\t%.2f\t%.2f\t%.3f\t%.3f" \
            [expr {[lindex $grid_x $ix] / $dbu}] [expr {[lindex $grid_y $iy] / $dbu}] \
            [expr {[lindex $grid_x [expr {$ix + 1}]] / $dbu}] [expr {[lindex $grid_y [expr {$iy + 1}]] / $dbu}] \
            {*}$shares]
        incr cells
    }
}
close $file
puts "congestion use: $cells router cells in $flow_dir/reports/groute_use.tsv"
