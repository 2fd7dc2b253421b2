# Clock delays for the top's registers at its ports and bank pins

# Read the settings
set corner $::env(PLAN_CORNER)
set top_netlist $::env(PLAN_TOP_NETLIST)
set top_spef $::env(PLAN_TOP_SPEF)
set bank_netlist $::env(PLAN_BANK_NETLIST)
set bank_spef $::env(PLAN_BANK_SPEF)
set plan_path $::env(PLAN_OUT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Window kept for the clock at the port registers and at the bank pins, in ps.
# The checks allow 30 ps; the plan keeps 3 ps of it for the buffers' own wires.
set window 27.0

# Read the kit, then link the top with the bank netlist under all four instances
set_thread_count 4
set macro_masters {fakeram_256x64 fakeram_256x128}
set kit_corner [dict get {slow SS fast FF} $corner]
set kit_flavours {R L SL}
source flow/common/read_kit.tcl
source flow/common/spef_checks.tcl
source flow/eco/budget_use.tcl
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier clb_top

# Read the parasitics and the functional constraints
read_spef $top_spef
check_spef_nets $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
    check_spef_nets $bank_spef $bank
}
set ::clock_tree_built 1
read_sdc constraints/clb_top.sdc
read_spef $top_spef
check_spef_nets $top_spef

