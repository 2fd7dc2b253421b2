# Top clock delays before routing: each bank's clock, then the early
# registers at the top's ports and bank pins, from the clock plan that flat
# timing of the tree's netlist wrote at both corners. The plan, the delays,
# the repairs and the reports time the wires by estimates that foretell
# extraction.

source flow/clb_top/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/stage_timing.tcl
source flow/common/tree_report.tcl
source flow/eco/clock_delays.tcl
source flow/clb_top/bank_clocks.tcl
set plan_dir $::env(TREE_PLAN_DIR)

# Read the bank's timing views, one for each corner
read_liberty -corner slow $bank_lib
read_liberty -corner fast [string map {_slow.lib _fast.lib} $bank_lib]
set bank_libs [dict create slow $bank_lib fast [string map {_slow.lib _fast.lib} $bank_lib]]

# Read the tree and constraints, and estimate the wires as the tree stage
# wrote them for the plan
read_db $out_dir/4_cts.odb
set_placement_padding -masters $gate_master -left 1 -right 1
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
source flow/clb_top/outline.tcl
set block [ord::get_db_block]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
estimate_as_extracted $platform/rcx_patterns.rules
estimate_parasitics -placement

# Stop unless this session times the registers' clocks as the plan did: the
# plan's flat timing read the tree stage's estimates from its SPEF
proc plan_agreement {path corner} {
    set file [open $path]
    set worst 0.0
    set count 0
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 5} continue
        lassign $line name kind owner arrival reference
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            close $file
            error "cts: $name of $path is not in the tree"
        }
        set worst [expr {max($worst, abs([clock_arrival $pin $corner] - $arrival))}]
        incr count
    }
    close $file
    if {!$count} {
        error "cts: $path names no register"
    }
    return [list $count $worst]
}
foreach corner {slow fast} {
    lassign [plan_agreement $plan_dir/clock_ref_$corner.txt $corner] count worst
    puts [format "cts: %d planned registers at the %s corner, at most %.2f ps from the plan's arrival" $count $corner $worst]
    if {$worst > 0.5} {
        error [format "cts: this session times the clock up to %.2f ps from the plan at the %s corner" $worst $corner]
    }
}

# Delay a bank's clock by a buffer in front of its leaf, of the master that
# meets the delays needed at both corners with the least delay at the slow
# corner, or of the slowest master and another buffer after it where none
# does, at most three. The bank's register mean is taken to move with its
# clock pin's arrival and its view's insertion delay at that pin's slew.
# Returns the delays at the slow and the fast corner, in ps.
proc delay_bank_clock {bank need_slow need_fast libs masters} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set start_slow [bank_mean_arrival $bank slow $libs]
    set start_fast [bank_mean_arrival $bank fast $libs]
    set delay_slow 0.0
    set delay_fast 0.0
    for {set round 1} {$round <= 3 && ($delay_slow < $need_slow || $delay_fast < $need_fast)} {incr round} {
        set leaf [get_pins [get_full_name [get_property [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $bank/clk]] -filter "direction == output"] 0] instance]]/A]
        set box [[sta::sta_to_db_pin $leaf] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name bank_clock_delay_${bank}_$round
        set buffer [insert_buffer -load_pins [list $leaf] -buffer_cell [lindex $masters 0] -location $location -buffer_name $name -net_name $name]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        set best ""
        set slowest ""
        foreach master $masters {
            replace_cell $buffer $master
            estimate_parasitics -placement
            set slow [expr {[bank_mean_arrival $bank slow $libs] - $start_slow}]
            set fast [expr {[bank_mean_arrival $bank fast $libs] - $start_fast}]
            if {$slow >= $need_slow && $fast >= $need_fast && ($best eq "" || $slow < [lindex $best 1])} {
                set best [list $master $slow $fast]
            }
            if {$slowest eq "" || $fast > [lindex $slowest 2]} {
                set slowest [list $master $slow $fast]
            }
        }
        if {$best eq ""} {
            set best $slowest
        }
        lassign $best master delay_slow delay_fast
        replace_cell $buffer $master
        estimate_parasitics -placement
        puts [format "cts: %s clock delayed by %s, %.1f ps (slow) and %.1f ps (fast) in all, against %.1f and %.1f needed" $bank $master $delay_slow $delay_fast $need_slow $need_fast]
    }
    if {$delay_slow < $need_slow || $delay_fast < $need_fast} {
        error [format "cts: %s clock delayed by %.1f ps (slow) and %.1f ps (fast) after three buffers, against %.1f and %.1f needed" $bank $delay_slow $delay_fast $need_slow $need_fast]
    }
}

