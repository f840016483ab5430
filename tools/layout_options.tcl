# ==============================================================================
#  layout_options.tcl  options that only this layout tool takes
# ==============================================================================

# The tree builder spends skew on data paths unless a bound is given. The bound
# keeps the core tree within the 0.6 ns skew target with room for routing.
set cts_options {-max_skew 0.4}
