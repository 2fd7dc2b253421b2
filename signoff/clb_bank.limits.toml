# Bolson-CLB bank partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 cells
cells = 52000

[limits]
# 2% static drop per rail, shared as 0.5% in the bank and 1.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# full-load estimate of each 256x64 SRAM
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.1 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# bank outline fixed at RTL freeze from 52% starting utilization: 96.12 x 115.02 um
[[goal]]
figure = "die_area_um2"
min = 11044
max = 11067
