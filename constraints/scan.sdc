# ==============================================================================
#  scan.sdc  scan ports by mode
# ==============================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

switch -- $sdc_mode {
    shift {
        set test_inputs [concat $scan_inputs [get_ports {scan_en test_mode}]]
        set_input_delay  {*}$core_reference -max 20.0 $test_inputs
        set_input_delay  {*}$core_reference -min 0.0  $test_inputs
        set_output_delay {*}$core_reference -max 20.0 $scan_outputs
        set_output_delay {*}$core_reference -min 0.0  $scan_outputs
    }
    default {
        # Outside shift mode the chain ends are timed at the core period, so
        # that the flow repairs their hold with the rest and every port has a
        # budget in every mode. The 20 ns shift budget is held in shift mode.
        set_input_delay  {*}$core_reference -max 2.0 $scan_inputs
        set_input_delay  {*}$core_reference -min 0.0 $scan_inputs
        set_output_delay {*}$core_reference -max 2.0 $scan_outputs
        set_output_delay {*}$core_reference -min 0.0 $scan_outputs
    }
}
