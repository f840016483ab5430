# ==============================================================================
#  ties.tcl  tie pins kept near their tie cells
# ==============================================================================

# A tied pin whose cell a later step moved away from its tie, such as the
# reset root or an SRAM read register, is given a tie cell of its own beside
# it. Pins of a macro count from the edge of its halo.
proc tie_far_pins {max_distance macro_halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set limit [expr {round($max_distance * $dbu)}]
    set halo  [expr {round($macro_halo * $dbu)}]
    set masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
    set count 0
    foreach tie [$block getInsts] {
        set master [[$tie getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
        set output [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [$output getAvgXY] found tie_x tie_y
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set distance [expr {$distance - $halo}]
            }
            if {$distance > $limit} {
                lappend far [list $iterm $x $y]
            }
        }
        if {![llength $far]} continue
        set value [expr {$master eq "sg13g2_tiehi"}]
        set label [expr {$value ? "hi" : "lo"}]
        $net setDoNotTouch 0
        foreach pin $far {
            lassign $pin iterm x y
            set load [$iterm getInst]
            set load_kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            set name tie_${label}_far$::tie_far_count
            if {[string match spare_* [$tie getName]]} {
                set name [$tie getName]_far$::tie_far_count
            }
            incr ::tie_far_count
            set new_tie [odb::dbInst_create $block [dict get $masters $value] $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            [$new_tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $new_net
            $iterm connect $new_net
            $load setDoNotTouch $load_kept
            $new_tie setLocation $x $y
            $new_tie setPlacementStatus PLACED
            $new_tie setDoNotTouch [$tie isDoNotTouch]
            $new_net setDoNotTouch 1
            incr count
        }
        # A tie left without pins goes, but for a spare tie-high.
        if {[llength [$net getITerms]] < 2 && ![string match spare_* [$tie getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        } else {
            $net setDoNotTouch 1
        }
    }
    if {$count > 0} {
        global_connect
    }
    puts "tie cells: $count pins moved to tie cells of their own"
    return $count
}

# Numbers of the new ties go on from the highest in the design.
set tie_far_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_far(\d+)$} [$inst getName] -> number]} {
        set tie_far_count [expr {max($tie_far_count, $number + 1)}]
    }
}
