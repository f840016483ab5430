# ==============================================================================
#  synth.tcl  synthesis of msp at the slow corner
# ==============================================================================

lassign $argv flow_dir sdc_file
set rtl_files [lrange $argv 2 end]
set stages_dir $flow_dir/synth_stages
file mkdir $flow_dir $stages_dir

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_1P_256x32_c2_bm_bist

# The standard cells come first because the first Liberty sets the units.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib

read_lef -tech    $platform_dir/lef/sg13g2_tech.lef
read_lef -library $platform_dir/lef/sg13g2_stdcell.lef
read_lef -library $sram_dir/lef/$sram_cell.lef

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------

# Scan flops come in after the floorplan, so synthesis must not use their muxes.
# The other cells are barred as in the kit's flow, or drive three states.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# ------------------------------------------------------------------------------
#  Registers and clock gates
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off check of the RTL
# can pair them. Constant and equal registers stay for the same reason.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gates hold at most eight registers, the fanout limit of the library, so that
# no tree is needed behind them.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

set include_options {}
foreach dir [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : {}}] {
    lappend include_options -include $dir
}
read_rtl -top msp {*}$include_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells u_clk_rst.u_axi_gate.u_icg]

# The core reset passes the test_mode bypass mux, so the reset exception on
# rst_n and the free test_mode leave it untimed, and no enable derived from a
# register on that reset gets a clock gate. Synthesis alone times both ports
# against clk instead, which matches the one-period bound of the sign-off.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]

synthesize -stages $stages_dir
write_hints $stages_dir

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

report_results           > $flow_dir/synth_results.rpt
report_cell_usage -flat  > $flow_dir/synth_cells.rpt
report_estimate          > $flow_dir/synth_estimate.rpt
write_netlist $flow_dir/synth.v
