# Routed bank abstract and timing views

source flow/clb_bank/config.tcl

# Map the view corner to the kit's corner
set view_corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $view_corner]
source flow/common/read_kit.tcl
source flow/common/checks.tcl
source flow/common/spef_checks.tcl

# Read the routed bank with its tree
read_db $out_dir/4_route.odb
set ::clock_tree_built 1
set view_dir $out_dir/views
file mkdir $view_dir

# Write the bank constraints without the driving cells, which the model would
# count into every arc, and without the scan_en case analysis, so that one view
# keeps the shift arcs for both modes of the top.
set source_file [open $sdc]
set kept {}
foreach line [split [read $source_file] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
    lappend kept $line
}
close $source_file
set view_sdc $view_dir/clb_bank_$view_corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file
read_constraints $view_sdc

# Read the extracted wires
read_spef $out_dir/final/clb_bank.spef
check_spef_nets $out_dir/final/clb_bank.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# Write the timing view of this corner
write_timing_model -library_name clb_bank_$view_corner -cell_name clb_bank $view_dir/clb_bank_$view_corner.lib
puts "views: wrote $view_dir/clb_bank_$view_corner.lib"

# Write the abstract once, from the slow session. Every layer that the bank uses
# (M1 to M6) is blocked over the whole outline apart from the pins, so the top
# crosses the bank on M7 only.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/clb_bank.lef
    puts "views: wrote $view_dir/clb_bank.lef"
}
