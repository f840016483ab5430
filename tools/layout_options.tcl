# ==============================================================================
#  layout_options.tcl  options that only this layout tool takes
# ==============================================================================

# The tree builder spends skew on data paths unless a bound is given. The bound
# keeps the core tree within the 0.6 ns skew target with room for routing.
set cts_options {-max_skew 0.4}

# Routing layers of single nets, which the routers and the repairs keep, also
# on the nets behind buffers that a repair adds.
proc set_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
