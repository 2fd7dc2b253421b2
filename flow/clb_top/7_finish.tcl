# Top finish

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl
source flow/common/spef_checks.tcl

# Read the bank's timing views, one for each corner
read_liberty -corner slow $bank_lib
read_liberty -corner fast [string map {_slow.lib _fast.lib} $bank_lib]

# Read the routed top and constraints
read_db $out_dir/6_eco.odb
set ::clock_tree_built 1
read_constraints $sdc
check_constraints
set_thread_count $route_threads

# Rename every net that shares its name with a cell. A Verilog reader refuses
# a cell and a signal of one name, and the bank branch of the tree stage names
# each buffer's output net after the buffer (run R11's gate-level simulation
# stopped on bank_clock_centre).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "finish: $renamed nets renamed apart from cells"

# Write the final layout and netlist ahead of extraction, which drops the
# router's patches from the database
set final_dir $out_dir/final
file mkdir $final_dir
write_def $final_dir/clb_top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/clb_top.v

# Count the router's violations afresh, and stop on any
detailed_route -check_only -output_drc $out_dir/7_finish_drc.rpt
set violations [regexp -all -line {^violation type} [read [set drc [open $out_dir/7_finish_drc.rpt]]]]
close $drc
puts "finish: $violations router violations"
if {$violations} {
    error "finish: $violations router violations in the final layout"
}

# Extract the top's wires and time both corners on them against the bank views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/clb_top.spef
read_spef $final_dir/clb_top.spef
check_spef_nets $final_dir/clb_top.spef
report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage_timing finish $out_dir/6_finish_timing.rpt
report_design_area
puts "finish: done"
