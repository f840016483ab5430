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
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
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

write_db  $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
