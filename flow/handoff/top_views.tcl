# Top abstract and timing views

source flow/clb_top/config.tcl

# Map the view corner to the kit's corner
set view_corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $view_corner]
set kit_flavours {R L SL}
source flow/common/read_kit.tcl
source flow/common/checks.tcl
source flow/common/spef_checks.tcl

# Read the bank's view of the same corner. A handoff of the ECO'd layouts
# names the bank's views, the database and the parasitics.
if {[info exists ::env(VIEW_BANK_LIB)]} {
    set bank_lib $::env(VIEW_BANK_LIB)
}
read_liberty [string map [list _slow.lib _$view_corner.lib] $bank_lib]

# Read the final top with its trees. The database must be the one that the
# finish wrote, whose net names the SPEF carries.
set view_db $::env(VIEW_DB)
set view_spef $::env(VIEW_SPEF)
read_db $view_db
set ::clock_tree_built 1
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write the top constraints without the driving cells, which the model would
# count into every arc, and without the scan_en case analysis, so that one view
# keeps the shift arcs for both modes of the chip.
set source_file [open $sdc]
set kept {}
foreach line [split [read $source_file] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
    lappend kept $line
}
close $source_file
set view_sdc $view_dir/clb_top_$view_corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file
read_constraints $view_sdc

# Read the extracted wires, one model for every corner. Without the case
# analysis, scan_en paths are timed at the functional period, so the slack
# below is far worse than the finish stage's and is no sign-off figure.
read_spef $view_spef
check_spef_nets $view_spef
check_routed_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# Write the timing view of this corner
write_timing_model -library_name clb_top_$view_corner -cell_name clb_top $view_dir/clb_top_$view_corner.lib
puts "views: wrote $view_dir/clb_top_$view_corner.lib"

# Write the abstract once, from the slow session, with every layer in use
# blocked over the whole outline apart from the pins
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/clb_top.lef
    puts "views: wrote $view_dir/clb_top.lef"
}
