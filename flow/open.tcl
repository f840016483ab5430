# ==============================================================================
#  open.tcl  reads a saved stage with its timing views
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A stage that sets stage_corners to {slow fast} times both; the others time
# the slow corner alone.
if {![info exists stage_corners]} {
    set stage_corners slow
}
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set ${stage_corners}_libs] {
        read_liberty $lib
    }
}
read_db $flow_dir/$stage_input.odb
# After the tree the constraints are read again, with the clocks propagated and
# the port budgets taken from the built tree.
if {[info exists clock_tree_built] && $clock_tree_built} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
