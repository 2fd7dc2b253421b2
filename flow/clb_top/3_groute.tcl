# Top global route

source flow/clb_top/config.tcl
source flow/common/read_kit.tcl
source flow/common/checks.tcl
read_liberty $bank_lib

# Read the placement and constraints
read_db $out_dir/2_place.odb
read_constraints $sdc
source $platform/setRC.tcl
source flow/clb_top/outline.tcl

# Route on M2 to M7, keeping any overflow for the report
set_routing_layers -signal $signal_layers
set congestion_report $out_dir/3_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Count the gcell edges that the router left over capacity. It writes the
# congestion report only when there are some, so the old one was removed.
set router_overflow 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set router_overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "groute: $router_overflow gcell edges over capacity"

# Report the use of the routing tracks by region and layer. The regions over
# the bank rows count M7 alone, which is all that the banks leave to the top.
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
dict set regions row_a [list $core_margin_x $row_a_bottom $core_right $north_strip_bottom]
dict set regions row_b [list $core_margin_x $row_b_bottom $core_right $band_bottom]
set overflow 0
set report [open $out_dir/3_groute_density.rpt w]
puts $report [format "%-12s %-6s %10s %10s %7s %9s" region layer capacity usage use overflow]
foreach name {north_strip row_a band_west corridor band_east row_b south_strip} {
    lassign [lmap value [dict get $regions $name] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set total_capacity 0
    set total_usage 0
    foreach layer $layers {
        if {[string match row_* $name] && [$layer getName] ne "M7"} continue
        set capacity 0
        set usage 0
        set excess 0
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            set x [lindex $grid_x $i]
            if {$x < $x0 || $x >= $x1} continue
            for {set j 0} {$j < [llength $grid_y]} {incr j} {
                set y [lindex $grid_y $j]
                if {$y < $y0 || $y >= $y1} continue
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                set excess [expr {$excess + max(0, $cell_usage - $cell_capacity)}]
            }
        }
        set total_capacity [expr {$total_capacity + $capacity}]
        set total_usage [expr {$total_usage + $usage}]
        set overflow [expr {$overflow + $excess}]
        puts $report [format "%-12s %-6s %10.0f %10.0f %6.1f%% %9.0f" $name [$layer getName] $capacity $usage [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}] $excess]
    }
    set use [expr {$total_capacity ? 100.0 * $total_usage / $total_capacity : 0.0}]
    puts $report [format "%-12s %-6s %10.0f %10.0f %6.1f%%" $name all $total_capacity $total_usage $use]
    puts [format "groute: %-12s %5.1f%% of the routing tracks used" $name $use]
}
close $report
puts [format "groute: overflow %.0f" $overflow]

# Report timing on the global routes at the slow corner. Setup repair waits
# for the tree stage, because repair here times the clock gates' enables
# against the tree to come. Each trial of it ended worse than it started:
# repair_design with setup repair took the worst slack from -23.7 to -82.5 ps,
# setup repair alone to -48.6 ps, and on failing paths alone to -56.5 ps.
estimate_parasitics -global_routing
set report $out_dir/3_groute_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 60 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Report the port handshakes
set ready_report $out_dir/3_groute_ports.rpt
set handshake_inputs [get_ports {l2_rsp_ready sch_miss_ready sch_evict_ready l2_req_valid sch_fill_valid}]
set handshake_outputs [get_ports {l2_req_ready sch_fill_ready l2_rsp_valid sch_miss_valid sch_evict_valid}]
report_checks -path_delay max -from $handshake_inputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $ready_report
report_checks -path_delay max -to $handshake_outputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $ready_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Save the routes, then stop on any overflow
write_db $out_dir/3_groute.odb
write_guides $out_dir/3_groute.guide
if {$overflow > 0 || $router_overflow > 0} {
    error [format "groute: %.0f tracks over capacity, %d gcell edges in the congestion report" $overflow $router_overflow]
}
puts "groute: done"
