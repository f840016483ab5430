# ==============================================================================
#  detail.tcl  port buffers, repair and legal placement
# ==============================================================================

set stage_input stitch
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# ------------------------------------------------------------------------------
#  Reset root
# ------------------------------------------------------------------------------

# The core reset leaves its synchronizer through the test bypass mux and reaches
# about 1,900 registers over the whole core. From the west zone, where the
# placer puts it beside rst_n, the release missed recovery at the east units by
# up to 0.13 ns, so the synchronizer and the mux move to the centre of the core
# and the reset tree is built from there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set reset_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_clk_rst.u_core_rst_sync.stage_q*} [$inst getName]]} {
        lappend reset_cells $inst
    }
}
set last_stage [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reset_cells] end]
foreach iterm [[[$last_stage findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_cells [$iterm getInst]
    }
}
if {[llength $reset_cells] != 3} {
    error "reset root: expected two synchronizer stages and the bypass mux, found [llength $reset_cells] cells"
}
foreach inst $reset_cells {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# ------------------------------------------------------------------------------
#  Reset tree
# ------------------------------------------------------------------------------

# Left to the repair, the reset net became chains of single buffers that
# wandered over the core, 48 deep and 6.3 ns from rst_n to a register in the
# west (run R10). The tree is built here instead, from the registers up: the
# loads of each level are split by halves of their spread into groups of at
# most eight, the fanout limit of the library, and each group gets a buffer at
# its centre. The tree's cells are kept from the later repairs.
proc split_by_spread {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_spread [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_by_spread [lrange $sorted $half end] $size]
}

proc pin_loads {pins} {
    set dbu [[ord::get_db_block] getDefUnits]
    lmap pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
}

set reset_root [lindex $reset_cells end]
set reset_net  [[$reset_root findITerm X] getNet]

# The timing-driven placement has already buffered the net, and those buffers
# go first.
set placed_buffers {}
set nets [list $reset_net]
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend placed_buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
if {[llength $placed_buffers] > 0} {
    remove_buffers {*}$placed_buffers
}
puts "reset tree: [llength $placed_buffers] placement buffers removed"
set tree_cells  {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set tree_insts  {}
set loads [pin_loads [get_pins -of_objects [get_nets [$reset_net getName]] -filter "direction == input"]]
set level 0
while {[llength $loads] > 1} {
    set cell [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]
    set next {}
    foreach group [split_by_spread $loads 8] {
        set x [expr ([join [lmap load $group {lindex $load 1}] +]) / [llength $group]]
        set y [expr ([join [lmap load $group {lindex $load 2}] +]) / [llength $group]]
        set buffer [insert_buffer -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $cell \
            -location [list $x $y] -buffer_name reset_tree -net_name reset_tree_net]
        lappend tree_insts [get_full_name $buffer]
        lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    }
    puts "reset tree level [incr level]: [llength $next] buffers of $cell"
    set loads $next
}
# The repairs strung buffers of their own on the tree's nets, up to six on one
# branch, so its nets are kept as well. The nets from the port to the root and
# those of the upper levels cross the core, so they go on Metal4 to TopMetal1.
$reset_net setDoNotTouch 1
set reset_nets [list [$reset_net getName] rst_n]
foreach name $tree_insts {
    set inst [$block findInst $name]
    set net  [[$inst findITerm X] getNet]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    if {[[$inst getMaster] getName] eq [lindex $tree_cells end]} {
        lappend reset_nets [$net getName]
    }
}
set_net_layers Metal4-TopMetal1 [get_nets $reset_nets]

estimate_parasitics -placement

# Every switching port gets a buffer of its own, as sign-off asks.
buffer_ports
repair_design

# Setup is repaired against ideal clocks, so that the tree starts from a design
# that meets its period.
repair_timing -setup

# Tied pins that the moves above took away from their ties
source [file join [file dirname [info script]] ties.tcl]
tie_far_pins 35.0 40.0

detailed_placement
check_placement

write_db  $flow_dir/detail.odb
write_def $flow_dir/detail.def
write_verilog $flow_dir/detail.v
