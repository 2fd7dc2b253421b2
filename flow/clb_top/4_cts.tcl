# Top clock tree

source flow/clb_top/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/macro_clocks.tcl
source flow/common/stage_timing.tcl
source flow/common/gate_clones.tcl
source flow/common/tree_report.tcl
source flow/common/scan_order.tcl
source flow/common/register_vt.tcl
source flow/eco/clock_delays.tcl
source flow/clb_top/bank_clocks.tcl

# Read the bank's timing views, one for each corner
read_liberty -corner slow $bank_lib
read_liberty -corner fast [string map {_slow.lib _fast.lib} $bank_lib]

# Read the global-routed placement and constraints
read_db $out_dir/3_groute.odb
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set block [ord::get_db_block]
source flow/clb_top/outline.tcl

# Keep a site free on each side of every clock gate
set_placement_padding -masters $gate_master -left 1 -right 1

# Price the clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Copy each clock gate for every cluster of its registers, so that no gate is
# clocked more than one cell ahead of its registers. A gate of a few hundred
# registers got a tree of five levels below it and was clocked 230 to 300 ps
# ahead of them, which its enable paths lost.
clone_clock_gates $gate_cluster_size $gate_cluster_span $gate_master
detailed_placement

# Buffer the nets of the copies as well. A gate's copies share its enable and
# test enable nets, and the test enable of one gate reached 55 copies without
# a buffer, with a slew of 1.73 ns at sign-off (run T5).
estimate_parasitics -placement
repair_design_scan_enable_free scan_en 0
detailed_placement

# Take the tag SRAMs off the clock while the tree is built, so that the tree
# builder does not put them on the banks' macro tree, which is balanced to the
# banks' insertion delay
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Take the bank clock pins off the tree as well. The tree builder would tap
# them early by the banks' own insertion delay, and padded the registers'
# branches to 780 ps to do so. They get a branch of their own below.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set pin [$inst findITerm clk]
    lappend bank_pins $pin
    $pin disconnect
}
puts "cts: [llength $bank_pins] bank clock pins taken off the tree"

# Build the register trees with a bounded skew, from the LVT buffers. Left to
# pick, the tree builder took the RVT family in one run and the LVT in
# another, and the RVT tree clocked the registers 220 ps later (run R7).
clock_tree_synthesis -max_skew 25 -sink_clustering_size 24 -buf_list $clock_buffers

# Find the mean late clock arrival at the registers of one clock
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "cts: no register of $clock"
    }
    return [expr {$total / $count}]
}

# Read the bank's insertion delay at a clock pin slew from its slow view
proc bank_insertion {slew} {
    global bank_lib
    set file [open $bank_lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "cts: no max_clock_tree_path in $bank_lib"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> slews]} {
        error "cts: no index of $template in $bank_lib"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set s0 [lindex $slews $index-1]
    set s1 [lindex $slews $index]
    set v0 [lindex $values $index-1]
    set v1 [lindex $values $index]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Find the latest clock arrival at the banks' registers, through their views
proc bank_register_arrival {} {
    set latest 0.0
    global bank_master
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set pin [get_pins [$inst getName]/clk]
        set arrival [expr {[get_property $pin arrival_max_rise] + [bank_insertion [get_property $pin slew_max]]}]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# Put a buffer in front of one input pin, beside its cell
proc delay_pin {iterm master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Feed the bank clock pins from an H of strong buffers: one beside the clock
# port, one at the centre of the four pins, one between the two pins of each
# bank column and one beside each pin. A pin loads 9.3 fF, and with the
# column's buffer 72 um away its slew reached 142 ps, which the view turns
# into 37 ps more insertion delay than at 20 ps.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set dbu [$block getDefUnits]
set pin_points {}
foreach pin $bank_pins {
    set box [$pin getBBox]
    lappend pin_points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 1}]] / [llength $pin_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 2}]] / [llength $pin_points]}]

