# Port budgets from a budget file

# Read the [[timing.port]] entries of one mode. Returns a list of
# {pattern input_min input_max output_min output_max} in ps, in file order, an
# empty field where the entry gives no budget for that side. Any line that is
# not a comment, a blank, an entry header or a known key stops the read.
proc read_port_budgets {path mode} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set entries {}
    set entry {}
    set number 0
    foreach line [concat $lines {{[[timing.port]]}}] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {$line eq {[[timing.port]]}} {
            if {[dict size $entry]} {
                if {![dict exists $entry name] || ![dict exists $entry modes]} {
                    error "budgets: $path: an entry before line $number has no name or modes"
                }
                if {$mode in [dict get $entry modes]} {
                    lappend entries [list [dict get $entry name] \
                        {*}[port_budget_pair $entry input_ns] \
                        {*}[port_budget_pair $entry output_ns]]
                }
            }
            set entry {}
            continue
        }
        if {![regexp {^([a-z_]+) = (.+)$} $line -> key value]} {
            error "budgets: $path:$number: cannot read '$line'"
        }
        switch -- $key {
            name - driver {
                if {![regexp {^"([^"]+)"$} $value -> text]} {
                    error "budgets: $path:$number: $key is not a string"
                }
                dict set entry $key $text
            }
            modes {
                if {![regexp {^\[(.*)\]$} $value -> items]} {
                    error "budgets: $path:$number: modes is not a list"
                }
                dict set entry modes [lmap item [split $items ,] {string trim $item " \""}]
            }
            input_ns - output_ns {
                if {![regexp {^\[\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]$} $value -> least most]
                        || ![string is double -strict $least] || ![string is double -strict $most]} {
                    error "budgets: $path:$number: $key is not a pair of numbers"
                }
                dict set entry $key [list $least $most]
            }
            load_ff {
                if {![string is double -strict $value]} {
                    error "budgets: $path:$number: load_ff is not a number"
                }
            }
            default {
                error "budgets: $path:$number: unknown key $key"
            }
        }
    }
    if {![llength $entries]} {
        error "budgets: $path has no entry for mode $mode"
    }
    return $entries
}

proc port_budget_pair {entry key} {
    if {![dict exists $entry $key]} {
        return {{} {}}
    }
    return [lmap value [dict get $entry $key] {expr {round($value * 1000.0)}}]
}

# Set each entry's budgets on the ports it names, later entries over earlier
# ones, as input and output delays from the clock arrival given in reference
proc set_port_budgets {path mode reference} {
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set data_outputs [lmap port [all_outputs] {get_full_name $port}]
    foreach budget [read_port_budgets $path $mode] {
        lassign $budget pattern input_min input_max output_min output_max
        set inputs [lsearch -all -inline -glob $data_inputs $pattern]
        set outputs [lsearch -all -inline -glob $data_outputs $pattern]
        if {![llength $inputs] && ![llength $outputs]} {
            error "budgets: no port matches $pattern"
        }
        set inputs [get_ports $inputs]
        set outputs [get_ports $outputs]
        if {$input_max ne "" && [llength $inputs]} {
            set_input_delay {*}$reference -max $input_max $inputs
            set_input_delay {*}$reference -min $input_min $inputs
        }
        if {$output_max ne "" && [llength $outputs]} {
            set_output_delay {*}$reference -max $output_max $outputs
            set_output_delay {*}$reference -min $output_min $outputs
        }
    }
}
