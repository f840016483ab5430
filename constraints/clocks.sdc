# ==============================================================================
#  clocks.sdc  clocks, uncertainty and on-chip variation
# ==============================================================================

# ------------------------------------------------------------------------------
#  Core clock
# ------------------------------------------------------------------------------

# The tester drives the 20 MHz shift clock into clk in shift mode.
if {$sdc_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 6.25
}
create_clock -name clk -period $core_period [get_ports clk]

# ------------------------------------------------------------------------------
#  AXI clock
# ------------------------------------------------------------------------------

# In shift mode scan_en holds the gate open and the AXI registers shift on clk,
# so clk_axi is not created there.
if {$sdc_mode ne "shift"} {
    # The gate passes every second clk pulse, so clk_axi is high for the first
    # half of every other core cycle and is defined at the gate output.
    create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
        [get_pins u_clk_rst.u_axi_gate.u_icg/GCLK]
    set core_clocks [get_clocks {clk clk_axi}]
} else {
    set core_clocks [get_clocks clk]
}

# ------------------------------------------------------------------------------
#  Test clock
# ------------------------------------------------------------------------------

create_clock -name tck -period 50.0 [get_ports tck]

# ------------------------------------------------------------------------------
#  Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
#  On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
