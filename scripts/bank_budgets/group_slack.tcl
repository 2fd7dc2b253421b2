# Slack of the routed bank alone against its budgets by pin group

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/spef_checks.tcl
source constraints/port_budgets.tcl

# Read the settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set budget_file [setting BUDGET_FILE constraints/clb_bank_budgets.toml]
set bank_db [setting BUDGET_DB build/clb_bank/eco/6_eco.odb]
set bank_spef [setting BUDGET_SPEF build/clb_bank/eco/clb_bank.spef]
set mode_sdc {
    func  constraints/clb_bank_eco.sdc
    shift constraints/clb_bank_eco_shift.sdc
}
foreach path [list $budget_file $bank_db $bank_spef {*}[dict values $mode_sdc]] {
    if {![file readable $path]} {
        puts "budgets: FAIL $path is missing"
        exit 1
    }
}

# Pin groups of each mode and their direction. Each group's budgets come from
# the mode's entries in the file, which must give every pin of the group the
# same pair. The shift entries give one pair to all inputs and one to all
# outputs, so that mode has a group for each.
set groups(func) {
    "command control"       input  {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n}
    "command data and mask" input  {cmd_data* cmd_mask*}
    "return control"        output {ret_valid ret_kind* ret_tag* ret_len*}
    "return data"           output {ret_data*}
    "credit"                output {cmd_credit}
    "scan in"               input  {scan_in*}
    "scan out"              output {scan_out*}
}
set groups(shift) {
    "data inputs"           input  {cmd_* rst_n scan_in*}
    "data outputs"          output {ret_* cmd_credit scan_out*}
}

# Both modes hold scan_en by case analysis, so it belongs to no group
set held_ports {scan_en}

# Budgets of a port in ps, least and most, from the last entry that names it
# and gives its direction
proc port_budget {entries port direction} {
    set budget {}
    foreach entry $entries {
        lassign $entry pattern input_min input_max output_min output_max
        if {![string match $pattern $port]} continue
        set pair [expr {$direction eq "input" ? [list $input_min $input_max] : [list $output_min $output_max]}]
        if {[lindex $pair 1] ne ""} {
            set budget $pair
        }
    }
    return $budget
}

# Read the constraints of one mode on the extraction, in the order of the
# bank ECO. The constraints pick the budget reference on the wires annotated
# at the time, so the extraction goes first, and it is read again for the
# loads that the constraints set.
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

# Read the routed bank
read_db $bank_db
set ::clock_tree_built 1

# Judge every group of each mode at both corners, setup against the group's
# most and hold against its least
set failed 0
set judged 0
puts "budgets: $budget_file on $bank_db with $bank_spef"
foreach mode {func shift} {
    if {[catch {read_port_budgets $budget_file $mode} entries]} {
        puts "budgets: FAIL [regsub {^budgets: } $entries {}]"
        exit 1
    }
    set sdc [dict get $mode_sdc $mode]
    unset -nocomplain outside
    read_mode $sdc $bank_spef

    # Take the reference again after the second read, and stop if it is not
    # the register that the constraints counted from
    set constraints_outside $outside
    set outside [at_mean_arrival clk]
    if {$outside ne $constraints_outside || [lsearch -exact $outside -reference_pin] < 0} {
        puts "budgets: FAIL $mode reference {$outside} differs from {$constraints_outside} of $sdc"
        exit 1
    }
    set reference [get_full_name [lindex $outside end]]
    puts "budgets: $mode from $sdc, budgets from the mean clock arrival at $reference"

    # Sort the data ports into the mode's groups, and stop on a port in no
    # group or in two
    set data_ports(input) [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set data_ports(output) [lmap port [all_outputs] {get_full_name $port}]
    set owner [dict create]
    foreach {name direction patterns} $groups($mode) {
        set members {}
        foreach pattern $patterns {
            lappend members {*}[lsearch -all -inline -glob $data_ports($direction) $pattern]
        }
        set members [lsort -unique $members]
        if {![llength $members]} {
            puts "budgets: FAIL no $direction port of $name in $mode"
            exit 1
        }
        foreach port $members {
            if {[dict exists $owner $port]} {
                puts "budgets: FAIL $port is in both $name and [dict get $owner $port]"
                exit 1
            }
            dict set owner $port $name
        }
        set group_ports($name) [get_ports $members]

        # Find the group's pair of budgets in the file
        set budgets [lsort -unique [lmap port $members {port_budget $entries $port $direction}]]
        if {[llength $budgets] != 1 || [llength [lindex $budgets 0]] != 2} {
            puts "budgets: FAIL the ports of $name in $mode have the budgets {$budgets}, not one pair"
            exit 1
        }
        set group_budgets($name) [lindex $budgets 0]
    }
    foreach port [concat $data_ports(input) $data_ports(output)] {
        if {![dict exists $owner $port] && $port ni $held_ports} {
            puts "budgets: FAIL $port is in no $mode group"
            exit 1
        }
    }

    # Set every group's budgets from the file judged over those of the
    # constraints before timing any, since a path may run from an input group
    # to an output group
    foreach {name direction patterns} $groups($mode) {
        lassign $group_budgets($name) least most
        if {$direction eq "input"} {
            set_input_delay {*}$outside -max $most $group_ports($name)
            set_input_delay {*}$outside -min $least $group_ports($name)
        } else {
            set_output_delay {*}$outside -max $most $group_ports($name)
            set_output_delay {*}$outside -min $least $group_ports($name)
        }
    }

    # Judge each group on both sides at both corners
    foreach {name direction patterns} $groups($mode) {
        lassign $group_budgets($name) least most
        set ports $group_ports($name)
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach corner {slow fast} {
            foreach {side delay budget} [list setup max $most hold min $least] {
                incr judged
                set paths [find_timing_paths $through $ports -path_delay $delay -scenes $corner -group_path_count 1]
                if {![llength $paths]} {
                    puts [format "budgets: FAIL %-22s %-5s %-4s %-5s %-6s %5d ps  no path" $name $mode $corner $side $direction $budget]
                    incr failed
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
                puts [format "budgets: %s %-22s %-5s %-4s %-5s %-6s %5d ps  slack %+7.1f ps at %s" \
                    $verdict $name $mode $corner $side $direction $budget $slack [get_full_name [get_property $path endpoint]]]
                if {$slack < 0} {
                    incr failed
                }
            }
        }
    }
}
puts "budgets: $failed of $judged group checks miss"
if {$failed} {
    exit 1
}
puts "budgets: PASS"
