# Top level, functional mode

# Core and register clocks, both from one source with rising edges aligned
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axil_clk -period 1818 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Hold scan_en at 0. It is static in functional operation and rises only for
# scan shift, which the shift mode times at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tag SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# L2 crossbar on the north edge, across the die
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Scheduler, abutting the south edge
set scheduler_inputs [get_ports -filter "direction == input" sch_*]
set scheduler_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$core -max 320 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 320 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

# Passing bus of the neighboring channel
set_input_delay {*}$core -max 410 [get_ports pass_in*]
set_input_delay {*}$core -min 0 [get_ports pass_in*]
set_output_delay {*}$core -max 410 [get_ports pass_out*]
set_output_delay {*}$core -min 0 [get_ports pass_out*]

# AXI4-Lite and its reset on the west edge
set register_inputs [get_ports -filter "direction == input" {s_axil_* axil_rst_n}]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$registers -max 900 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 900 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# Core reset and scan ports
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 500 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
