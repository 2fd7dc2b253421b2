# Bank ECO on the routed layout

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/route_checks.tcl
source flow/common/spef_checks.tcl

set eco_dir $out_dir/eco
file mkdir $eco_dir
set eco_sdc constraints/clb_bank_eco.sdc
set eco_shift_sdc constraints/clb_bank_eco_shift.sdc

# Read the released routes
read_db $out_dir/4_route.odb
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]

# Pin groups of the budget file
set pin_groups {
    "command control"       from {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n}
    "command data and mask" from {cmd_data* cmd_mask*}
    "return control"        to   {ret_valid ret_kind* ret_tag* ret_len*}
    "return data"           to   {ret_data*}
    "credit"                to   {cmd_credit}
    "scan in"               from {scan_in*}
    "scan out"              to   {scan_out*}
}

# Worst slack in ps of the paths that a list of options selects, or "-" for none
proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return -
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# Write the setup and hold slack of every pin group, the registers and the
# whole bank at both corners to a report and print it with a tag. Returns the
# figures by group.
proc report_group_slack {tag report} {
    global pin_groups
    set rows {}
    foreach {group side patterns} $pin_groups {
        lappend rows $group [list -$side [get_ports $patterns]]
    }
    lappend rows registers [list -from [all_registers] -to [all_registers]]
    lappend rows bank {}
    set table [dict create]
    set file [open $report w]
    set header [format "%-22s %10s %10s %10s %10s" "pin group" "slow setup" "slow hold" "fast setup" "fast hold"]
    puts $file $header
    puts "$tag: $header"
    foreach {group selection} $rows {
        set figures {}
        foreach corner {slow fast} {
            lappend figures [worst_slack {*}$selection -path_delay max -scenes $corner]
            lappend figures [worst_slack {*}$selection -path_delay min -scenes $corner]
        }
        dict set table $group $figures
        set line [format "%-22s %10s %10s %10s %10s" $group {*}$figures]
        puts $file $line
        puts "$tag: $line"
    }
    close $file
    return $table
}

# Read the constraints of one mode on an extraction. The budgets count from the
# register nearest the mean clock arrival, which the constraints pick on the
# wires annotated at the time, so the extraction goes first, as in sign-off.
# The other way round, the release reads ret_data[30] at -26.8 ps instead of
# -33.1 ps. The extraction is read again afterwards for the loads that the
# constraints set. Both modes set every case and port delay, so once the clock
# is taken out, either one read over the other times its own mode alone.
proc read_mode {sdc spef} {
    read_spef $spef
    check_spef_nets $spef
    if {[llength [get_clocks -quiet clk]]} {
        delete_clock [get_clocks clk]
    }
    read_constraints $sdc
    check_constraints
    read_spef $spef
    check_spef_nets $spef
}

# Report the released bank against the budgets by pin group in both modes
set release_spef $out_dir/final/clb_bank.spef
read_mode $eco_shift_sdc $release_spef
set release_shift [report_group_slack release_shift $eco_dir/6_eco_release_shift_timing.rpt]
read_mode $eco_sdc $release_spef
set release_func [report_group_slack release_func $eco_dir/6_eco_release_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $eco_dir/6_eco_release_timing.rpt

# Swap the clock tree's buffers and gates to LVT, the threshold of the top's
# tree. RVT clock cells speed up more from the slow to the fast corner than
# the top's LVT tree, so a top register at the bank pins drifted by 17 to 20
# ps against the bank's registers between the two corners. The flavours share
# a footprint, so the clock nets keep their wires.
set clock_swaps [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+_ASAP7_75t_)R$} [$master getName] -> stem]} continue
    set clock_output 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_output 1
        }
    }
    if {!$clock_output} continue
    set target [$db findMaster ${stem}L]
    if {$target eq "NULL"} {
        error "eco: no LVT master for the clock cell [$inst getName] ([$master getName])"
    }
    $inst swapMaster $target
    dict set clock_swaps [$inst getName] [list [$master getName] [$target getName]]
}
puts [format "eco: %d clock cells swapped to LVT, worst setup %s ps, worst hold %s ps" \
    [dict size $clock_swaps] [worst_slack -path_delay max -scenes slow] [worst_slack -path_delay min -scenes fast]]
