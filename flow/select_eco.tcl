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
# them, so no cell is added or moved and only metal changes. The database keeps
# the backslashes of the escaped names, so names are compared without them.
set flag_name {u_tap.u_core_rst_sync.stage_q[1]$_DFF_PN0_}
set flop_names {}
foreach bit {0 1 2 3} {
    lappend flop_names "u_tap.group_q\[$bit\]\$_DFFE_PN0P_"
}

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $flag_name || $name in $flop_names} {
        dict set cells $name $inst
    }
}
foreach name [list $flag_name {*}$flop_names] {
    if {![dict exists $cells $name]} {
        error "select ECO: no cell $name in the base layout"
    }
}

set flag_net [[[dict get $cells $flag_name] findITerm Q] getNet]
if {$flag_net eq "NULL"} {
    error "select ECO: the core reset flag drives no net"
}

# ------------------------------------------------------------------------------
#  Reset pins
# ------------------------------------------------------------------------------

global_route -start_incremental
set touched [list $flag_net]
foreach name $flop_names {
    set pin [[dict get $cells $name] findITerm RESET_B]
    set old_net [$pin getNet]
    if {$old_net eq $flag_net} {
        error "select ECO: $name already takes its reset from the core reset flag"
    }
    lappend touched $old_net
    $pin disconnect
    $pin connect $flag_net
    puts "select ECO: $name RESET_B from [$old_net getName] to [$flag_net getName]"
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
