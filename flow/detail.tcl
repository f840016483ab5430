# ==============================================================================
#  detail.tcl  port buffers, repair and legal placement
# ==============================================================================

set stage_input place
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
estimate_parasitics -placement

# Every switching port gets a buffer of its own, as sign-off asks.
buffer_ports
repair_design

# Setup is repaired against ideal clocks, so that the tree starts from a design
# that meets its period.
repair_timing -setup

detailed_placement
check_placement

write_db  $flow_dir/detail.odb
write_def $flow_dir/detail.def
write_verilog $flow_dir/detail.v
