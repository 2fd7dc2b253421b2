# Top fixes after routing, as a scripted stage on the routed layout

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/register_vt.tcl
source flow/common/route_checks.tcl
source flow/common/spef_checks.tcl
source flow/eco/clock_delays.tcl
source flow/eco/late_cells.tcl
source flow/eco/reroute.tcl
set eco_dir $out_dir/eco
file mkdir $eco_dir

# Read the bank's ECO timing views, one for each corner
set bank_views $::env(ECO_BANK_VIEWS)
read_liberty -corner slow $bank_views/clb_bank_slow.lib
read_liberty -corner fast $bank_views/clb_bank_fast.lib

# Read the routed top and its constraints
file mkdir $eco_dir
read_db $out_dir/6_eco.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set slvt_cells {*_ASAP7_75t_SL}
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* $slvt_cells]
set_thread_count $route_threads
set block [ord::get_db_block]
set_placement_padding -masters $gate_master -left 1 -right 1
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Time the released wires. The timer keeps its estimates until an extraction
# is read back, so the extraction goes through a file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/start.spef
estimate_parasitics -placement
read_spef $eco_dir/start.spef
check_spef_nets $eco_dir/start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold the nets into the banks to their routed length, a tenth and 5 um on top
puts "eco: [hold_bank_input_lengths 0.1 5.0] nets into the banks held to their length"

# Note each cell's master and place, so that the nets of every cell that the
# ECO adds, resizes or moves get routed afresh
set before [cell_places]
remove_fillers
global_route -start_incremental

# Delay the early registers at the top's ports and at the bank pins, by a
# buffer on each leaf in front of the registers that the plan names, whose
# master leaves them deepest inside their windows at both corners. The
# windows keep 3 ps inside the checks' 30 ps, and a buffer may use them.
set windows [read_clock_plan $::env(ECO_CLOCK_PLAN)]
set clock_masters {BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
set buffers [delay_clock_pins $windows $clock_masters $eco_dir/start.spef $eco_dir/clock_leaves.spef]

lassign [fit_clock_delays $buffers $windows $clock_masters 3.0 80.0 $eco_dir/clock_leaves.spef] misses removed
puts "eco: [expr {[llength $buffers] - $removed}] clock buffers for [tcl::mathop::+ {*}[lmap entry $buffers {llength [lindex $entry 1]}]] registers, $removed taken out, $misses outside their windows"

# Mend hold at the fast corner, with delay cells allowed and SLVT kept out.
# Unbounded, the repair went on far past the margin: 1,438 buffers for 17
# endpoints within 4 ps, on a layout whose worst hold slack was +0.6 ps. A
# bound of 0.3% of the cells left such a layout above the margin with about
# 240.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 4 -max_buffer_percent 0.3
set_dont_use {HB*xp67_ASAP7_75t_*}
report_worst_slack -min -digits 1

# Mend the slew of nets whose driver the hold repair slowed down
puts "eco: [mend_slew] drivers resized for slew"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min -digits 1

# Swap the cells of late paths to SLVT, the logic and buffers first, then the
# registers and clock gates. Each flavour has the same layout cell for cell.
report_worst_slack -max -digits 1
puts "eco: [swap_late_cells 20 {(?:R|L)} SL] logic cells and buffers on late paths swapped to SLVT"
puts "eco: [swap_late_registers 5 {(?:R|L)} SL] registers and gates on late paths swapped to SLVT"
puts "eco: [swap_late_delay_cells 10 8] delay cells on late paths swapped to LVT"
report_worst_slack -max -digits 1

# Legalize the new cells and the cells resized to another width around the
# others, which stay put, and route the nets of every cell added, resized or
# moved
legalize_changes $before
lassign [destroy_changed_wires $before] touched swapped
puts "eco: $touched cells added, resized or moved, $swapped swapped in place"
set congestion_report $eco_dir/8_eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
detailed_route -output_drc $eco_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies
write_db $eco_dir/8_eco_routed.odb

# The extraction refuses a layout with shorts, so check the route first
set check_report $eco_dir/8_eco_check.rpt
set violations [reroute_violations $check_report 3]
puts "eco: $violations violations in the check of the routed layout"
if {$violations} {
    write_db $eco_dir/8_eco.odb
    error "eco: $violations violations left after routing"
}

# Time the new extraction and swap what still misses. Swaps need no new wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/routed.spef
read_spef $eco_dir/routed.spef
check_spef_nets $eco_dir/routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [swap_late_cells 5 {(?:R|L)} SL] more cells swapped to SLVT on the extraction"
puts "eco: [swap_late_delay_cells 5 8] more delay cells swapped to LVT on the extraction"
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

# Swap the drivers of pins over their slew limit to SLVT in place, on the
# extraction. Resized drivers in the knot at the passing bus's north station
# were left open by the router, so no wire is changed here.
puts "eco: [swap_slew_drivers SL] drivers of pins over their slew limit swapped to SLVT"
report_check_types -max_slew -max_capacitance -violators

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
set violations [reroute_violations $check_report 2]
puts "eco: $violations violations in the check of the whole layout"

# Save the layout, then stop on any violation
write_db $eco_dir/8_eco.odb
if {$violations} {
    error "eco: $violations violations left"
}
puts "eco: done"
