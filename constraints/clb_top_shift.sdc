# Top level, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Hold scan_en high so that every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tag SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]
set core_inputs [get_ports -filter "direction == input" {l2_* sch_* pass_in* rst_n scan_in*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {l2_* sch_* pass_out* scan_out*}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set register_inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]
set_input_delay {*}$registers -max 3000 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 3000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$registers -min 0 [get_ports -filter "direction == output" s_axil_*]
