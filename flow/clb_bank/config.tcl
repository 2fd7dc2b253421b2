# Bank layout settings

# Design
set design clb_bank
set netlist build/clb_bank/synth/clb_bank.v
set sdc constraints/clb_bank.sdc
set out_dir build/clb_bank
set macro_masters {fakeram_256x64}

# Runs
set_thread_count 4

# Floorplan
set die_width 96.12
set die_height 115.02
set core_margin_x 0.54
set core_margin_y 0.27
set target_utilization 52.0
set utilization_tolerance 3.0
set macro_halo 2.0
# Gap between the two SRAMs of a column, two M4 tracks. Abutted, the lowest pin
# of the upper SRAM (rd_out[0], 48 nm above its edge) lies inside the 72 nm that
# the wide M4 obstruction of the lower one keeps clear, and cannot be routed clean.
set sram_stack_gap 0.096
set macro_column_orients {MY R0}
set pin_edge bottom
set pin_layer M5
set signal_layers M2-M6

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 4.32
set strap_m6_width 0.288
set strap_m6_pitch 4.32
set strap_spacing 0.096

# Placement
set place_density 0.56
set scan_chains 8
