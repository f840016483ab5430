# Vierzon-MSP IR ECO sign-off limits of the specification
kind = "block"
kit  = "ihp-sg13g2"

# planned 105,000 cells at N_UNITS = 12; ceiling at twice the estimate
cells = 210000

# static drop of 2% at 1.25 times the power virus's power, which is 1.6%
# at the power virus's own activity (test=virus), since static drop scales with current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func", "mbist"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name     = "st*"
modes    = ["func", "mbist"]
input_ns = [0.0, 2.8]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "mu_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "s_axi_phase"
modes     = ["func", "mbist"]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "tms"
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "tdi"
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "tdo"
modes     = ["func", "shift", "mbist"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_latency_cycles"
max    = 40

[[goal]]
figure = "bench_max_cycles_per_crossing"
max    = 4.0

# Outline fixed at RTL freeze: core 2,686.56 x 1,678.32 um (1.60:1) and die
# 2,706.72 x 1,701.00 um, sized for 62% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
max    = 4604131

[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.58
max    = 1.62
