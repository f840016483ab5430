# ==============================================================================
#  layout_options.tcl  options that only this layout tool takes
# ==============================================================================

# The tree builder spends skew on data paths unless a bound is given. With a
# bound of 0.4 ns the routed core tree, SRAM clock pins included, spread over
# 0.620 ns at the slow corner on extracted wires; 0.25 ns brought it to 0.475.
set cts_options {-max_skew 0.25}

# Routing layers of single nets, which the routers and the repairs keep, also
# on the nets behind buffers that a repair adds.
proc set_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
