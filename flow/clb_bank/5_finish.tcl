# Bank finish

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl
source flow/common/spef_checks.tcl

# Read the routed bank and constraints
read_db $out_dir/4_route.odb
set ::clock_tree_built 1
read_constraints $sdc
check_constraints

# Write the final layout and netlist ahead of extraction, which drops the
# router's patches from the database
set final_dir $out_dir/final
file mkdir $final_dir
write_def $final_dir/clb_bank.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/clb_bank.v

# Count the router's violations afresh, and stop on any
detailed_route -check_only -output_drc $out_dir/5_finish_drc.rpt
set violations [regexp -all -line {^violation type} [read [set drc [open $out_dir/5_finish_drc.rpt]]]]
close $drc
puts "finish: $violations router violations"
if {$violations} {
    error "finish: $violations router violations in the final layout"
}

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/clb_bank.spef
read_spef $final_dir/clb_bank.spef
check_spef_nets $final_dir/clb_bank.spef
report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage_timing finish $out_dir/5_finish_timing.rpt
report_design_area
puts "finish: done"
