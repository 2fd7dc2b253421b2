# Top ECO finish

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl
source flow/common/spef_checks.tcl
set eco_dir $out_dir/eco

# Read the bank's ECO timing views, one for each corner
set bank_views $::env(ECO_BANK_VIEWS)
read_liberty -corner slow $bank_views/clb_bank_slow.lib
read_liberty -corner fast $bank_views/clb_bank_fast.lib

# Read the ECO'd top and constraints
read_db $eco_dir/8_eco_budgets.odb
set ::clock_tree_built 1
read_constraints $sdc
check_constraints
set_thread_count $route_threads

# Rename every net that shares its name with a cell, as the release's finish does
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "finish: $renamed nets renamed apart from cells"

# Write the final database, layout and netlist ahead of extraction. The
# hand-off views are timed from this database, whose net names are those of
# the SPEF.
set final_dir $eco_dir/final
file mkdir $final_dir
write_db $final_dir/clb_top.odb
write_def $final_dir/clb_top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/clb_top.v

# Count the router's violations afresh, and stop on any
detailed_route -check_only -output_drc $eco_dir/9_finish_drc.rpt
set violations [regexp -all -line {^violation type} [read [set drc [open $eco_dir/9_finish_drc.rpt]]]]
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
check_routed_parasitics
report_clock_skew -digits 1
report_stage_timing finish $eco_dir/9_finish_timing.rpt
report_design_area
puts "finish: done"
