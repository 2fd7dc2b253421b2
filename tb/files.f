tb/clb_ref_pkg.sv
tb/clb_tb.sv
