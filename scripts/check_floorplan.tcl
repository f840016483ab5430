# ==============================================================================
#  check_floorplan.tcl  placed layout against floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set misses 0
proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}
proc pass {text} {
    puts "PASS  $text"
}
proc note {text} {
    puts "NOTE  $text"
}
proc um {value} {
    expr {$value / $::dbu}
}

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

# The outline is sized from the measured area at the start of placement, so
# the utilization is held. Set outline_final to 0 only while it is resized.
set outline_final     1
set utilization       62.0
set utilization_range 1.0
set aspect_ratio      1.6
set aspect_range      0.02
set sram_halo         40.0
set sram_channel      40.0
set table_order       {1 2 0 3 4}
set scan_chains       32
set lowest_signal     Metal1
set highest_signal    TopMetal1

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) <= $aspect_range} {
    pass [format "core %.2f x %.2f um, aspect %.3f, long axis west to east" $core_width $core_height $ratio]
} else {
    miss [format "core %.2f x %.2f um has aspect %.3f, not %.2f" $core_width $core_height $ratio $aspect_ratio]
}

# ------------------------------------------------------------------------------
#  Utilization at the start of placement
# ------------------------------------------------------------------------------

# Cells and macros of the database that placement starts from, over the core.
set start_area 0.0
set start_file [open $::env(CHECK_START_DEF)]
set in_components 0
while {[gets $start_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
    }
}
close $start_file
set start_utilization [expr {100.0 * $start_area / ([$core dx] * double([$core dy]))}]
set utilization_text [format "utilization at the start of placement %.1f%%" $start_utilization]
if {!$outline_final} {
    note "$utilization_text (target $utilization%, held once the outline is final)"
} elseif {abs($start_utilization - $utilization) <= $utilization_range} {
    pass $utilization_text
} else {
    miss "$utilization_text, not $utilization +- $utilization_range%"
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] == 15} {
    pass "15 SRAM macros"
} else {
    miss "[llength $macros] macros, not 15"
}

# Rows north to south by the macros' y, each of one table group.
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![regexp {^(?:u_group(\d+)|g_group\[(\d+)\][./]u_group)[./]u_sram(\d+)[./]u_macro$} \
            [string map {\\ {}} [$inst getName]] -> named generated table]} {
        miss "macro [$inst getName] is no table SRAM"
        continue
    }
    set group [expr {$named ne "" ? $named : $generated}]
    dict lappend rows [$box yMin] [list [$box xMin] $group $table $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "[$inst getName] leaves the core"
    }
    set grid [expr {round([[$db getTech] getManufacturingGrid])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        miss "[$inst getName] is off the manufacturing grid"
    }
}

set row_index 0
foreach row_y [lsort -integer -decreasing [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $row_y]]
    set groups [lsort -unique [lmap entry $row {lindex $entry 1}]]
    set tables [lmap entry $row {lindex $entry 2}]
    set expected [expr {$row_index == 0 ? "R0" : "MX"}]
    if {[llength $groups] != 1 || [lindex $groups 0] != $row_index} {
        miss "SRAM row $row_index holds groups $groups"
    } elseif {$tables ne $table_order} {
        miss "SRAM row $row_index holds tables $tables west to east, not $table_order"
    } else {
        pass "SRAM row $row_index holds group $row_index with the window table in the middle"
    }
    foreach entry $row {
        set inst [lindex $entry 3]
        if {[$inst getOrient] ne $expected} {
            miss "[$inst getName] is [$inst getOrient], row $row_index needs $expected"
        }
    }
    for {set slot 1} {$slot < [llength $row]} {incr slot} {
        set west [[lindex $row [expr {$slot - 1}] 3] getBBox]
        set east [[lindex $row $slot 3] getBBox]
        set gap  [um [expr {[$east xMin] - [$west xMax]}]]
        if {$gap < $sram_channel - 0.001} {
            miss [format "channel of %.2f um in SRAM row %d, under %.0f um" $gap $row_index $sram_channel]
        }
    }
    incr row_index
}
if {$row_index != 3} {
    miss "$row_index SRAM rows, not 3"
}
set row_two [lsort -integer -index 0 [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]]]
set row_two_x0 [[[lindex $row_two 0 3] getBBox] xMin]
set row_two_x1 [[[lindex $row_two end 3] getBBox] xMax]

# Keep-outs: no cell within the halo of a macro or on a macro.
set halo [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            if {[incr intruders] <= 5} {
                miss "[$cell getName] lies within the halo of [$inst getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $sram_halo um of a macro"
} elseif {$intruders > 5} {
    miss "$intruders cells in all lie within a halo"
}

set soft_channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_channels
    }
}
if {$soft_channels == 12} {
    pass "soft blockages over the 12 channels"
} else {
    miss "$soft_channels soft blockages, the 12 channels need one each"
}

if {[catch {check_placement} result]} {
    miss "placement is not legal: $result"
} else {
    pass "placement is legal"
}

# ------------------------------------------------------------------------------
#  Pin sides
# ------------------------------------------------------------------------------