# Create one buffer of the branch and its output net
proc branch_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}
set trunk [branch_buffer bank_clock_root BUFx16f_ASAP7_75t_L $clock_net [expr {$port_x + 2 * $dbu}] $port_y]
set root [$block findInst bank_clock_root]
set spine [branch_buffer bank_clock_centre BUFx16f_ASAP7_75t_L $trunk $centre_x $centre_y]
foreach side {west east} {
    set members {}
    foreach point $pin_points {
        if {([lindex $point 1] < $centre_x) == ($side eq "west")} {
            lappend members $point
        }
    }
    set side_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set column [branch_buffer bank_clock_$side BUFx16f_ASAP7_75t_L $spine $side_x $centre_y]
    foreach point $members {
        lassign $point pin pin_x pin_y
        set bank [[$pin getInst] getName]
        set step [expr {$pin_y < $centre_y ? 2 * $dbu : -2 * $dbu}]
        set net [branch_buffer bank_clock_$bank BUFx12f_ASAP7_75t_L $column $pin_x [expr {$pin_y + $step}]]
        $pin connect $net
    }
}
detailed_placement

# Feed the register tree from the centre buffer as well, so that the clock
# port, the first buffer and the trunk to the centre are common to the banks'
# registers and the top's. With the two trees apart from the port, the
# register tree took 5 to 7 delay buffers, and all 600 ps of both were open
# to on-chip variation at every crossing.
set cts_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
        lappend cts_roots $iterm
    }
}
if {[llength $cts_roots] != 1} {
    error "cts: the clock port feeds [llength $cts_roots] cells besides the bank branch"
}
set cts_root [lindex $cts_roots 0]
$cts_root disconnect
$cts_root connect $spine

# Delay whichever side is early, the banks' registers or the top's, one buffer
# at a time, while it is early by more than half a buffer (about 16 ps).
# Delaying both sides in turn with a tighter window went round in circles.
set side_inputs [list [[$block findInst bank_clock_west] findITerm A] [[$block findInst bank_clock_east] findITerm A]]
estimate_parasitics -placement
set banks_early [expr {[bank_register_arrival] < [mean_register_arrival clk]}]
set delays 0
while 1 {
    estimate_parasitics -placement
    set core_arrival [mean_register_arrival clk]
    set bank_arrival [bank_register_arrival]
    set gap [expr {$banks_early ? $core_arrival - $bank_arrival : $bank_arrival - $core_arrival}]
    puts [format "cts: banks' registers at %.1f ps, the top's at %.1f ps" $bank_arrival $core_arrival]
    if {$gap <= 16} break
    if {$delays == 20} {
        error [format "cts: banks' registers at %.1f ps against %.1f after 20 buffers" $bank_arrival $core_arrival]
    }
    incr delays
    if {$banks_early} {
        foreach pin $side_inputs side {west east} {
            delay_pin $pin BUFx4_ASAP7_75t_L bank_clock_delay_${side}_$delays
        }
    } else {
        delay_pin $cts_root BUFx4_ASAP7_75t_L core_clock_delay_$delays
    }
}
detailed_placement
puts [format "cts: banks' registers at %.1f ps, the top's at %.1f ps, %d delay buffers" $bank_arrival $core_arrival $delays]

