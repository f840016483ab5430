# ==============================================================================
#  layers.tcl  routing layers and global route capacity
# ==============================================================================

# Signals and clocks stay on Metal1 to TopMetal1, and TopMetal2 carries only the
# supply straps and taps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

# Metal2 takes the pin access of every row, so it is kept lighter than the
# layers above. The figures come from the trial routes of the placement runs.
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.10
