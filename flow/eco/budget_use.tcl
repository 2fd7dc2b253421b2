# Use of the bank pin groups' budgets in a flat session of the top with its
# four banks, measured as flat timing measures it: from the mean late or early
# clock arrival at the bank's registers (its SRAMs left out), up to the first
# cell inside the bank for an input and from the last cell inside it for an
# output, with the clock uncertainty of the bank's constraints, which an
# output budget does not include. The session sets macro_masters and banks.

set budget_setup_uncertainty 30
set budget_hold_uncertainty 8
set budget_groups {
    {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n} input
    {cmd_data* cmd_mask*} input
    {ret_valid ret_kind* ret_tag* ret_len*} output
    {ret_data*} output
    {cmd_credit} output
    {scan_in*} input
    {scan_out*} output
}

# Read the budgets of the functional mode from the budget file
source constraints/port_budgets.tcl
set budget_entries [read_port_budgets constraints/clb_bank_budgets.toml func]

# The largest delay outside the bank for one group of its pins, in ps: the
# last entry that names a pin's port and gives a budget for its direction,
# the same for every pin of the group
proc group_budget {bank patterns direction} {
    set pins {}
    foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet -filter "direction == $direction" $bank/$pattern]]
    }
    if {![llength $pins]} {
        error "budgets: $bank has no $direction pin matching $patterns"
    }
    set budgets {}
    foreach pin $pins {
        regsub {^[^/]+/} [get_full_name $pin] {} port
        set budget ""
        foreach entry $::budget_entries {
            lassign $entry pattern input_min input_max output_min output_max
            if {![string match $pattern $port]} continue
            set most [expr {$direction eq "input" ? $input_max : $output_max}]
            if {$most ne ""} {
                set budget $most
            }
        }
        lappend budgets $budget
    }
    set budgets [lsort -unique $budgets]
    if {[llength $budgets] != 1 || [lindex $budgets 0] eq ""} {
        error "budgets: the pins $patterns have the budgets {$budgets}, not one"
    }
    return [list $pins [lindex $budgets 0]]
}

# Mean late and early clock arrival at a bank's registers, without its SRAMs
proc bank_means {bank} {
    set late {}
    set early {}
    foreach pin [get_pins -of_objects [get_cells $bank/*] -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

# Find the clock pin of a register
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] 0]
}

# The budget used by one path through a bank's pins on the late (setup) or
# early (hold) side, the top register's clock pin on it (the launching one of
# an input, the capturing one of an output, empty for a port), and the top's
# cells on it in path order: logic cells and buffers, and the launching
# register of a late input path. Empty where the path has no point inside.
proc path_use {path_end bank direction side late_mean early_mean} {
    # Read every point once, into its pin and time. A point deep in a bank's
    # SRAM model can have no pin; it is no top cell, and flat timing stops at
    # the first point inside.
    set pins {}
    set inside_time ""
    foreach point [get_property $path_end points] {
        if {[catch {get_property $point pin} pin]} continue
        lappend pins $pin
        if {[string match $bank/* [get_full_name $pin]]} {
            if {$direction eq "input" && $inside_time eq ""} {
                set inside_time [get_property $point arrival]
            } elseif {$direction eq "output"} {
                set inside_time [get_property $point required]
            }
        }
    }
    if {$inside_time eq ""} {
        return ""
    }
    set period [get_property [get_clocks clk] period]
    if {$direction eq "input"} {
        set used [expr {$side eq "setup" ? $inside_time - $late_mean : $inside_time - $early_mean}]
        set register [clock_pin_of [get_property $path_end startpoint]]
    } else {
        set used [expr {$side eq "setup" ? $period + $early_mean - $::budget_setup_uncertainty - $inside_time : $late_mean + $::budget_hold_uncertainty - $inside_time}]
        set register [get_property $path_end endpoint_clock_pin]
    }
    if {$register ne "" && (![get_property $register is_register_clock] || [string match $bank/* [get_full_name $register]])} {
        set register ""
    }
    set cells {}
    foreach pin $pins {
        if {[regexp {^u_bank[0-3]/} [get_full_name $pin]] || [get_property $pin is_port]} continue
        set instance [get_property $pin instance]
        set master [get_property $instance ref_name]
        if {[regexp {^(HB|TAPCELL|FILLER)} $master] || $master in $::macro_masters} continue
        if {[regexp {^(SDF|DFF|ICG)} $master] && !($direction eq "input" && $side eq "setup")} continue
        if {$instance ni $cells} {
            lappend cells $instance
        }
    }
    return [list $used $register $cells]
}