# Give each SRAM a leaf buffer of its own beside its pin, fed from the same
# net as a leaf buffer of the ungated tree. Of the twelve such leaves nearest
# the pin, the one whose clock arrives closest to the registers' mean is
# taken. The nearest leaf alone clocked SRAMs up to 200 ps early, where it fed
# clock gates, or 13 ps after the last register.
estimate_parasitics -placement
set core_arrival [mean_register_arrival clk]
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$net getName]]} continue
    set source $net
    while {[set driver [$source getFirstOutput]] ne "NULL"} {
        if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        set source [driver_input_net $source]
    }
    if {$driver eq "NULL" && [llength [$source getBTerms]]} {
        lappend leaves $inst
    }
}
puts "cts: [llength $leaves] leaf buffers on the ungated tree of clk"
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set sram_buffers 0
foreach pin $sram_pins {
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    set nearest ""
    set nearest_gap 0
    foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 11] {
        lassign $candidate distance inst
        set gap [expr {abs([get_property [get_pins [$inst getName]/Y] arrival_max_rise] - $core_arrival)}]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $inst
            set nearest_gap $gap
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of the ungated tree for [[$pin getInst] getName]"
    }
    set candidates([incr sram_buffers]) [lrange [lsort -integer -index 0 $ranked] 0 11]
    incr sram_buffers -1

    # Drive the SRAM from a BUFx12f beside it. Its clock pin loads 25 fF, and
    # a BUFx4 there clocked it 90 ps after its input, up to 35 ps later than
    # the last register.
    incr sram_buffers
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_leaf_$sram_buffers"]
    set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set fed($sram_buffers) $nearest
    puts [format "cts: %s on %s, fed with %s from %.1f um away" [[$pin getInst] getName] [$sram_net getName] [$nearest getName] [expr {double($nearest_distance) / [$block getDefUnits]}]]
}

# Pick each SRAM's leaf again, now that the buffer's own delay to the SRAM
# is known, so that the SRAM rather than the leaf lands on the mean. The
# buffer clocks its SRAM 15 to 30 ps after the leaf's own output.
estimate_parasitics -placement
for {set index 1} {$index <= $sram_buffers} {incr index} {
    set buffer [$block findInst "sram_clock_leaf_$index"]
    set sram_pin [lindex [get_pins -of_objects [get_nets "sram_clock_$index"] -filter "direction == input"] 0]
    set offset [expr {[get_property $sram_pin arrival_max_rise] - [get_property [get_pins [$fed($index) getName]/Y] arrival_max_rise]}]
    set best ""
    foreach candidate $candidates($index) {
        set inst [lindex $candidate 1]
        set gap [expr {abs([get_property [get_pins [$inst getName]/Y] arrival_max_rise] + $offset - $core_arrival)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best ne $fed($index)} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$best findITerm A] getNet]
        puts [format "cts: sram_clock_leaf_%d fed with %s instead, %.1f ps from the mean" $index [$best getName] $best_gap]
    }
}

global_connect
detailed_placement

# Delay axil_clk at its root until its registers are clocked with those of clk,
# one buffer at a time, because the two clocks are timed together at the
# register crossing and the tree builder balances each tree alone
estimate_parasitics -placement
set core_arrival [mean_register_arrival clk]
set delay_buffers 0
while {[set register_arrival [mean_register_arrival axil_clk]] < $core_arrival - 10} {
    if {$delay_buffers == 40} {
        error [format "cts: axil_clk still %.1f ps early after 40 buffers" [expr {$core_arrival - $register_arrival}]]
    }
    insert_buffer -net [get_nets axil_clk] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name axil_clk_delay -net_name axil_clk_delayed
    incr delay_buffers
    estimate_parasitics -placement
}
puts [format "cts: axil_clk delayed by %d buffers, registers at %.1f ps against %.1f for clk" $delay_buffers $register_arrival $core_arrival]
detailed_placement

