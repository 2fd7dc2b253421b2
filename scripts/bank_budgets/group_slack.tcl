# Slack of the routed bank alone against budgets by pin group

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl

# Pin group, direction, budget in ps: the largest outside delay of each group
# in flat timing of layout R12, rounded up to 10 ps
set groups {
    "command control"       input  {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n} 300
    "command data and mask" input  {cmd_data* cmd_mask*}                                            400
    "return control"        output {ret_valid ret_kind* ret_tag* ret_len*}                          530
    "return data"           output {ret_data*}                                                      520
    "credit"                output {cmd_credit}                                                     610
}

# Read the routed bank with its constraints and extracted wires
read_db build/clb_bank/4_route.odb
set ::clock_tree_built 1
read_constraints $sdc
read_spef build/clb_bank/final/clb_bank.spef

# Set each group's budget from the mean register arrival, as the constraints
# do, and report the worst setup path through the group at the slow corner
set outside [at_mean_arrival clk]
set failed 0
foreach {name direction patterns budget} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "budgets: no port of $name"
    }
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $budget $ports
        set paths [find_timing_paths -from $ports -path_delay max -scenes slow -group_path_count 1]
    } else {
        set_output_delay {*}$outside -max $budget $ports
        set paths [find_timing_paths -to $ports -path_delay max -scenes slow -group_path_count 1]
    }
    if {![llength $paths]} {
        error "budgets: no path through $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "budgets: %-22s %-6s %4d ps  slack %+.1f ps at %s" $name $direction $budget $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        incr failed
    }
}
puts "budgets: $failed of [expr {[llength $groups] / 4}] groups miss"
