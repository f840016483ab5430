# ==============================================================================
#  taps.tcl  rows cut around the SRAM halos
# ==============================================================================

set stage_input floorplan
source [file join [file dirname [info script]] open.tcl]

# The kit has no well-tap or end-cap cells, since its cells tie their own wells,
# so this stage only removes the rows that fall inside a macro halo.
cut_rows -halo_width_x 40.0 -halo_width_y 40.0

# The channels of the middle SRAM row hold no cell: their soft blockages keep
# the placer out, but between the halos of two macros a strip of rows 6.72 um
# wide was left, where repairs put a few buffers, and whose rail stubs took a
# short TopMetal1 piece with a stack at every rail in the middle of the
# channel's Metal2 and Metal4 tracks (record 013). The strips are removed.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getBBox] yMin] [$inst getBBox]
    }
}
set row_ys [lsort -integer [dict keys $macros]]
set middle [lsort -integer -index 0 [lmap box [dict get $macros [lindex $row_ys 1]] {
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]]
set strip_rows 0
set halo [expr {round(40.0 * [$block getDefUnits])}]
foreach left [lrange $middle 0 end-1] right [lrange $middle 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    set y0 [lindex $left 2]
    set y1 [lindex $left 3]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            odb::dbRow_destroy $row
            incr strip_rows
        }
    }
}
puts "rows removed from the middle row's channels: $strip_rows"

write_db  $flow_dir/taps.odb
write_def $flow_dir/taps.def
