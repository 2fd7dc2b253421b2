# Bank clock delays on the released top

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/route_checks.tcl
source flow/eco/clock_delays.tcl
set eco_dir $out_dir/eco
file mkdir $eco_dir

# Read the bank's ECO timing views, one for each corner
set bank_views $::env(ECO_BANK_VIEWS)
read_liberty -corner slow $bank_views/clb_bank_slow.lib
read_liberty -corner fast $bank_views/clb_bank_fast.lib

# Read the released routed top and its constraints
read_db $out_dir/6_eco.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_thread_count $route_threads
set block [ord::get_db_block]
set_placement_padding -masters $gate_master -left 1 -right 1

# Time the released wires. The timer keeps its estimates until an extraction
# is read back, so the extraction goes through a file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/bank_clock_start.spef
estimate_parasitics -placement
read_spef $eco_dir/bank_clock_start.spef

# Delay every bank clock pin by one cell in front of its driver. The cell is
# weak, so a few microns of wire at its output add several ps. The clock plan
# therefore times the routed and extracted result, not this estimate.
set bank_delay $::env(ECO_BANK_DELAY)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set added [delay_bank_clocks $bank_delay {HB4xp67_ASAP7_75t_SL}]

# Legalize the new cells around the others, which stay put
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Route the nets of the new cells
foreach entry $added {
    set inst [$block findInst [get_full_name [lindex $entry 0]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $eco_dir/8_bank_clock_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the whole layout afresh and stop on any violation
detailed_route -check_only -output_drc $eco_dir/8_bank_clock_check.rpt
set violations [count_violations $eco_dir/8_bank_clock_check.rpt]
puts "bank clock: $violations violations in the check of the whole layout"
if {$violations} {
    error "bank clock: $violations violations left"
}
write_db $eco_dir/8_bank_clock.odb

# Write the netlist and extraction for the clock plan, and report each bank
# clock pin's delay on them
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/8_bank_clock.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/8_bank_clock.spef
read_spef $eco_dir/8_bank_clock.spef
foreach entry $added {
    set buffer [lindex $entry 0]
    set output_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    puts [format "bank clock: %s routed, driving %s" [get_full_name $buffer] [get_full_name $output_net]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set pin [get_pins [$inst getName]/clk]
    puts [format "bank clock: %s clock pin at %.1f ps slow and %.1f ps fast" [$inst getName] [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts "bank clock: done"