# Collect the register clock pins that capture from a set of input ports and launch to a set of output ports
proc end_registers {inputs outputs} {
    set pins {}
    if {[llength $inputs]} {
        foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint_clock_pin]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    if {[llength $outputs]} {
        foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 4] {
            set pin [clock_pin_of [get_property $path_end startpoint]]
            if {$pin ne ""} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    return $pins
}

# Note for each top register the earliest and latest arrival it may take
set references {}
set lowest [dict create]
set highest [dict create]
proc bound {name low high} {
    if {![dict exists $::lowest $name] || $low > [dict get $::lowest $name]} {
        dict set ::lowest $name $low
    }
    if {![dict exists $::highest $name] || $high < [dict get $::highest $name]} {
        dict set ::highest $name $high
    }
}

# Bound the port registers of each port group named in PLAN_PORT_GROUPS (the
# L2 and scheduler groups unless it names others) to one window below the
# group's latest register. The make include names the passing bus group too,
# before routing and after it. On the release's layout, with 1,407 registers
# delayed after routing, delay buffers on the passing bus's early registers
# in the north station's knot left the route of the fixes with 792 and 970
# violations (runs E1 and E2); with the delays before routing, the fixes
# after it delayed 72 registers and routed clean (run D3).
set port_groups {l2 sch}
if {[info exists ::env(PLAN_PORT_GROUPS)]} {
    set port_groups $::env(PLAN_PORT_GROUPS)
}
foreach group $port_groups {
    set pattern ${group}_*
    set pins [end_registers [get_ports -filter "direction == input" $pattern] [get_ports -filter "direction == output" $pattern]]
    set times [lmap pin [dict values $pins] {get_property $pin arrival_max_rise}]
    set high [tcl::mathfunc::max {*}$times]
    dict for {name pin} $pins {
        bound $name [expr {$high - $window}] $high
        lappend ::references [list $name port $group $high]
    }
    puts [format "plan: %s port registers %d, late arrival %.1f to %.1f ps" $group [dict size $pins] [tcl::mathfunc::min {*}$times] $high]
}

# Bound the top registers at each bank's pins to a window around the mean
# arrival at all the bank's registers, from which its budgets count
set bank_means [dict create]
foreach bank $banks {
    set times {}
    foreach pin [get_pins -of_objects [get_cells $bank/*] -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    dict set bank_means $bank [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set groups {
    input  {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n}
    input  {cmd_data* cmd_mask*}
    output {ret_valid ret_kind* ret_tag* ret_len*}
    output {ret_data*}
    output {cmd_credit}
    input  {scan_in*}
    output {scan_out*}
}
foreach bank $banks {
    foreach {direction patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet -filter "direction == $direction" $bank/$pattern]]
        }
        set top {}
        foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 4] {
            foreach pin [list [clock_pin_of [get_property $path_end startpoint]] [get_property $path_end endpoint_clock_pin]] {
                if {$pin eq "" || ![get_property $pin is_register_clock] || [string match $bank/* [get_full_name $pin]]} continue
                dict set top [get_full_name $pin] $pin
            }
        }
        if {![dict size $top]} {
            error "plan: $bank [join $patterns]: no top register"
        }
        set mean [dict get $bank_means $bank]
        dict for {name pin} $top {
            bound $name [expr {$mean - $window}] [expr {$mean + $window}]
            lappend ::references [list $name bank $bank $mean]
        }
        puts [format "plan: %s %s, %d top registers, bank mean %.1f ps" $bank [join $patterns] [dict size $top] $mean]
    }
}

# Bound the top registers on the paths of each bank pin group by the room
# that the group's budget leaves at this corner, less a margin: a register
# that launches into a bank input may come later only by what the late side
# leaves, and one that captures from a bank output only by what the early
# side leaves. On run T14's layout the clock delays put registers capturing
# from u_bank1's return data 19 ps later, and the early side of its budget
# ended 6.0 ps short. The windows give way to the bank's clock window where
# the two cannot both hold; the clock delay stage before routing then pads
# the paths of the early side.
set budget_margin 5.0
set budget_bounds [dict create]
set hold_offsets [dict create]
set hold_used [dict create]
set over 0
foreach bank $banks {
    lassign [bank_means $bank] late_mean early_mean
    foreach {patterns direction} $budget_groups {
        lassign [group_budget $bank $patterns $direction] pins budget
        set side [dict get {input setup output hold} $direction]
        foreach path_end [find_timing_paths -through $pins -path_delay [dict get {setup max hold min} $side] -group_path_count 1000000 -endpoint_path_count 4] {
            set use [path_use $path_end $bank $direction $side $late_mean $early_mean]
            if {$use eq ""} continue
            lassign $use used register cells
            if {$register eq ""} continue
            set room [expr {$side eq "setup" ? $budget - $budget_margin - $used : $used - $budget_margin}]
            set name [get_full_name $register]
            set high [expr {[get_property $register arrival_max_rise] + $room}]
            set kind [dict get {setup late_budget hold early_budget} $side]

            # Note how far the hold slack of a path from a bank output lies
            # above the budget it uses, the most for each register (the
            # bank's own delay from its mean clock to the output), and the
            # least budget that the register's paths use
            if {$side eq "hold"} {
                set offset [expr {[get_property $path_end slack] - $used}]
                if {![dict exists $hold_offsets $name] || $offset > [dict get $hold_offsets $name]} {
                    dict set hold_offsets $name $offset
                }
                if {![dict exists $hold_used $name] || $used < [dict get $hold_used $name]} {
                    dict set hold_used $name $used
                }
            }
            if {![dict exists $budget_bounds $name] || $high < [lindex [dict get $budget_bounds $name] 0]} {
                dict set budget_bounds $name [list $high $bank $kind]
            }
        }
    }
}
dict for {name entry} $budget_bounds {
    lassign $entry high bank kind
    bound $name -1e9 $high
    lappend references [list $name $kind $bank $high]
    if {[get_property [get_pins $name] arrival_max_rise] > $high} {
        incr over
    }
}
puts [format "plan: %d registers bounded by bank budgets less %.1f ps, %d of them over" [dict size $budget_bounds] $budget_margin $over]
if {[info exists ::env(PLAN_HOLD_OFFSETS)]} {
    set file [open $::env(PLAN_HOLD_OFFSETS) w]
    dict for {name offset} $hold_offsets {
        puts $file [format "%s %.2f %.2f" $name $offset [dict get $hold_used $name]]
    }
    close $file
}

# Write each register's arrival with the reference it is held to: the latest
# register of its port group, the mean of a bank's registers at the pins, or
# the latest arrival that a bank budget leaves it
set plan [open $plan_path w]
set outside 0
foreach reference $references {
    lassign $reference name kind owner time
    puts $plan [format "%s %s %s %.1f %.1f" $name $kind $owner [get_property [get_pins $name] arrival_max_rise] $time]
}
dict for {name low} $lowest {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival < $low || $arrival > [dict get $highest $name]} {
        incr outside
    }
}
close $plan
puts "plan: [dict size $lowest] registers, $outside outside a window of $window ps"
