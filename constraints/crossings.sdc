# ==============================================================================
#  crossings.sdc  test clock crossings and asynchronous resets
# ==============================================================================

set crossing_bound 6.25

# ------------------------------------------------------------------------------
#  Test clock and core
# ------------------------------------------------------------------------------

# The MBIST request and group mask enter the core through msp_sync, with the mask
# held while the request is high. The bound keeps the mask settled before the
# synchronized request can sample it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
# tck is asynchronous to the core, so no hold relation exists on these paths.
set_false_path -hold -from [get_clocks tck] -to $core_clocks

# Acknowledge and done return through msp_sync in the tck domain, and the fail
# map is sampled only once the synchronized done is high. The bound keeps the
# map settled within one core period of done.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
# tck is asynchronous to the core, so no hold relation exists on these paths.
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# ------------------------------------------------------------------------------
#  Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and trst_n assert asynchronously and are released through msp_sync in
# each domain. The bound limits the skew of assertion across the block.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# The reset ports have no clock outside the block, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n trst_n}]
