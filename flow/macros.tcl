# ==============================================================================
#  macros.tcl  SRAM rows by table group, channels and halos
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
proc snap_up {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# ------------------------------------------------------------------------------
#  SRAMs by group and table
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # The group is u_group<g>, or u_group inside the generate block g_group[<g>].
    if {![regexp {^(?:u_group(\d+)|g_group\[(\d+)\][./]u_group)[./]u_sram(\d+)[./]u_macro$} \
            [string map {\\ {}} [$inst getName]] -> named generated table]} {
        error "macro [$inst getName] is not an SRAM of a table group"
    }
    set group [expr {$named ne "" ? $named : $generated}]
    dict set srams $group $table $inst
}
set groups [lsort -integer [dict keys $srams]]
if {[llength $groups] != 3} {
    error "the row plan is laid out for three table groups, and the netlist has [llength $groups]"
}

set sram_master  [[dict get $srams 0 0] getMaster]
set sram_width   [expr {[$sram_master getWidth] / $dbu}]
set sram_height  [expr {[$sram_master getHeight] / $dbu}]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# ------------------------------------------------------------------------------
#  Row plan
# ------------------------------------------------------------------------------

# The window table W (u_sram0) sits in the middle of its row, with the momentum
# tables M0 and M1 to the west and M2 and M3 to the east.
set table_order  {1 2 0 3 4}
set sram_channel [snap_up 40.0 0.0 $site_width]
set sram_halo    40.0

# Every route between the north and south halves crosses the middle row,
# through its channels, the zones beside it or TopMetal1 over its macros.
# The channels hold no cell, and their Metal2 and Metal4 carry a wire on
# more tracks than the zones beside them, which hold the cells of the links
# and the sort. In release 1.0 (40 um) and in B5 (64.32 um) they ran full
# over their length and overflowed at their walls; at 87.36 um their use fell
# to 67 to 89% but for the westmost (record 012). The macros stand at a pitch
# of 70 router cells of 7.2 um (channels of 87.36 um), each 0.6 of a router
# cell into its first column, so that neither wall of a channel leaves a
# router column mostly over a macro.
set router_cell    7.2
set middle_pitch   [expr {70 * $router_cell}]
set middle_channel [expr {$middle_pitch - $sram_width}]
set middle_phase   [expr {9 * $site_width}]
set row_channel [dict create 0 $sram_channel 1 $middle_channel 2 $sram_channel]
set row_start {}
foreach group {0 1 2} {
    set span [expr {5 * $sram_width + 4 * [dict get $row_channel $group]}]
    dict set row_start $group [snap_down [expr {$core_x0 + ($core_width - $span) / 2}] $core_x0 $site_width]
}
dict set row_start 1 [expr {round(([dict get $row_start 1] - $middle_phase) / $router_cell) * $router_cell + $middle_phase}]
set row_span [expr {5 * $sram_width + 4 * $sram_channel}]
set row_x0   [dict get $row_start 0]
set row_x1   [expr {$row_x0 + $row_span}]

# Three bands share the height that rows and halos leave. Bands 0 and 1 lie
# between rows 0 and 1, band 2 between rows 1 and 2.
set band_height [expr {($core_height - 3 * $sram_height - 4 * $sram_halo) / 3}]

# Row 0 stands at the north edge with its pins facing south, rows 1 and 2 are
# mirrored so that their pins face north, toward their units. Row 1 stands one
# cell row above the even split of the height, where its south edge lies on a
# router cell boundary (604.80 um), so that the router row below the macros
# lies wholly in their halo.
set row_y [dict create \
    0 [snap_down [expr {$core_y1 - $sram_height}] $core_y0 $row_height] \
    1 [expr {[snap_up [expr {$core_y0 + $sram_height + 2 * $sram_halo + $band_height}] $core_y0 $row_height] + $row_height}] \
    2 $core_y0]
set row_orientation [dict create 0 R0 1 MX 2 MX]

puts [format "SRAM rows: span %.2f um from x %.2f, bands %.2f um, channels %.2f um, %.2f um in the middle row" \
    $row_span $row_x0 $band_height $sram_channel $middle_channel]

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

foreach group $groups {
    set x [dict get $row_start $group]
    set channel [dict get $row_channel $group]
    set y [dict get $row_y $group]
    set orientation [dict get $row_orientation $group]
    foreach table $table_order {
        set inst [dict get $srams $group $table]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $sram_width + $channel}]
    }
}

# ------------------------------------------------------------------------------
#  Channel blockages
# ------------------------------------------------------------------------------

# Soft blockages keep logic out of the channels between the macros of a row,
# from halo to halo, so that the channels stay free for the row's wiring.
foreach group $groups {
    set y0 [expr {max($core_y0, [dict get $row_y $group] - $sram_halo)}]
    set y1 [expr {min($core_y1, [dict get $row_y $group] + $sram_height + $sram_halo)}]
    set channel [dict get $row_channel $group]
    for {set slot 1} {$slot < 5} {incr slot} {
        set x1 [expr {[dict get $row_start $group] + $slot * ($sram_width + $channel)}]
        set x0 [expr {$x1 - $channel}]
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}
