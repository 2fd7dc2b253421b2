# Top routing

source flow/clb_top/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl
source flow/common/edge_straps.tcl
source flow/common/route_checks.tcl

# Read the bank's timing views, one for each corner
read_liberty -corner slow $bank_lib
read_liberty -corner fast [string map {_slow.lib _fast.lib} $bank_lib]

# Read the tree with its clock delays, and the constraints
read_db $out_dir/4b_clock_delays.odb

# Keep a site free on each side of every clock gate
set_placement_padding -masters $gate_master -left 1 -right 1
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Time the global routes by estimates that foretell extraction, as the clock
# delay stage before it repaired hold. On setRC.tcl's wire values the global
# routes after that stage read hold 42 ps worse than its estimates at the
# fast corner (-30.4 against +12.0 ps), and the setup repair here padded
# 1,625 paths for it, which left the detailed router with 438 to 775
# violations round the middle of the band (run D3).
estimate_as_extracted $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_thread_count $route_threads
source flow/clb_top/outline.tcl
set block [ord::get_db_block]

# Count the gcell edges over their adjusted capacity. The router writes the
# congestion report only when there are some.
proc count_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
    return $overflow
}

# Add an M6 strap pair along the band's top and bottom rows, inside the
# banks' halo, before any signal takes M6 there. The last M6 pair of the
# regular pitch lay 4.6 um below the band's top edge, so the top rows hung on
# 0.12 um M5 ends, and the repeaters there had the worst drop of the top (run
# T5: 10.9 mV on VDD, of which 2.9 mV on M5 and 2.4 mV on M6). The pairs are
# added here and not with the grid, because with them in the floorplan the
# placement came out otherwise (run R13).
foreach vss_centre [list [expr {$band_bottom + $macro_halo + 0.55}] [expr {$band_top - $macro_halo - 0.98}]] {
    set vias [add_horizontal_straps M6 [dict create VSS $vss_centre VDD [expr {$vss_centre + $strap_m6_width + $strap_spacing}]]]
    puts "route: M6 supply pair added at the band's edge, $vias vias"
}

# Route the tree and the repaired nets afresh on M2 to M7. The global router
# counts the M7 tracks beside the 0.544 um straps as free, but wide-metal
# spacing takes some of them: in run R9 it sent two long nets up one gcell
# column beside a strap pair over bank 2, and the detailed router left them
# shorted along 117 um through every iteration. M7 keeps 10% back; 15% left
# 67 gcell edges over capacity after repair (run R10).
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M7 0.10

# Take a share of M2 to M4 at the channel's mouths out of the global router's
# count, if the plan asks for it. With the full count the global route left
# no gcell edge over capacity there, and the detailed router still left 430
# to 670 violations at the mouths through 15 iterations (run N26).
if {[info exists ::env(TOP_MOUTH_ADJUST)]} {
    foreach box $mouths {
        foreach layer {M2 M3 M4} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(TOP_MOUTH_ADJUST)
        }
    }
    puts "route: M2 to M4 at the channel's mouths reduced by $::env(TOP_MOUTH_ADJUST)"
}
set congestion_report $out_dir/5_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
puts "route: [count_overflow $congestion_report] gcell edges over capacity after global routing"

# Report the global routes at both corners
estimate_parasitics -global_routing
report_stage_timing groute $out_dir/5_groute_timing.rpt

# Repair setup on the global routes, and report hold without mending it.
# With the tree of run R1 the setup repair here removed about 5,900 buffers,
# hold cells among them, and took the worst slack from -190 to -328 ps. Hold
# waits for the extracted wires of the ECO stage: with hold repaired here
# (margin 12 ps, 7,560 cells), the detailed router left 432 to 669
# violations at the channel's mouths through 15 iterations (run N26); on the
# same tree without it (3,680 hold cells from the tree stage) it converged to
# none in 22 (run N31).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow [count_overflow $congestion_report]
puts "route: $overflow gcell edges over capacity after repair"
check_placement -verbose

# Leave a few crowded gcell edges to detailed routing, which stops on any
# violation it cannot clear
if {$overflow > $route_overflow_limit} {
    error "route: $overflow gcell edges over capacity, more than $route_overflow_limit"
}

# Report the repaired global routes
estimate_parasitics -global_routing
report_stage_timing groute_repaired $out_dir/5_groute_repaired_timing.rpt
report_hold_cells groute_repaired
write_db $out_dir/5_groute.odb

# A trial judged at global route stops here
if {[info exists ::env(TOP_STOP_AT_GROUTE)]} {
    puts "route: stopped after global routing"
    exit
}

# Route in detail. Where violations stay after 24 iterations, take up the nets
# in them and route those again, at most twice.
set drc_report $out_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 8 -droute_end_iter 24 -verbose 1
set violations [count_violations $drc_report]
for {set round 1} {$violations && $round <= 2} {incr round} {
    set nets [violation_nets $drc_report]
    puts "route: $violations violations, routing [llength $nets] nets again"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
    set violations [count_violations $drc_report]
}
puts "route: $violations violations after detailed routing"

# Fill every gap in the rows with fill of both flavours, keeping the taps, and
# join the fill to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Save the routes, then stop on any violation
write_db $out_dir/5_route.odb
if {$violations} {
    error "route: $violations violations left"
}
puts "route: done"
