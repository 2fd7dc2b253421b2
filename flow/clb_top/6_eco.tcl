# Top ECO on the routed layout

source flow/clb_top/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl

# Read the bank's timing views, one for each corner
read_liberty -corner slow $bank_lib
read_liberty -corner fast [string map {_slow.lib _fast.lib} $bank_lib]

# Read the routed top and constraints
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_thread_count $route_threads
set block [ord::get_db_block]

# Time the extracted wires. Sign-off found slew over the limit at five pins,
# which the estimates of the route stage had not shown.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place, so that the nets of every cell that the
# repair changes or moves get routed afresh
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Mend slew and capacitance on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: $touched cells added, resized or moved"
set congestion_report $out_dir/6_eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Route the changed nets in detail, then fill again
detailed_route -output_drc $out_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [set drc [open $out_dir/6_eco_drc.rpt]]]]
close $drc
puts "eco: $violations violations after detailed routing"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Save the layout, then stop on any violation
write_db $out_dir/6_eco.odb
if {$violations} {
    error "eco: $violations violations left"
}
puts "eco: done"