set swap_file [open $eco_dir/6_eco_clock_swaps.rpt w]
dict for {name masters} $clock_swaps {
    puts $swap_file "$name {*}$masters"
}
close $swap_file

# Swap the RVT cells of every path under the setup target to LVT, worst paths
# first, in rounds until no late path has an RVT cell left. The clock tree is
# left alone. A swap stands only if the hold slack on every pin of the cell
# stays at the hold floor or above, or gets no worse, and the bank's worst hold
# at the fast corner gets no worse. The floor keeps a few ps over the release's
# 11.2 ps of register hold by this extraction. SLVT is left out although the
# kit's limit would allow it, because the abstract blocks every implant layer
# that the bank uses, so an SLVT cell adds SLVTN and SLVTP to it.
set setup_target 30.0
set hold_floor 15.0

proc pin_hold_slack {inst} {
    set worst INF
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc bank_hold_slack {} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc hold_safe {inst before} {
    global hold_floor release_hold
    set after [pin_hold_slack $inst]
    if {$after ne "INF" && $after < $hold_floor && ($before eq "INF" || $after < $before)} {
        return 0
    }
    return [expr {[bank_hold_slack] >= $release_hold}]
}

set release_hold [bank_hold_slack]
set swaps {}
set refused 0
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_target]
    if {![llength $ends]} break

    # Gather the data path cells of each late path, from the end back to the
    # launching register
    set candidates {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            if {[lsearch -exact $candidates $inst] < 0} {
                lappend candidates $inst
            }
            if {[get_property $pin is_register_clock]} break
        }
    }

    set changed 0
    foreach inst $candidates {
        set master [$inst getMaster]
        if {![regexp {^(.+_ASAP7_75t_)R$} [$master getName] -> stem]} continue
        set target [$db findMaster ${stem}L]
        if {$target eq "NULL"} continue
        set before [pin_hold_slack $inst]
        $inst swapMaster $target
        if {![hold_safe $inst $before]} {
            $inst swapMaster $master
            incr refused
            continue
        }
        lappend swaps [$inst getName] [$master getName] [$target getName]
        incr changed
    }
    puts [format "eco: round %d, %d late ends, %d cells swapped to LVT, worst setup %s ps, worst hold %s ps" \
        $round [llength $ends] $changed [worst_slack -path_delay max -scenes slow] [worst_slack -path_delay min -scenes fast]]
    if {!$changed} break
}
puts "eco: [expr {[llength $swaps] / 3}] cells swapped to LVT, $refused swaps taken back for hold"
set swap_file [open $eco_dir/6_eco_swaps.rpt w]
foreach {name from to} $swaps {
    puts $swap_file "$name $from $to"
}
close $swap_file

# Give the off-path loads of each late end's first shared net a buffer of their
# own, placed at the net's driver. On the return data paths the register's
# output inverter also feeds the encoder, and behind the buffer it drives only
# the output buffer and the new one. The buffer takes the size that leaves the
# bank's worst setup best. Sizing was tried in place of the buffers and is left
# out. It met setup only with three output inverters at x5, and the register
# output nets at their inputs, routed afresh over the encoder, put 0.9 fF onto
# the clock root of a payload gate. That took the hold at scan_in[5] from 7.6
# to 7.2 ps by this extraction (8.7 ps in sign-off).
set buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Note each cell's master, place and status, and let the router track the nets
# that change, with the layers and adjustments of the routing stage
set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -start_incremental

