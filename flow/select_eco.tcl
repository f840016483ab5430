# ==============================================================================
#  select_eco.tcl  group select reset moved to the core reset flag
# ==============================================================================

set stage_input   eco
set stage_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Cells of the change
# ------------------------------------------------------------------------------

# The base layout is built from the RTL before the change, where trst_n clears
# the four GROUP_SELECT flops. The change takes their reset pins onto the TAP's
# synchronized core reset flag, whose net already reaches the TAP logic beside
# them. The flag already drives five pins and the kit allows eight, so the four
# resets hang on the spare buffer of the TAP cluster beside the flops. No cell
# is added or moved, and only metal changes. The database keeps the
# backslashes of the escaped names, so names are compared without them.
set flag_name   {u_tap.u_core_rst_sync.stage_q[1]$_DFF_PN0_}
set buffer_name spare_tap89_buf
set flop_names  {}
foreach bit {0 1 2 3} {
    lappend flop_names "u_tap.group_q\[$bit\]\$_DFFE_PN0P_"
}

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $flag_name || $name eq $buffer_name || $name in $flop_names} {
        dict set cells $name $inst
    }
}
foreach name [list $flag_name $buffer_name {*}$flop_names] {
    if {![dict exists $cells $name]} {
        error "select ECO: no cell $name in the base layout"
    }
}

set flag_net [[[dict get $cells $flag_name] findITerm Q] getNet]
if {$flag_net eq "NULL"} {
    error "select ECO: the core reset flag drives no net"
}

# The spare buffer's input is tied low and its output open until an ECO takes it.
set buffer        [dict get $cells $buffer_name]
set buffer_input  [$buffer findITerm A]
set buffer_output [$buffer findITerm X]
set tie_net       [$buffer_input getNet]
if {$tie_net eq "NULL" || [$buffer_output getNet] ne "NULL"} {
    error "select ECO: $buffer_name is not an unused spare"
}

# ------------------------------------------------------------------------------
#  Reset pins
# ------------------------------------------------------------------------------

# The spares and their tie nets are kept from the repairs by dont_touch, which
# also bars their pins from being rewired, so it is lifted for the rewiring
# alone.
global_route -start_incremental
set reset_net [odb::dbNet_create $block group_select_reset]
$reset_net setSigType SIGNAL
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$buffer_input disconnect
$buffer_input connect $flag_net
$buffer_output connect $reset_net
$tie_net setDoNotTouch 1
$buffer setDoNotTouch 1
puts "select ECO: $buffer_name A from [$tie_net getName] to [$flag_net getName], X to [$reset_net getName]"

set touched [list $flag_net $tie_net]
foreach name $flop_names {
    set pin [[dict get $cells $name] findITerm RESET_B]
    set old_net [$pin getNet]
    lappend touched $old_net
    $pin disconnect
    $pin connect $reset_net
    puts "select ECO: $name RESET_B from [$old_net getName] to [$reset_net getName]"
}

# The touched nets lose their wires and are routed anew from fresh guides.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
    -output_drc $report_dir/select_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

set antenna_count [check_antennas]
puts "select ECO: $antenna_count antenna violations"
if {$antenna_count > 0} {
    error "select ECO: the rerouted nets break antenna rules"
}

check_placement

write_db  $flow_dir/select_eco.odb
write_def $flow_dir/select_eco.def
