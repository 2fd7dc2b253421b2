# Padding of the paths from bank outputs for the early side of the bank's
# budget

# Hold slack at the data pin of a register, given its clock pin's name
proc register_hold_slack {name} {
    set data [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
        error "budgets: $name has [llength $data] data pins"
    }
    return [get_property $data slack_min]
}

# Read the registers capturing from bank outputs that the clock plan names
# (offsets_path: clock pin, offset, least budget used) and find, on the
# layout that the plan timed, how far each one's hold slack in this session
# lies above the least budget that flat timing found it using. This session
# times the banks by their views, whose slack differs from flat timing's.
# Returns a dictionary of clock pin to that offset, in ps.
proc budget_offsets {offsets_path} {
    set offsets [dict create]
    set file [open $offsets_path]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 3} continue
        lassign $line name flat_offset used
        dict set offsets $name [expr {[register_hold_slack $name] - $used}]
    }
    close $file
    if {![dict size $offsets]} {
        error "budgets: $offsets_path names no register"
    }
    return $offsets
}

# Give each register of the offsets that now uses less than the target, in
# ps, of the early side of its bank's budget more hold uncertainty than the
# constraints' 8 ps, so that a hold repair with the margin given pads its
# paths from the bank until they use the target. Returns the pins given more
# uncertainty, which the caller unsets after the repair, the least budget
# used, in ps, and the number of registers.
proc pad_early_budgets {offsets target margin} {
    set hold_uncertainty 8.0
    set padded {}
    set least ""
    dict for {name offset} $offsets {
        set used [expr {[register_hold_slack $name] - $offset}]
        if {$least eq "" || $used < $least} {
            set least $used
        }
        if {$used >= $target || $offset + $target - $margin <= 0} continue
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $offset + $target - $margin}] [get_pins $name]
        lappend padded [get_pins $name]
    }
    return [list $padded $least [dict size $offsets]]
}