set wrong_sides 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {[string match st* $name]} {
        set wanted west
    } elseif {[string match mu_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    set wrong ""
    if {$side ne $wanted} {
        set wrong "on the $side edge, not $wanted"
    } elseif {$side eq "south" && [$box xMax] > $row_two_x0 && [$box xMin] < $row_two_x1} {
        set wrong "within the span of SRAM row 2"
    } elseif {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} $layer] < 0} {
        set wrong "on $layer"
    }
    if {$wrong ne "" && [incr wrong_sides] <= 5} {
        miss "port $name is $wrong"
    }
}
if {$wrong_sides == 0} {
    pass "station links west, muon output east, the rest south clear of SRAM row 2"
} elseif {$wrong_sides > 5} {
    miss "$wrong_sides ports in all on a wrong side"
}

# Supply taps: five a net on TopMetal2 at odd tenths of the die width.
set die_width [$die dx]
foreach {net_name north south} {VDD {1 5 9} {3 7} VSS {3 7} {1 5 9}} {
    set bterm [$block findBTerm $net_name]
    set found {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
                set tenth [expr {round(10.0 * ([$box xMin] + [$box xMax]) / 2 / $die_width)}]
                set edge [expr {[$box yMin] > [$die dy] / 2 ? "north" : "south"}]
                lappend found "$edge $tenth"
            }
        }
    }
    set wanted [concat [lmap tenth $north {list north $tenth}] [lmap tenth $south {list south $tenth}]]
    if {[lsort $found] eq [lsort $wanted]} {
        pass "$net_name taps on TopMetal2 at the planned tenths of the die"
    } else {
        miss "$net_name taps at [lsort $found], not [lsort $wanted]"
    }
}

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

set layer_names [lmap layer [[$db getTech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set lowest  [lsearch $layer_names $lowest_signal]
set highest [lsearch $layer_names $highest_signal]
set settings 0
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*set_routing_layers\s} $line]} continue
        foreach option {-signal -clock} {
            set at [lsearch $line $option]
            if {$at < 0} continue
            incr settings
            set range [lindex $line [expr {$at + 1}]]
            lassign [split $range -] bottom top
            if {[lsearch $layer_names $bottom] < $lowest || [lsearch $layer_names $top] > $highest} {
                miss "[file tail $script] routes on $range, outside $lowest_signal-$highest_signal"
            }
        }
    }
    close $handle
}
if {$settings} {
    pass "$settings routing layer settings within $lowest_signal-$highest_signal"
} else {
    miss "the flow sets no routing layers"
}

# Signal wires are read from the DEF's NETS section, which holds no supply.
set high_layers [lrange $layer_names [expr {$highest + 1}] end]
set high_wires 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        foreach layer $high_layers {
            if {[regexp "(ROUTED|NEW) $layer " $line]} {
                incr high_wires
            }
        }
    }
}
close $def_file
if {$high_wires} {
    miss "$high_wires signal wire segments above $highest_signal"
} else {
    pass "no signal wire above $highest_signal"
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

set plain_flops 0
set tap_scan    0
set scan_flops  {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    set tap [string match u_tap.* [$inst getName]]
    if {[regexp {^sg13g2_dfrbpq?_} $master_name] && !$tap} {
        if {[incr plain_flops] <= 5} {
            miss "[$inst getName] is a plain flop outside the TAP"
        }
    } elseif {[regexp {^sg13g2_sdfrbpq?_} $master_name]} {
        if {$tap} {
            incr tap_scan
        }
        lappend scan_flops $inst
    }
}
if {$plain_flops == 0 && $tap_scan == 0} {
    pass "[llength $scan_flops] scan flops, TAP flops plain"
} elseif {$tap_scan} {
    miss "$tap_scan TAP flops are scan flops"
}

# A flop whose scan input comes back from its own output is not stitched yet.
# Stitched chains are traced from each scan_in port, through the buffers,
# inverter pairs and delay cells of repair, to a scan_out port.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

proc source_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

set stitched 0
foreach inst $scan_flops {
    set source [source_through_buffers [[$inst findITerm SCD] getNet]]
    if {$source ne "NULL" && $source ne $inst} {
        incr stitched
    }
}
if {$stitched == 0} {
    note "scan chains are not stitched yet, so the chain count of $scan_chains is not held"
} else {
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next "NULL"
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load] && [string match scan_out* [$load getName]]} {
                    incr chains
                    set next "NULL"
                    break
                }
                if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
                    set next [[[$load getInst] findITerm Q] getNet]
                    incr length
                }
            }
            set net $next
        }
    }
    if {$chains == $scan_chains} {
        pass "$chains scan chains from scan_in to scan_out"
    } else {
        miss "$chains scan chains run from scan_in to scan_out, not $scan_chains"
    }
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every cell and macro sits on a net of its own kind.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 5} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies == 0} {
    pass "every supply pin on its supply net"
} else {
    miss "$open_supplies supply pins not on a supply net"
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
