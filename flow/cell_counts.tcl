# ==============================================================================
#  cell_counts.tcl  cells by RTL unit, buffers and ties apart
# ==============================================================================

# Synthesis flattens the design, so only registers and macros keep the path of
# their unit. Each other cell is counted with the first register or macro that
# its output reaches, found by a walk back from every register through the
# logic before it. Cells that only reach ports count under top.
set block [ord::get_db_block]
set units {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # A unit is u_name<n>, or u_name inside the generate block g_block[<n>],
    # which counts as u_name<n>.
    if {[regexp {^g_[a-z_]+\\?\[(\d+)\\?\][./](u_[a-z_]+)} $name -> index inner]} {
        set unit $inner$index
    } elseif {![regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
        continue
    }
    dict set units $name $unit
    lappend queue $inst
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $units [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $units [$source getName]]} continue
                dict set units [$source getName] $unit
                lappend next $source
            }
        }
    }
    set queue $next
}

set counts {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $master_name]} {
        set kind tie
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master_name]} {
        continue
    } else {
        set kind logic
    }
    set unit [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : "top"}]
    dict incr counts "$unit $kind"
    dict incr counts "total $kind"
}

set report [open $cell_count_file w]
puts $report [format "%-12s %8s %8s %8s %8s" unit logic buffer tie macro]
foreach unit [lsort -dictionary [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]] {
    set row [list $unit]
    foreach kind {logic buffer tie macro} {
        lappend row [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
    }
    puts $report [format "%-12s %8s %8s %8s %8s" {*}$row]
}
close $report
