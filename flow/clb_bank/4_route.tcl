# Bank routing

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl

# Read the tree and constraints
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Count the gcell edges over their adjusted capacity. The router writes the
# congestion report only when there are some, and stops by itself only when
# edges run out of real tracks.
proc report_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        set overflow [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    puts "route: $overflow gcell edges over the adjusted capacity"
}

# Route globally on M2 to M6. The supply straps already take a third of the M6
# tracks, so M6 keeps 90% of what they leave and the lower layers 75%. At 75%
# on M6 as well, 1,300 to 1,800 gcell edges read as overflowing, though every
# one had free tracks. The few edges left over are those that the SRAM pin
# edges cut, each one track over, and detailed routing clears them.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.1
set congestion_report $out_dir/4_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
report_overflow $congestion_report

# Report the global routes at both corners
estimate_parasitics -global_routing
report_stage_timing groute $out_dir/4_groute_timing.rpt

# Repair on the global routes, keeping the same hold margin as after the tree
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
report_overflow $congestion_report
check_placement -verbose

# Report the repaired global routes
estimate_parasitics -global_routing
report_stage_timing groute_repaired $out_dir/4_groute_repaired_timing.rpt
write_db $out_dir/4_groute.odb

# Route in detail to no violation
detailed_route -output_drc $out_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [set drc [open $out_dir/4_route_drc.rpt]]]]
close $drc
puts "route: $violations violations after detailed routing"

# Fill every gap in the rows with fill of both flavours, keeping the taps, and
# join the fill to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Save the routes, then stop on any violation
write_db $out_dir/4_route.odb
if {$violations} {
    error "route: $violations violations left"
}
puts "route: done"