set dbu [$block getDefUnits]
set buffers {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_target] {
    set end_pin [[$end vertex] pin]
    if {[get_property $end_pin slack_max] >= $setup_target} continue
    set path_pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} break
        set driver [sta::sta_to_db_pin $pin]
        if {$driver eq "NULL" || ![$driver isOutputSignal]} continue

        # Find the loads of the driver's net that are off the path
        set off_path {}
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [$iterm getName /]
            if {$name ni $path_pins} {
                lappend off_path [sta::find_pin $name]
            }
        }
        if {![llength $off_path]} continue

        # Buffer them and size the buffer
        lassign [[$driver getInst] getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $off_path -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name shared_split -net_name shared_split]
        set inst [$block findInst [get_full_name $buffer]]
        set best ""
        foreach cell $buffer_cells {
            $inst swapMaster [$db findMaster $cell]
            set slack [worst_slack -path_delay max -scenes slow]
            if {$best eq "" || $slack > [lindex $best 0]} {
                set best [list $slack $cell]
            }
        }
        $inst swapMaster [$db findMaster [lindex $best 1]]
        lappend buffers [$inst getName] [lindex $best 1] [$driver getName /] [llength $off_path]
        puts [format "eco: %s (%s) takes %d loads off %s for %s, %.1f ps" [$inst getName] [lindex $best 1] [llength $off_path] [$driver getName /] [get_full_name $end_pin] [get_property $end_pin slack_max]]
        break
    }
}
puts [format "eco: %d buffers added, worst setup %s ps, worst hold %s ps" \
    [expr {[llength $buffers] / 4}] [worst_slack -path_delay max -scenes slow] [worst_slack -path_delay min -scenes fast]]
set buffer_file [open $eco_dir/6_eco_buffers.rpt w]
foreach {name cell driver loads} $buffers {
    puts $buffer_file "$name $cell $driver $loads"
}
close $buffer_file

# Stop unless every group keeps the margin on the released extraction, with
# the new nets not yet extracted
set setup_margin 10.0
set late [worst_slack -path_delay max -scenes slow]
if {$late < $setup_margin} {
    error "eco: worst setup $late ps after swaps and buffers, short of $setup_margin ps"
}

# Place the buffers with every other cell locked where it stands, then give
# each cell its status back. The fill goes first to make room, and comes
# back in the gaps that are left.
remove_fillers
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} continue
    if {[lindex [dict get $placement $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement $name]} {
        $inst setPlacementStatus [lindex [dict get $placement $name] 3]
    }
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Route the nets of every added or moved cell afresh. Buffering has already
# taken the wires off the nets that it split.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[dict exists $placement $name] && [lrange [dict get $placement $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[dict exists $placement $name]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched [$net getName]
    }
}
puts "eco: $moved cells moved or resized, [llength [lsort -unique $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/6_eco_congestion.rpt
detailed_route -output_drc $eco_dir/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [count_violations $eco_dir/6_eco_route_drc.rpt] violations after detailed routing"

# Write the layout and netlist ahead of extraction, which drops the router's
# patches from the database
write_db $eco_dir/6_eco.odb
write_def $eco_dir/clb_bank.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/clb_bank.v

# Count the router's violations afresh, and stop on any
detailed_route -check_only -output_drc $eco_dir/6_eco_drc.rpt
set violations [count_violations $eco_dir/6_eco_drc.rpt]
puts "eco: $violations router violations"
if {$violations} {
    error "eco: $violations router violations in the layout"
}

# Extract the wires and time both corners on them, in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/clb_bank.spef
read_mode $eco_sdc $eco_dir/clb_bank.spef
set eco_func [report_group_slack func $eco_dir/6_eco_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $eco_dir/6_eco_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $eco_dir/6_eco_timing.rpt
read_mode $eco_shift_sdc $eco_dir/clb_bank.spef
set eco_shift [report_group_slack shift $eco_dir/6_eco_shift_timing.rpt]

# Stop on a group short of the setup margin at the slow corner, or with less
# hold at the fast corner than both the release and the hold floor. The port
# budgets count from the register nearest the mean clock arrival, whose early
# arrival moves by up to 1 ps with the clock loads of the new nets, so a port
# group's hold may fall that far below the release's.
set hold_give 1.0
set faults 0
foreach {mode release eco} [list func $release_func $eco_func shift $release_shift $eco_shift] {
    dict for {group figures} $eco {
        lassign $figures slow_setup slow_hold fast_setup fast_hold
        set released_hold [lindex [dict get $release $group] 3]
        if {$slow_setup ne "-" && $slow_setup < $setup_margin} {
            puts "eco: $mode $group setup $slow_setup ps, short of $setup_margin ps"
            incr faults
        }
        if {$fast_hold ne "-" && $fast_hold < $hold_floor && $fast_hold < $released_hold - $hold_give} {
            puts "eco: $mode $group hold $fast_hold ps, released $released_hold ps"
            incr faults
        }
    }
}
if {$faults} {
    error "eco: $faults groups short of their margins"
}
puts "eco: done"
