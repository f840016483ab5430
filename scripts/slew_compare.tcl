# ==============================================================================
#  slew_compare.tcl  layout flow pin slews against sign-off timing
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SLEW_DEF SLEW_SPEF SLEW_TABLE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "slew_compare: $name must name an existing file"
    }
}
set def_file    $::env(SLEW_DEF)
set spef_file   $::env(SLEW_SPEF)
set layout_file $::env(SLEW_TABLE)
set mode_sdc    [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "constraints/func.sdc"}]
set report_dir  [expr {[info exists ::env(SLEW_REPORT_DIR)] ? $::env(SLEW_REPORT_DIR) : "$flow_dir/reports"}]
set worst_count 50
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Sign-off timing of the routed layout
# ------------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

# The SPEF is read before the constraints, so that the clock references of the
# port budgets see the wires, and again after them, so that the port loads
# reach the reduced nets.
read_spef $spef_file
set clock_tree_built 1
source $mode_sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# ------------------------------------------------------------------------------
#  Layout flow readings
# ------------------------------------------------------------------------------

set layout_slew     [dict create]
set layout_constant [dict create]
set table [open $layout_file]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name value rise fall
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "slew_compare: unreadable line in $layout_file: $line"
    }
    dict set layout_slew $name [expr {max($rise, $fall)}]
    dict set layout_constant $name [expr {$value in {0 1}}]
}
close $table

# ------------------------------------------------------------------------------
#  Both readings side by side
# ------------------------------------------------------------------------------

# Pins whose slew the flow reads under 1 ps give no ratio that means anything.
set ratio_floor 0.001

set sram_pins {}
set all_slews {}
set tie_pins  0
set tie_worst {0.0 - -}
set ratios  [dict create]
set floored [dict create]
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {![dict exists $layout_slew $name]} {
        incr missing
        continue
    }
    set signoff [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set layout [dict get $layout_slew $name]
    lappend all_slews [list $signoff $pin]
    if {[get_property $pin direction] ne "input"} continue

    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] && [string match sg13g2_tie* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
        incr tie_pins
        if {$signoff > [lindex $tie_worst 0]} {
            set tie_worst [list $signoff $name [get_full_name [get_nets -of_objects $pin]]]
        }
    }

    set class [expr {[dict get $layout_constant $name] ? "constant" : "switching"}]
    set groups [list "all inputs, $class"]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell && ![get_property $pin is_clock]} {
        lappend sram_pins $pin
        lappend groups "SRAM inputs, $class"
    }
    foreach group $groups {
        if {$layout < $ratio_floor} {
            dict incr floored $group
        } else {
            dict lappend ratios $group [expr {$signoff / $layout}]
        }
    }
}
if {$missing > 0} {
    error "slew_compare: $missing pins of the layout have no line in $layout_file"
}
if {[llength $sram_pins] == 0} {
    error "slew_compare: no $sram_cell input found"
}

set worst_pins {}
foreach entry [lrange [lsort -real -decreasing -index 0 $all_slews] 0 [expr {$worst_count - 1}]] {
    lappend worst_pins [lindex $entry 1]
}

# ------------------------------------------------------------------------------
#  Net resistance and capacitance from the SPEF
# ------------------------------------------------------------------------------

set wanted [dict create]
foreach pin [concat $sram_pins $worst_pins] {
    dict set wanted [get_full_name [get_nets -of_objects $pin]] 1
}

# Totals per net: capacitance of the D_NET line, and the sum of its resistors,
# which is the whole tree and not the path to one pin.
set net_rc [dict create]
set names [dict create]
set cap_unit 1.0
set section ""
set spef [open $spef_file]
while {[gets $spef line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
        {\*C_UNIT} {
            lassign $fields - scale unit
            set cap_unit [expr {$scale * ([string toupper $unit] eq "FF" ? 1e-3 : 1.0)}]
        }
        {\*NAME_MAP} { set section map }
        {\*D_NET} {
            lassign $fields - key total
            set net [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
            set section [expr {[dict exists $wanted $net] ? "net" : ""}]
            if {$section eq "net"} {
                dict set net_rc $net [list [expr {$total * $cap_unit}] 0.0]
            }
        }
        {\*RES} { if {$section ne ""} { set section res } }
        {\*CAP} - {\*CONN} { if {$section ne ""} { set section net } }
        {\*END} { set section "" }
        default {
            if {$section eq "map" && [string match {\*[0-9]*} $line]} {
                dict set names [lindex $fields 0] [lindex $fields 1]
            } elseif {$section eq "map" && [llength $fields]} {
                set section ""
            } elseif {$section eq "res" && [llength $fields] >= 4} {
                lassign [dict get $net_rc $net] cap res
                dict set net_rc $net [list $cap [expr {$res + [lindex $fields 3]}]]
            }
        }
    }
}
close $spef

# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------

set header [join {pin net driver constant cap_pf res_ohm flow_ns signoff_ns ratio} \t]
foreach {file pins} [list slew_compare_sram.tsv $sram_pins slew_compare_worst.tsv $worst_pins] {
    set out [open $report_dir/$file w]
    puts $out $header
    foreach pin $pins {
        set name [get_full_name $pin]
        set net [get_full_name [get_nets -of_objects $pin]]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set driver [expr {[llength $drivers] ? [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name] : "port"}]
        lassign [expr {[dict exists $net_rc $net] ? [dict get $net_rc $net] : {0 0}}] cap res
        set signoff [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set layout [dict get $layout_slew $name]
        set ratio [expr {$layout >= $ratio_floor ? [format %.2f [expr {$signoff / $layout}]] : "-"}]
        puts $out [join [list $name $net $driver [dict get $layout_constant $name] \
            [format %.4f $cap] [format %.0f $res] [format %.4f $layout] [format %.4f $signoff] $ratio] \t]
    }
    close $out
}

set summary [open $report_dir/slew_compare.rpt w]
puts $summary "Ratio of the sign-off slew to the flow's by kind of input pin. Pins that the flow reads under 1 ps are counted apart."
puts $summary [format "%-28s %8s %9s %7s %7s %7s %7s %7s" class pins "under 1ps" min p1 median p99 max]
foreach class [lsort [dict keys $ratios]] {
    set values [lsort -real [dict get $ratios $class]]
    set last [expr {[llength $values] - 1}]
    set row [list $class [llength $values] [expr {[dict exists $floored $class] ? [dict get $floored $class] : 0}] \
        [lindex $values 0]]
    foreach share {0.01 0.5 0.99} {
        lappend row [lindex $values [expr {int($share * $last)}]]
    }
    lappend row [lindex $values end]
    puts $summary [format "%-28s %8d %9d %7.2f %7.2f %7.2f %7.2f %7.2f" {*}$row]
}
puts $summary [format "tie pins: %d, worst sign-off slew %.4f ns at %s (net %s)" $tie_pins {*}$tie_worst]
close $summary
puts [exec cat $report_dir/slew_compare.rpt]
