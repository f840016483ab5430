# ==============================================================================
#  pins.tcl  ports by edge and interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set core      [$block getCoreArea]
set pin_x0    [expr {[$core xMin] / $dbu}]
set pin_y0    [expr {[$core yMin] / $dbu}]
set pin_x1    [expr {[$core xMax] / $dbu}]
set pin_y1    [expr {[$core yMax] / $dbu}]
set pin_halo  40.0

# SRAM row 2 is the row of macros at the south edge of the core.
set south_row_x0 $pin_x1
set south_row_x1 $pin_x0
set south_row_y  $pin_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south_row_y [expr {min($south_row_y, [$box yMin] / $dbu)}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / $dbu > $south_row_y + 1.0} continue
    set south_row_x0 [expr {min($south_row_x0, [$box xMin] / $dbu)}]
    set south_row_x1 [expr {max($south_row_x1, [$box xMax] / $dbu)}]
}

# ------------------------------------------------------------------------------
#  West edge
# ------------------------------------------------------------------------------

# Station links come in north to south, station 1 first, each on a quarter of
# the edge beside the link receivers.
set quarter [expr {($pin_y1 - $pin_y0) / 4}]
foreach station {1 2 3 4} {
    set y1 [expr {$pin_y1 - ($station - 1) * $quarter}]
    set y0 [expr {$y1 - $quarter}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $y0 $y1] \
        -pin_names [ports_matching $block [list st${station}_data* st${station}_frame]]
}

# ------------------------------------------------------------------------------
#  East edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -region right:* -pin_names [ports_matching $block {mu_*}]

# ------------------------------------------------------------------------------
#  South edge
# ------------------------------------------------------------------------------

# Clock, reset, AXI, TAP and test ports sit below the west zone, and the scan
# ports below the east zone, both clear of SRAM row 2 and its halo. The chains
# are stitched by location, so their ends may sit anywhere.
set south_west [format "bottom:%.2f-%.2f" [expr {$pin_x0 + 10.0}] [expr {$south_row_x0 - $pin_halo}]]
set south_east [format "bottom:%.2f-%.2f" [expr {$south_row_x1 + $pin_halo}] [expr {$pin_x1 - 10.0}]]

set_io_pin_constraint -region $south_west -pin_names [ports_matching $block \
    {clk rst_n s_axi_* tck tms tdi trst_n tdo test_mode scan_en}]
set_io_pin_constraint -region $south_east -pin_names [ports_matching $block {scan_in* scan_out*}]

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10.0 -min_distance 0.96
