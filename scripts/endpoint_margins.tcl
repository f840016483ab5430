# ==============================================================================
#  endpoint_margins.tcl  worst endpoints of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {MARGIN_DEF MARGIN_SPEF MARGIN_SDC MARGIN_CORNER MARGIN_OUT} {
    if {![info exists ::env($name)]} {
        error "endpoint_margins: $name is not set"
    }
}
foreach name {MARGIN_DEF MARGIN_SPEF MARGIN_SDC} {
    if {![file exists $::env($name)]} {
        error "endpoint_margins: $name names no file: $::env($name)"
    }
}
set corner $::env(MARGIN_CORNER)
if {![info exists ${corner}_libs]} {
    error "endpoint_margins: MARGIN_CORNER must be slow, typ or fast, not '$corner'"
}
set worst_count 20

# ------------------------------------------------------------------------------
#  Routed layout with the sign-off's parasitics
# ------------------------------------------------------------------------------

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(MARGIN_DEF)

# The parasitics are read before the constraints, for the port budgets that
# follow the tree, and again after them, for the port loads.
read_spef $::env(MARGIN_SPEF)
set clock_tree_built 1
source $::env(MARGIN_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(MARGIN_SPEF)

# ------------------------------------------------------------------------------
#  Worst endpoints
# ------------------------------------------------------------------------------

set out [open $::env(MARGIN_OUT) w]
foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] < $worst_count} {
        error "endpoint_margins: only [llength $paths] $label paths found"
    }
    foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
        set clock [$path target_clk]
        puts $out [format "%s\t%s\t%.4f\t%s" $label [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] \
            [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
    }
}
close $out
