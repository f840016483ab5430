# ==============================================================================
#  clock_skew.tcl  insertion delay and skew of clk at one corner
# ==============================================================================

set stage_input      [expr {[info exists ::env(CLOCK_SKEW_STAGE)] ? $::env(CLOCK_SKEW_STAGE) : "final"}]
set stage_corners    [expr {[info exists ::env(CLOCK_SKEW_CORNER)] ? $::env(CLOCK_SKEW_CORNER) : "slow"}]
set skew_target      [expr {[info exists ::env(CLOCK_SKEW_TARGET)] ? $::env(CLOCK_SKEW_TARGET) : 0.6}]
set clock_tree_built 1

source [file join [file dirname [info script]] .. flow settings.tcl]

# With several corners in one session a generated clock's latency mixes them,
# so each corner is measured in a session of its own.
if {[llength $stage_corners] != 1 || ![info exists ${stage_corners}_libs]} {
    puts "CLOCK_SKEW FAIL: CLOCK_SKEW_CORNER must name one of slow, typ or fast, not '$stage_corners'"
    exit 1
}
if {![file exists $flow_dir/$stage_input.odb]} {
    puts "CLOCK_SKEW FAIL: $flow_dir/$stage_input.odb not found"
    exit 1
}
source [file join [file dirname [info script]] .. flow open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir
set report_file $report_dir/clock_skew_${stage_input}_${stage_corners}.rpt

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
    read_spef $::env(CLOCK_SKEW_SPEF)
    set parasitics "read from $::env(CLOCK_SKEW_SPEF)"
} elseif {$routed} {
    set spef_file $flow_dir/clock_skew_${stage_input}_${stage_corners}.spef
    source [file join [file dirname [info script]] .. flow extract.tcl]
    use_cut_resistance
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted with IHP_rcx_patterns.rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
#  Sinks
# ------------------------------------------------------------------------------

set core_clocks {clk clk_axi}
set flop_pins {}
set sram_pins {}
set unmeasured {}
set tap_count 0
set clock_count [dict create]

foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq $sram_cell} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq "tck"} {
        incr tap_count
    } elseif {[llength $clocks] == 1 && $clocks in $core_clocks} {
        lappend flop_pins $pin
        dict incr clock_count $clocks
    } else {
        lappend unmeasured "[get_full_name $pin] (clocks: [expr {[llength $clocks] ? $clocks : "none"}])"
    }
}

# The rising edge alone is measured, so a falling-edge register on the core
# clocks is reported rather than timed on the wrong edge.
foreach pin [all_registers -edge_triggered -clock_pins -fall_clock $core_clocks] {
    lappend unmeasured "[get_full_name $pin] (falling edge)"
}

foreach sram [get_cells -filter "ref_name == $sram_cell" *] {
    foreach port {A_CLK A_BIST_CLK} {
        lappend sram_pins [get_pins [get_full_name $sram]/$port]
    }
}

# ------------------------------------------------------------------------------
#  Arrivals
# ------------------------------------------------------------------------------

# Each sink's arrival of the rising clock edge, midway between early and late,
# so the symmetric derates of the constraints cancel. The arrival counts from
# the clk port with its driving cell and would include a source latency, of
# which the constraints set none. The generated clk_axi counts from the same
# port through its gate.
proc rising_arrival {pin clocks} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]
                && $clock in $clocks && [string is double -strict $early]
                && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

set arrival [dict create]
foreach group {flop sram} {
    foreach pin [set ${group}_pins] {
        set time [rising_arrival $pin $core_clocks]
        if {$time eq ""} {
            lappend unmeasured "[get_full_name $pin] (no rising clk arrival)"
        } else {
            dict set arrival $group [get_full_name $pin] $time
        }
    }
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

proc figures {times} {
    set names [dict keys $times]
    set values [dict values $times]
    set order [lsort -real -indices $values]
    set low  [lindex $order 0]
    set high [lindex $order end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set min  [lindex $values $low]
    set max  [lindex $values $high]
    return [list [llength $values] $min $max $mean [expr {$max - $min}] \
                [lindex $names $low] [lindex $names $high]]
}

set rows {}
foreach group {flop sram all} {
    if {$group eq "all"} {
        set times [dict merge {*}[dict values $arrival]]
    } elseif {[dict exists $arrival $group]} {
        set times [dict get $arrival $group]
    } else {
        set times {}
    }
    if {[dict size $times] == 0} {
        lappend unmeasured "no $group sinks"
        continue
    }
    lappend rows $group [figures $times]
}

set lines {}
lappend lines "clock skew of clk at $stage_input, corner $stage_corners, parasitics $parasitics"
lappend lines "arrival of the rising edge, midway between early and late, in ns"
set per_clock [join [lmap {clock count} $clock_count {list $clock $count}] ", "]
lappend lines "flops by clock: [expr {$per_clock eq "" ? "none" : $per_clock}]; tck flops left out: $tap_count"
lappend lines [format "%-6s %6s %8s %8s %8s %8s" group sinks min max mean skew]
foreach {group row} $rows {
    lassign $row count min max mean skew
    lappend lines [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $min $max $mean $skew]
}
foreach {group row} $rows {
    lassign $row count min max mean skew early late
    lappend lines "$group earliest $early, latest $late"
}
foreach item [lrange $unmeasured 0 9] {
    lappend lines "unmeasured $item"
}
if {[llength $unmeasured] > 10} {
    lappend lines "unmeasured ... [expr {[llength $unmeasured] - 10}] more"
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

set verdict PASS
if {[llength $unmeasured] || [llength $sram_pins] == 0 || [llength $rows] != 6} {
    set verdict FAIL
    lappend lines "not every sink was measured"
} else {
    set skew [lindex [dict get $rows all] 4]
    if {$skew > $skew_target} {
        set verdict FAIL
    }
    lappend lines [format "skew %.3f ns against a target of %.3f ns" $skew $skew_target]
}
lappend lines "CLOCK_SKEW $verdict $stage_corners"

set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {$verdict ne "PASS"} {
    exit 1
}
