# Bolson-CLB top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own cells: twice the estimate of 17,000
cells = 34000

[limits]
# 2% static drop per rail, shared as 0.5% in the bank and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# full-load estimate of each 256x128 SRAM
macro_mw.fakeram_256x128 = 5.0

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, 550 MHz, synchronous to clk
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# L2 crossbar, across the die
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scheduler, abutting the south edge
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# neighboring channel's read-return bus
[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite, 900 ps of the 550 MHz period
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# core reset and any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# response throughput for hits spread across banks: one sector a cycle
[[goal]]
figure = "bench_hit_sectors_per_kcycle"
min = 1000

# hit read, request port register to response port register
[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# passing bus latency, exactly two cycles
[[goal]]
figure = "bench_pass_latency_cycles"
min = 2
max = 2

# outline fixed at RTL freeze: 208.24 x 416.61 um, twice as tall as wide
[[goal]]
figure = "die_area_um2"
min = 86670
max = 86840
