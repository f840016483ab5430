# ==============================================================================
#  place.tcl  global placement
# ==============================================================================

set stage_input pdn
source [file join [file dirname [info script]] open.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
#  Start of placement
# ------------------------------------------------------------------------------

# The outline is sized on this figure, taken with scan flops in and before any
# tree or repair buffer.
report_design_area > $report_dir/start_area.rpt
report_design_area

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

# TopMetal2 carries only the supply straps and taps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# The density is a little above the 62% of the outline, since the halos and
# channels take part of the core from the cells.
set place_density 0.72

# A first placement without the pins lets them be placed again beside their
# cells, within the regions of their edges. The floorplan had only the regions
# to go by, and gathered each group at one end.
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
