# Bank placement

source flow/clb_bank/config.tcl
source flow/common/read_kit.tcl
source flow/common/checks.tcl

# Read the floorplan and constraints
read_db $out_dir/1_floorplan.odb
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Place once, then stitch the chains
global_placement -density $place_density
source flow/common/scan_stitch.tcl
check_constraints

# Buffer the ports and repair slew, load and fanout, which builds the scan_en tree
buffer_ports
estimate_parasitics -placement
repair_design

# Place for timing and legalize
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints

# Report placed timing at the slow corner
estimate_parasitics -placement
set report $out_dir/2_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# Save the placement
write_db $out_dir/2_place.odb
write_def $out_dir/placed.def
write_verilog -remove_cells {TAPCELL*} $out_dir/placed.v
puts "place: done"
