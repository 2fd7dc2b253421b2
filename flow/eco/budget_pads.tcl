# Padding of the paths from bank outputs for the early side of the bank's
# budget

# Give each register capturing from a bank output that uses less than the
# target, in ps, of the early side of the bank's budget at the fast corner
# more hold uncertainty than the constraints' 8 ps, so that a hold repair with
# the margin given pads its paths from the bank until they use the target. A
# path's hold slack lies above the budget it uses by the bank's own delay from
# its mean clock to the output, which the clock plan writes for each register
# (offsets_path). Returns the pins given more uncertainty, which the caller
# unsets after the repair, and the least budget used, in ps.
proc pad_early_budgets {offsets_path target margin} {
    set hold_uncertainty 8.0
    set offsets [dict create]
    set file [open $offsets_path]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set offsets {*}$line
        }
    }
    close $file
    if {![dict size $offsets]} {
        error "budgets: $offsets_path names no register"
    }
    set padded {}
    set least ""
    dict for {name offset} $offsets {
        set register [get_pins $name]
        set data [get_pins -of_objects [get_cells -of_objects $register] -filter "lib_pin_name == D"]
        if {[llength $data] != 1} {
            error "budgets: $name has [llength $data] data pins"
        }
        set used [expr {[get_property $data slack_min] - $offset}]
        if {$least eq "" || $used < $least} {
            set least $used
        }
        if {$used >= $target || $offset + $target - $margin <= 0} continue
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $offset + $target - $margin}] $register
        lappend padded $register
    }
    return [list $padded $least [dict size $offsets]]
}