# Delay each bank's clock until no top register at its pins lies after the
# bank's window at either corner. A leaf delay can only make a register
# later, so a top register clocked after the window can only be met by a
# later bank.
set needs_path $plan_dir/bank_needs.txt
puts [exec python3 flow/eco/clock_windows.py --slow $plan_dir/clock_ref_slow.txt --fast $plan_dir/clock_ref_fast.txt --out $needs_path --needs]
set needs [dict create]
set file [open $needs_path]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
        dict set needs [lindex $line 0] [lrange $line 1 2]
    }
}
close $file
set starts [dict create]
foreach bank $banks {
    if {![dict exists $needs $bank]} {
        error "cts: $needs_path gives no delay for $bank"
    }
    dict set starts $bank [list [bank_mean_arrival $bank slow $bank_libs] [bank_mean_arrival $bank fast $bank_libs]]
}
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach bank $banks {
    lassign [dict get $needs $bank] need_slow need_fast
    if {$need_slow > 0 || $need_fast > 0} {
        delay_bank_clock $bank $need_slow $need_fast $bank_libs $delay_masters
    }
}

# Write each bank's delay as the banks now stand, since a buffer in front of
# one leaf also loads its column's buffer, and plan the registers' windows
# with them
estimate_parasitics -placement
set delays_path $plan_dir/bank_delays.txt
set file [open $delays_path w]
foreach bank $banks {
    lassign [dict get $starts $bank] start_slow start_fast
    set delay_slow [expr {[bank_mean_arrival $bank slow $bank_libs] - $start_slow}]
    set delay_fast [expr {[bank_mean_arrival $bank fast $bank_libs] - $start_fast}]
    puts $file [format "%s %.2f %.2f" $bank $delay_slow $delay_fast]
    puts [format "cts: %s clock %.1f ps (slow) and %.1f ps (fast) later" $bank $delay_slow $delay_fast]
}
close $file
set windows_path $plan_dir/clock_windows.txt
puts [exec python3 flow/eco/clock_windows.py --slow $plan_dir/clock_ref_slow.txt --fast $plan_dir/clock_ref_fast.txt --bank-delays $delays_path --out $windows_path]

# Delay the early registers by a buffer on each leaf in front of the
# registers that the windows name, of the master that leaves them deepest
# inside their windows at both corners, as the fixes after routing do
set windows [read_clock_plan $windows_path]
set clock_masters {BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
set buffers [delay_clock_pins $windows $clock_masters "" "" tree_clock_delay]
lassign [fit_clock_delays $buffers $windows $clock_masters 3.0 80.0 ""] misses removed
puts "cts: [expr {[llength $buffers] - $removed}] clock buffers for [tcl::mathop::+ 0 {*}[lmap entry $buffers {llength [lindex $entry 1]}]] registers, $removed taken out, $misses outside their windows"
detailed_placement

# Count the planned registers outside their windows once the buffers stand
estimate_parasitics -placement
set outside 0
set worst 0.0
dict for {name window} $windows {
    set margin [window_margin [get_pins $name] $windows]
    if {$margin < 0} {
        incr outside
        set worst [expr {min($worst, $margin)}]
    }
}
puts [format "cts: %d of %d planned registers outside their windows after placement, by up to %.1f ps" $outside [dict size $windows] [expr {-$worst}]]

# Pad the paths from bank outputs whose capture registers use less than 3 ps
# of the early side of the bank's budget, at the fast corner. A path's hold
# slack lies above the budget it uses by the bank's own delay from its mean
# clock to the output, which the plan gives for each register; the hold
# repair below keeps 12 ps of slack, so each such register gets that offset
# less 9 ps on top of the constraints' 8 ps of hold uncertainty while it
# runs.
set hold_uncertainty 8.0
set target 3.0
set offsets [dict create]
set file [open $plan_dir/hold_offsets_fast.txt]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
        dict set offsets {*}[lrange $line 0 1]
    }
}
close $file
set padded {}
set least ""
dict for {name offset} $offsets {
    set register [get_pins $name]
    set data [get_pins -of_objects [get_cells -of_objects $register] -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
        error "cts: $name has [llength $data] data pins"
    }
    set used [expr {[get_property $data slack_min] - $offset}]
    if {$least eq "" || $used < $least} {
        set least $used
    }
    if {$used >= $target || $offset + $target - 12.0 <= 0} continue
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $offset + $target - 12.0}] $register
    lappend padded $register
}
puts [format "cts: %d of %d registers capturing from bank outputs use less than %.1f ps of the early side of the budget, the least %.1f ps" [llength $padded] [dict size $offsets] $target $least]

# Repair setup, then hold with margin at both corners, as the tree stage did
# before these delays moved the clocks
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12
set_dont_use {HB*xp67_ASAP7_75t_*}
if {[llength $padded]} {
    unset_clock_uncertainty -hold $padded
}
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the tree with its delays at both corners
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_tree cts_delayed
report_stage_timing cts_delayed $out_dir/4b_clock_delays_timing.rpt
report_hold_cells cts_delayed
report_design_area

# Write the netlist and its parasitics estimated from the placement, from
# which flat timing judges the clock at the bank pins before routing
estimate_parasitics -placement -spef_file $out_dir/4b_clock_delays.spef
write_verilog -remove_cells {TAPCELL*} $out_dir/4b_clock_delays.v
write_db $out_dir/4b_clock_delays.odb
puts "cts: clock delays done"
