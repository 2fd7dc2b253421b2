# Top layout settings

# Design
set design clb_top
set netlist build/clb_top/synth/clb_top.v
set sdc constraints/clb_top.sdc
set out_dir build/clb_top
set macro_masters {fakeram_256x128}

# Runs
set_thread_count 4

# Floorplan, north to south: L2 strip, bank row A, central band, bank row B, scheduler strip
set die_width 208.24
set die_height 416.61
set strip_height 12.0
set bank_width 96.12
set bank_height 115.02
set bank_margin 2.0
set bank_channel 12.0
set bank_orients {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180}
set signal_layers M2-M7
set supply_pin_layer M9

# Scan
set scan_chains 8
