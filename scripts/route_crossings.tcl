# ==============================================================================
#  route_crossings.tcl  routes across the middle SRAM row after global route
# ==============================================================================

# Reads the global route of a layout (groute.odb of FLOW_DIR) and writes
# reports/route_crossings.rpt:
#   - the signal nets with pins on both sides of the middle row's halos, by
#     the module of their driver (a buffer is followed back to the cell that
#     drives it);
#   - the route guides that cross the row's middle line, by layer and by
#     zone (west zone, each channel, each macro, east zone);
#   - the use of each channel's vertical layers as the router's cell grid
#     keeps it (use counts the layer reserve and obstructions with the wires).

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $flow_dir/groute.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set core  [$block getCoreArea]
set halo  40.0

# ------------------------------------------------------------------------------
#  The middle row
# ------------------------------------------------------------------------------

# The middle row is the one between the lowest and the highest.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                                        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {[dict size $rows] != 3} {
    error "route crossings: the macros stand in [dict size $rows] rows, the plan has three"
}
set middle [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]]
if {[llength $middle] != 5} {
    error "route crossings: the middle row holds [llength $middle] macros, the plan has five"
}
set middle [lsort -real -index 0 $middle]
set row_y0 [lindex $middle 0 2]
set row_y1 [lindex $middle 0 3]
set band_y0 [expr {$row_y0 - $halo}]
set band_y1 [expr {$row_y1 + $halo}]
set line_y  [expr {($row_y0 + $row_y1) / 2}]

# Zones along the middle line, west to east.
set zones [list [list "west zone" [expr {[$core xMin] / $dbu}] [lindex $middle 0 0]]]
set index 0
foreach macro $middle {
    incr index
    lappend zones [list "macro $index" [lindex $macro 0] [lindex $macro 1]]
    if {$index < 5} {
        lappend zones [list "channel $index" [lindex $macro 1] [lindex $middle $index 0]]
    }
}
lappend zones [list "east zone" [lindex $middle end 1] [expr {[$core xMax] / $dbu}]]

set report [open $flow_dir/reports/route_crossings.rpt w]
puts $report [format "middle row: y %.2f to %.2f um, halos to %.2f and %.2f um" $row_y0 $row_y1 $band_y0 $band_y1]

# ------------------------------------------------------------------------------
#  Nets with pins on both sides
# ------------------------------------------------------------------------------

proc driver_cell {net} {
    for {set step 0} {$step < 100} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port"
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return [$driver getName]
        }
        set net $input
    }
    error "route crossings: a chain of over 100 buffers behind net [$net getName]"
}

proc module_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_[a-z]+)\[\d+\]\.} $name -> array]} {
        return "$array\[*\]"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string match clkbuf* $name] || [string match clockgate* $name]} {
        return "clock tree and gates"
    }
    if {$name eq "port"} {
        return "ports"
    }
    return "synthesized logic"
}

set crossing 0
set by_module {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set y [expr {$pin_y / $dbu}]
        }
        if {$y < $band_y0} { set south 1 }
        if {$y > $band_y1} { set north 1 }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set y [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2.0 / $dbu}]
            if {$y < $band_y0} { set south 1 }
            if {$y > $band_y1} { set north 1 }
        }
    }
    if {!($south && $north)} continue
    incr crossing
    dict incr by_module [module_of [driver_cell $net]]
}
puts $report "\nsignal nets with pins on both sides of the middle row: $crossing"
foreach {module count} [lsort -stride 2 -integer -index 1 -decreasing $by_module] {
    puts $report [format "  %6d  %s" $count $module]
}

# ------------------------------------------------------------------------------
#  Guides across the middle line
# ------------------------------------------------------------------------------

set layers {Metal2 Metal4 TopMetal1}
set guides {}
set line [expr {round($line_y * $dbu)}]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box yMin] >= $line || [$box yMax] <= $line} continue
        set layer [[$guide getLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach zone $zones {
            lassign $zone name x0 x1
            if {$x >= $x0 && $x < $x1} {
                dict incr guides "$name/$layer"
                break
            }
        }
    }
}
puts $report [format "\nroute guides across y = %.2f um" $line_y]
puts $report [format "  %-12s %8s %8s %8s %8s %8s" zone width Metal2 Metal4 TopMetal1 total]
set all 0
foreach zone $zones {
    lassign $zone name x0 x1
    set row [format "  %-12s %8.2f" $name [expr {$x1 - $x0}]]
    set sum 0
    foreach layer $layers {
        set count [expr {[dict exists $guides "$name/$layer"] ? [dict get $guides "$name/$layer"] : 0}]
        append row [format " %8d" $count]
        incr sum $count
    }
    append row [format " %8d" $sum]
    incr all $sum
    puts $report $row
}
puts $report "  total $all"

# ------------------------------------------------------------------------------
#  Channel use on the router's cell grid
# ------------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "route crossings: the database holds no router cell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc cell_index {edges value} {
    set index 0
    foreach edge $edges {
        if {$edge > $value} break
        incr index
    }
    return [expr {$index - 1}]
}
set tech [$block getTech]
puts $report "\nchannel use from y [format %.2f $row_y0] to [format %.2f $row_y1] um (use over capacity, router cells wholly in the channel)"
foreach zone $zones {
    lassign $zone name x0 x1
    if {![string match channel* $name]} continue
    set row [format "  %-12s" $name]
    foreach layer {Metal2 Metal4} {
        set layer_object [$tech findLayer $layer]
        set used 0.0
        set capacity 0.0
        for {set ix [cell_index $grid_x [expr {round($x0 * $dbu)}]]} {$ix < [llength $grid_x] - 1} {incr ix} {
            if {[lindex $grid_x $ix] >= round($x1 * $dbu)} break
            if {[lindex $grid_x $ix] < round($x0 * $dbu) || [lindex $grid_x [expr {$ix + 1}]] > round($x1 * $dbu)} continue
            for {set iy [cell_index $grid_y [expr {round($row_y0 * $dbu)}]]} {$iy < [llength $grid_y] - 1} {incr iy} {
                if {[lindex $grid_y $iy] > round($row_y1 * $dbu)} break
                set used     [expr {$used + [$grid getUsage $layer_object $ix $iy]}]
                set capacity [expr {$capacity + [$grid getCapacity $layer_object $ix $iy]}]
            }
        }
        if {$capacity <= 0} {
            error "route crossings: no router cell lies wholly in $name"
        }
        append row [format "  %s %.0f%%" $layer [expr {100.0 * $used / $capacity}]]
    }
    puts $report $row
}
close $report
puts "route crossings: $flow_dir/reports/route_crossings.rpt"
