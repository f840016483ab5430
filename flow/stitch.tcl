# ==============================================================================
#  stitch.tcl  scan chains by location, after the first global placement
# ==============================================================================
#
# The 32 chains run from scan_in[n] to scan_out[n]. Each chain holds flops of
# one clock only (clk, or clk_axi behind its gate), so that no chain needs a
# lockup latch. The flops of a clock are split into compact regions of equal
# count by recursive bisection, and each region is walked in lanes, back and
# forth, so that every link of the chain is short. The later stages of a
# synchronizer follow its first stage directly, so that the first stage feeds
# only the next stage of its own synchronizer and no chain ends on it.

set stage_input place
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set chain_count 32
set lane_width  30.0

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Clock of each scan flop
# ------------------------------------------------------------------------------

# The clock pin's net is followed back through the clock gates. The AXI clock is
# the output of the divider's gate in the clock and reset unit.
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match u_clk_rst.u_axi_gate.* [$inst getName]]} {
            return clk_axi
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], which has no clock input"
        }
        set net [$clock_input getNet]
    }
    error "clock net [$net getName]: no root within eight gates"
}

proc plain_name {name} {
    string map {\\ {}} $name
}

set flops {}
set followers {}
set domain_flops [dict create clk {} clk_axi {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set name   [$inst getName]
    if {[string match spare_* $name]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $domain]} {
        error "scan flop $name is clocked from $domain, which has no chain"
    }
    # A synchronizer stage after the first rides behind the stage before it.
    # The database escapes the brackets of a bus bit in a name, so names are
    # matched and kept without the backslashes.
    if {[regexp {^(.*stage_q)\[(\d+)\](.*)$} [plain_name $name] -> prefix stage suffix] && $stage > 0
            && [string match *sync* $prefix]} {
        dict set followers $prefix\[[expr {$stage - 1}]\]$suffix $inst
        continue
    }
    set location [$inst getLocation]
    dict lappend domain_flops $domain [list $inst [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
}

# ------------------------------------------------------------------------------
#  Chains per clock, in proportion to its flops
# ------------------------------------------------------------------------------

set core_count [llength [dict get $domain_flops clk]]
set axi_count  [llength [dict get $domain_flops clk_axi]]
set axi_chains [expr {max(1, int(round(double($chain_count) * $axi_count / ($core_count + $axi_count))))}]
set core_chains [expr {$chain_count - $axi_chains}]

# Splits items {inst x y} into k regions of equal count, across the longer side.
proc bisect {items k} {
    if {$k == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set across [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $across $items]
    set k_low  [expr {$k / 2}]
    set cut    [expr {int(round(double([llength $sorted]) * $k_low / $k))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $k_low] \
                   [bisect [lrange $sorted $cut end] [expr {$k - $k_low}]]]
}

# Orders one region in lanes along its longer side, back and forth. The walk
# starts at the lane nearest the south edge, where the scan ports are.
proc lane_order {items lane_width} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
    # Lanes run along x in a wide region and along y in a tall one.
    if {$width >= $height} {
        set along 1; set across 2; set origin $y0
    } else {
        set along 2; set across 1; set origin $x0
    }
    set lanes {}
    foreach item $items {
        set lane [expr {int(([lindex $item $across] - $origin) / $lane_width)}]
        dict lappend lanes $lane $item
    }
    set ordered {}
    set forward 1
    foreach lane [lsort -integer [dict keys $lanes]] {
        set members [lsort -real -index $along [dict get $lanes $lane]]
        if {!$forward} {
            set members [lreverse $members]
        }
        lappend ordered {*}[lmap item $members {lindex $item 0}]
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Puts the later synchronizer stages behind their first stage.
proc with_followers {insts followers} {
    set result {}
    foreach inst $insts {
        lappend result $inst
        set name [plain_name [$inst getName]]
        while {[dict exists $followers $name]} {
            set next [dict get $followers $name]
            lappend result $next
            set name [plain_name [$next getName]]
        }
    }
    return $result
}

set chains {}
foreach {domain count} [list clk $core_chains clk_axi $axi_chains] {
    foreach region [bisect [dict get $domain_flops $domain] $count] {
        lappend chains [list $domain [with_followers [lane_order $region $lane_width] $followers]]
    }
}

set stitched_flops 0
foreach chain $chains {
    incr stitched_flops [llength [lindex $chain 1]]
}
set expected [expr {$core_count + $axi_count + [dict size $followers]}]
if {$stitched_flops != $expected} {
    error "chains hold $stitched_flops flops, and $expected were found"
}

# ------------------------------------------------------------------------------
#  Chain order by the place of its first flop
# ------------------------------------------------------------------------------

# The scan ports stand in a row on the south edge, so the chains take them in
# the order of their first flops from west to east.
set chains [lsort -command {apply {{a b} {
    set xa [lindex [[lindex [lindex $a 1] 0] getLocation] 0]
    set xb [lindex [[lindex [lindex $b 1] 0] getLocation] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}}} $chains]

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The output ports are tied low in the RTL, through an output buffer of
# synthesis. The tie and the buffers that served the port alone are cut off,
# and the port is moved onto the Q net of the chain's last flop.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    set kept {}
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        if {[$old isDoNotTouch]} {
            lappend kept [$old getName]
            $old setDoNotTouch 0
        }
        set driver NULL
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            $driver disconnect
            odb::dbNet_destroy $old
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL" && [$input_net isDoNotTouch]} {
            lappend kept [$input_net getName]
            $input_net setDoNotTouch 0
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input_net
    }
    foreach name $kept {
        set kept_net [$block findNet $name]
        if {$kept_net ne "NULL"} {
            $kept_net setDoNotTouch 1
        }
    }
}

set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-8s %6s  %-60s %s" chain clock flops first last]
set index 0
foreach chain $chains {
    lassign $chain domain insts
    # A chain cannot end on a flop whose Q is a port already, so the last flop
    # that is not trades places with the end.
    set last [expr {[llength $insts] - 1}]
    for {set end $last} {$end >= 0} {incr end -1} {
        if {[llength [[[[lindex $insts $end] findITerm Q] getNet] getBTerms]] == 0} break
    }
    if {$end < 0} {
        error "chain $index: every flop drives a port"
    }
    if {$end != $last} {
        set moved [lindex $insts $end]
        lset insts $end [lindex $insts $last]
        lset insts $last $moved
        lset chains $index 1 $insts
    }
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    if {[llength [$previous getBTerms]] > 0} {
        error "chain $index ends on [[lindex $insts end] getName], whose Q is a port already"
    }
    drive_port $block "scan_out\[$index\]" $previous
    puts $chain_report [format "%-6d %-8s %6d  %-60s %s" $index $domain [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    incr index
}
close $chain_report

# The order of every chain, one flop a line, for the shift test.
set order_file [open $report_dir/scan_order.txt w]
set index 0
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        puts $order_file "$index [$inst getName]"
    }
    incr index
}
close $order_file

puts [format "scan chains: %d (%d on clk, %d on clk_axi), %d flops, %d to %d a chain" \
    [llength $chains] $core_chains $axi_chains $stitched_flops \
    [tcl::mathfunc::min {*}[lmap chain $chains {llength [lindex $chain 1]}]] \
    [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]]

# Tie cells left without loads go, but for the spare cells' open tie-highs.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

write_db  $flow_dir/stitch.odb
write_def $flow_dir/stitch.def
