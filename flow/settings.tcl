# ==============================================================================
#  settings.tcl  kit views and paths shared by every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_cell.lef]

# The standard cells come first because the first Liberty sets the units.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]

# The fast corner times hold from the clock tree on.
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

# The typical corner serves the skew measurement and the hand-off views.
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]

# Options that only the present layout tool takes are kept with the tools.
# Without such a tool the tree gets no skew bound and single nets keep the
# layers of every signal.
set cts_options {}
proc set_net_layers {layers nets} {}
source [file join [file dirname [info script]] .. tools layout_options.tcl]
