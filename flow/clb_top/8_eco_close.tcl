# Top fixes after routing, second stage: the route closed around the
# violations that the route of the changed nets left, the routed layout
# timed and swapped, in a session of its own

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/route_checks.tcl
source flow/common/spef_checks.tcl
source flow/eco/late_cells.tcl
source flow/eco/reroute.tcl
set eco_dir $out_dir/eco

# Read the bank's ECO timing views, one for each corner
set bank_views $::env(ECO_BANK_VIEWS)
read_liberty -corner slow $bank_views/clb_bank_slow.lib
read_liberty -corner fast $bank_views/clb_bank_fast.lib

# Read the layout after the route of the changed nets, and the length of
# every net at the start of the fixes
read_db $eco_dir/8_eco_routed.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set slvt_cells {*_ASAP7_75t_SL}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* $slvt_cells HB*xp67_ASAP7_75t_*]
set_thread_count $route_threads
set block [ord::get_db_block]
set_placement_padding -masters $gate_master -left 1 -right 1
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set lengths [dict create]
set file [open $eco_dir/start_lengths.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        close $file
        error "eco: $eco_dir/start_lengths.txt: cannot read '$line'"
    }
    dict set lengths {*}$line
}
close $file
puts "eco: [dict size $lengths] net lengths read"

# The extraction refuses a layout with shorts, so route round any violation
# first
set check_report $eco_dir/8_eco_check.rpt
set violations [reroute_violations $check_report 3 $lengths]
puts "eco: $violations violations in the check of the routed layout"
if {$violations} {
    write_db $eco_dir/8_eco.odb
    error "eco: $violations violations left after routing"
}

# Time the new extraction and swap what still misses or lies within 10 ps.
# Swaps need no new wires. With 5 ps, flat timing of the final layout, on its
# own extraction, found a path 0.3 ps short (run D3).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/routed.spef
read_spef $eco_dir/routed.spef
check_spef_nets $eco_dir/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [swap_late_cells 10 {(?:R|L)} SL] more cells swapped to SLVT on the extraction"
puts "eco: [swap_late_delay_cells 5 8] more delay cells swapped to LVT on the extraction"
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

# Swap the drivers of pins over their slew limit to SLVT in place, on the
# extraction, which changes no wire. The sign-off command's slews at the bank
# pins lay up to 7% either side of the router's (run T13), so the swap aims
# 10% under the limit of 320 ps.
set_max_transition 288 [current_design]
puts "eco: [swap_slew_drivers SL] drivers of pins over 288 ps of slew swapped to SLVT"
report_check_types -max_slew -max_capacitance -violators

# Give the cells of the patch list their masters, legalize those that grew,
# and route their nets again, held to their lengths
set before [cell_places]
foreach {name master} [read_patch flow/clb_top/slew_patch.txt] {
    puts "eco: $name from [[[$block findInst $name] getMaster] getName] to $master by the patch list"
    replace_cell [get_cells $name] $master
}
remove_fillers
legalize_changes $before
lassign [destroy_changed_wires $before] touched swapped
puts "eco: $touched patched cells resized or moved, $swapped swapped in place, [hold_unwired_lengths $lengths 0.1 5.0] nets held to their length"
detailed_route -output_drc $eco_dir/8_eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_masters
global_connect

# Count SLVT cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match $slvt_cells $name]} {
        incr slvt
    }
}
puts [format "eco: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Check the whole layout afresh after the swaps and route the nets of any
# violation again
set violations [reroute_violations $check_report 2 $lengths]
puts "eco: $violations violations in the check of the whole layout"

# Rename every net that shares its name with a cell, as the finish stage
# does, save the layout, then stop on any violation
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
}
write_db $eco_dir/8_eco.odb
if {$violations} {
    error "eco: $violations violations left"
}

# Write the netlist and the extraction, from which flat timing chooses the
# swaps for the bank pin groups' budgets
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/8_eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/8_eco.spef
puts "eco: done"
