# Slack of the routed bank alone against its budgets by pin group

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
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
foreach path [list $budget_file $bank_db $bank_spef] {
    if {![file readable $path]} {
        puts "budgets: FAIL $path is missing"
        exit 1
    }
}

# Pin groups and their direction. Each group's budget comes from the file,
# which must give every pin of the group the same one.
set groups {
    "command control"       input  {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n}
    "command data and mask" input  {cmd_data* cmd_mask*}
    "return control"        output {ret_valid ret_kind* ret_tag* ret_len*}
    "return data"           output {ret_data*}
    "credit"                output {cmd_credit}
    "scan in"               input  {scan_in*}
    "scan out"              output {scan_out*}
}
set entries [read_port_budgets $budget_file func]
proc port_budget {port direction} {
    set budget ""
    foreach entry $::entries {
        lassign $entry pattern input_min input_max output_min output_max
        if {![string match $pattern $port]} continue
        set most [expr {$direction eq "input" ? $input_max : $output_max}]
        if {$most ne ""} {
            set budget $most
        }
    }
    return $budget
}

# Read the routed bank with its functional constraints and extracted wires
read_db $bank_db
set ::clock_tree_built 1
read_constraints $sdc
read_spef $bank_spef

# Set each group's budget from the mean register arrival, as the constraints
# do, and judge the worst setup path through the group at the slow corner
set outside [at_mean_arrival clk]
set failed 0
puts "budgets: $budget_file on $bank_db"
foreach {name direction patterns} $groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        puts "budgets: FAIL no $direction port of $name"
        exit 1
    }
    set budgets [lsort -unique [lmap port $ports {port_budget [get_full_name $port] $direction}]]
    if {[llength $budgets] != 1 || [lindex $budgets 0] eq ""} {
        puts "budgets: FAIL the ports of $name have the budgets {$budgets}, not one"
        exit 1
    }
    set budget [lindex $budgets 0]
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $budget $ports
        set paths [find_timing_paths -from $ports -path_delay max -scenes slow -group_path_count 1]
    } else {
        set_output_delay {*}$outside -max $budget $ports
        set paths [find_timing_paths -to $ports -path_delay max -scenes slow -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "budgets: FAIL no path through $name"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    puts [format "budgets: %s %-22s %-6s %4d ps  slack %+.1f ps at %s" $verdict $name $direction $budget $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        incr failed
    }
}
puts "budgets: $failed of [expr {[llength $groups] / 3}] groups miss"
if {$failed} {
    exit 1
}
puts "budgets: PASS"
