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
source flow/eco/budget_pads.tcl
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
set budget_offsets [budget_offsets $::env(ECO_HOLD_OFFSETS)]

# Swap the drivers of pins within 10% of their slew limit to SLVT in place,
# before any route, so that a longer route after the fixes keeps under it.
# Fewer drivers then need resizing for slew, and on run T13's layout the
# route of the changed nets closed with no violation, where without these
# swaps it left 42 round the passing bus's north station (runs E13, E3).
set_max_transition 288 [current_design]
puts "eco: [swap_slew_drivers SL] drivers of pins over 288 ps of slew swapped to SLVT"
set_max_transition 320 [current_design]

# Note the routed length of every net for the next stage, whose routes keep
# each net within a tenth and 5 um of it, and hold the nets into the banks to
# the same here
set file [open $eco_dir/start_lengths.txt w]
dict for {name length} [net_lengths] {
    puts $file [list $name $length]
}
close $file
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
# 240; the bound is 0.5% with the budget's padding below.
# The same repair pads the paths from bank outputs whose capture registers
# use less than 6 ps of the early side of the bank's budget at the fast
# corner, which sets them apart by their hold uncertainty while it runs.
# Each register's use is flat timing's in the plan, moved by the change of
# its hold slack here since the start of the stage. The route's own padding before routing left
# u_bank1's return data 3.8 ps short of the budget in flat timing (run D3).
lassign [pad_early_budgets $budget_offsets 6.0 4.0] padded least registers
puts [format "eco: %d of %d registers capturing from bank outputs use less than 6.0 ps of the early side of the budget, the least %.1f ps" [llength $padded] $registers $least]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 4 -max_buffer_percent 0.5 -warn_on_max_buffer_count
set_dont_use {HB*xp67_ASAP7_75t_*}
if {[llength $padded]} {
    unset_clock_uncertainty -hold $padded
}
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

# Count what the route left. The next stage, in a session of its own, routes
# the nets around any violation again: inside this one, after the incremental
# global route, the router brought nets of the same knot back with detours
# that a fresh session did not make (runs E3 and E9).
set check_report $eco_dir/8_eco_check.rpt
detailed_route -check_only -output_drc $check_report
puts "eco: [count_violations $check_report] violations after the route of the changed nets"
puts "eco: done"
