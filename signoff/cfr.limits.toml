# ------------------------------------------------------------------
# cfr.limits.toml : specification limits of the cfr macro
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Synthesis ceiling. The planned size is about 52,000 cells, and
# synthesis settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 2.0

# M8 and M9 belong to the chip's power grid.
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis, per instance
[power]
macro_mw.fakeram7_64x28  = 2.0
macro_mw.fakeram7_128x64 = 5.0

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# West inputs 330 ps, east outputs 370 ps, outside the macro
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift: half the shift period on each side
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Two branches at one complex sample per clock each
[[goal]]
figure = "bench_throughput_gsps"
min    = 2.457

# Port-to-port latency, fixed and at most 60 clocks in every run
[[goal]]
figure = "bench_max_latency_clocks"
max    = 60

[[goal]]
figure = "latency_spread_clocks"
value  = "bench_max_latency_clocks - bench_min_latency_clocks"
max    = 0

# Outline fixed at RTL freeze: 54% starting utilization at 1.4 : 1,
# die 189.972 x 135.0 um
[[goal]]
figure = "die_area_um2"
max    = 25646.3

[[goal]]
figure = "die_width_um"
max    = 189.98

[[goal]]
figure = "die_height_um"
max    = 135.01
