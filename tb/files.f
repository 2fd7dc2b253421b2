tb/clb_ref_pkg.sv
tb/clb_bus_monitor.sv
tb/clb_tb.sv