# Delay an SRAM that is still clocked before the first register of either
# clock, one small buffer at a time in front of its leaf buffer. In run R13's
# tree the best of the twelve leaves near one SRAM left it 12 ps before the
# first register.
proc earliest_register_arrival {} {
    set earliest ""
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getMaster]
        if {[$cell isBlock] || [string match ICG* [$cell getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}
detailed_placement
estimate_parasitics -placement
set earliest [earliest_register_arrival]
for {set index 1} {$index <= $sram_buffers} {incr index} {
    set sram_pin [lindex [get_pins -of_objects [get_nets "sram_clock_$index"] -filter "direction == input"] 0]
    set delays 0
    while {[get_property $sram_pin arrival_max_rise] < $earliest} {
        if {$delays == 4} {
            error [format "cts: sram_clock_leaf_%d still %.1f ps before the first register after 4 buffers" $index [expr {$earliest - [get_property $sram_pin arrival_max_rise]}]]
        }
        incr delays
        delay_pin [[$block findInst "sram_clock_leaf_$index"] findITerm A] BUFx2_ASAP7_75t_L "sram_clock_delay_${index}_$delays"
        detailed_placement
        estimate_parasitics -placement
    }
    if {$delays} {
        puts [format "cts: sram_clock_leaf_%d delayed by %d buffers, clocked at %.1f ps against the first register at %.1f ps" $index $delays [get_property $sram_pin arrival_max_rise] $earliest]
    }
}

# Stop unless the SRAMs are clocked with the registers
estimate_parasitics -placement
check_macro_clocks $macro_masters 10

# Bring each bank's registers to the middle of the top's registers at its
# pins, at both corners, by LVT buffers in front of its leaf. The branch
# balances the banks' mean against all the top's registers at the slow
# corner only, and the east column's pins came 12 ps before the west's: the
# top's registers at the east banks' pins then lay up to 34 ps after the
# banks' at both corners, against a limit of 30 (run N13).
set bank_libs [dict create slow $bank_lib fast [string map {_slow.lib _fast.lib} $bank_lib]]
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach entry [trim_bank_clocks {u_bank0 u_bank1 u_bank2 u_bank3} $bank_libs $trim_masters 3.0] {
    lassign $entry bank added before after registers
    puts [format "cts: %s %.1f ps from the middle of its %d top registers, %.1f ps after %d buffers %s" $bank $before $registers $after [llength $added] $added]
}
detailed_placement

# Chain the scan flops of each clock leaf together
order_scan_chains $scan_chains
global_connect

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
check_constraints

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_tree cts_built
report_stage_timing cts_built $out_dir/4_cts_built.rpt

# Give the registers on late paths the LVT cell, whose clock to output is
# about 30 ps shorter than the RVT one's at the slow corner. The late paths
# after the tree start at registers (run T5: the tag stage's hazard compares
# from the evict table's addresses and the pipeline's sectors).
estimate_parasitics -placement
puts "cts: [swap_late_registers 0 R L] registers and gates on late paths swapped from RVT to LVT"
detailed_placement

# Repair setup, then hold with margin at both corners
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Pad hold with the kit's delay cells as well as buffers. About 14,500 buffers
# alone filled the L2 strip, where every port bit needs hold padding, and left
# it without room to route. Setup repair may not use the delay cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the late arrival at the bank clock pins against the registers' mean.
# The bank's own latency (the view's clock tree path) comes on top of the pin's.
estimate_parasitics -placement
puts [format "cts: registers' mean late clock arrival %.1f ps" [mean_register_arrival clk]]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    puts [format "cts: %s clock pin at %.1f ps" $bank [get_property [get_pins $bank/clk] arrival_max_rise]]
}

# Report the repaired tree at both corners
report_clock_skew -digits 1
report_clock_tree cts
report_stage_timing cts $out_dir/4_cts_timing.rpt
report_hold_cells cts
report_design_area

# Write the tree's netlist and its parasitics estimated from the placement by
# the kit's extraction rules, from which the clock plan before routing times
# the registers' clocks. The wire values of setRC.tcl, by which the stage
# builds and repairs, put the registers' clocks 55.8 ps (median) later than
# the extraction of the routed layout at the slow corner, and the bank pins
# 30 to 39 ps later; these estimates lay 0.9 ps from it (run C1).
estimate_as_extracted $platform/rcx_patterns.rules
estimate_parasitics -placement -spef_file $out_dir/4_cts.spef
write_verilog -remove_cells {TAPCELL*} $out_dir/4_cts.v

# Save the tree
write_db $out_dir/4_cts.odb
puts "cts: done"
