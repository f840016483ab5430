# ==============================================================================
#  jtag.sdc  TAP ports on the test clock
# ==============================================================================

set tap_inputs [get_ports {tms tdi}]
set tap_output [get_ports tdo]

set_input_delay  {*}$tap_reference -max 20.0 $tap_inputs
set_input_delay  {*}$tap_reference -min 0.0  $tap_inputs
set_output_delay {*}$tap_reference -max 20.0 $tap_output
set_output_delay {*}$tap_reference -min 0.0  $tap_output
