# Bank partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 0. It is static in functional operation and rises only for
# scan shift, which the shift mode times at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The data SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Commands from the bank command register in the central band
set command_inputs [get_ports {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* cmd_data* cmd_mask* rst_n}]
set_input_delay {*}$outside -max 300 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# Results and credits to the return queues in the central band
set return_outputs [get_ports {ret_valid ret_kind* ret_tag* ret_len* ret_data* cmd_credit}]
set_output_delay {*}$outside -max 400 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Scan enable from the top, on the command budget
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Chains 8 to 39 run straight from the top's west-edge ports, so their bank ends take
# the top's 500 ps port budget plus about 150 ps of wire across the band.
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
