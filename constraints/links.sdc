# ==============================================================================
#  links.sdc  station links and muon output
# ==============================================================================

set link_inputs  [get_ports {st1_* st2_* st3_* st4_*}]
set muon_outputs [get_ports {mu_data* mu_valid mu_first}]

if {$sdc_mode eq "shift"} {
    set link_budget 20.0
    set muon_budget 20.0
} else {
    set link_budget 2.8
    set muon_budget 2.5
}

set_input_delay  {*}$core_reference -max $link_budget $link_inputs
set_input_delay  {*}$core_reference -min 0.0          $link_inputs
set_output_delay {*}$core_reference -max $muon_budget $muon_outputs
set_output_delay {*}$core_reference -min 0.0          $muon_outputs
