# ==============================================================================
#  axi.sdc  AXI4-Lite slave and its clock phase
# ==============================================================================

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set phase_output [get_ports s_axi_phase]

# ------------------------------------------------------------------------------
#  Functional budgets
# ------------------------------------------------------------------------------

if {$sdc_mode ne "shift"} {
    set_input_delay  {*}$axi_reference -max 6.0 $axi_inputs
    set_input_delay  {*}$axi_reference -min 0.0 $axi_inputs
    set_output_delay {*}$axi_reference -max 6.0 $axi_outputs
    set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

    set_output_delay {*}$core_reference -max 2.5 $phase_output
    set_output_delay {*}$core_reference -min 0.0 $phase_output
}

# ------------------------------------------------------------------------------
#  Shift budgets
# ------------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set_input_delay  {*}$core_reference -max 20.0 $axi_inputs
    set_input_delay  {*}$core_reference -min 0.0  $axi_inputs
    set_output_delay {*}$core_reference -max 20.0 [concat $axi_outputs $phase_output]
    set_output_delay {*}$core_reference -min 0.0  [concat $axi_outputs $phase_output]
}
