# Flat timing of the top with its four banks

# Skew limits, in ps. The bank's port budgets each hold 30 ps of skew
# between the top's register and the bank's registers, and the setup
# uncertainty of 30 ps is kept for jitter, so skew may not draw on it. A top
# register at a bank pin must therefore be clocked within 30 ps of the bank's
# registers at those pins.
set boundary_skew_limit 30

# The top's port budgets count from the mean clock arrival, as the bank's do,
# and leave the same 30 ps for skew. The registers of one port group share
# that allowance, so their late clock arrivals may spread by 30 ps at most.
set port_skew_limit 30

# Bank pin groups by mode: pin patterns and direction. Each group's budget,
# the largest delay outside the bank, comes from the budget file, which the
# bank's constraints and sign-off configuration read too; the smallest is 0.
set bank_groups(func) {
    {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n} input
    {cmd_data* cmd_mask*} input
    {ret_valid ret_kind* ret_tag* ret_len*} output
    {ret_data*} output
    {cmd_credit} output
    {scan_in*} input
    {scan_out*} output
}
set bank_groups(shift) {
    {cmd_* rst_n scan_in*} input
    {ret_* cmd_credit scan_out*} output
}

# Clock uncertainty of the bank's constraints, which an output budget does not include
set setup_uncertainty 30
set hold_uncertainty 8

# Report progress and failures
set failures {}
proc note {text} {
    puts "flat: $text"
}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Read the run settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    puts "FAIL settings: FLAT_MODE must be func or shift and FLAT_CORNER slow or fast, not '$mode' and '$corner'"
    exit 1
}
set development [expr {[setting FLAT_DEVELOPMENT 0] eq "1"}]
set top_netlist [setting FLAT_TOP_NETLIST build/clb_top/final/clb_top.v]
set top_spef [setting FLAT_TOP_SPEF build/clb_top/final/clb_top.spef]
set bank_netlist [setting FLAT_BANK_NETLIST build/clb_bank/final/clb_bank.v]
set bank_spef [setting FLAT_BANK_SPEF build/clb_bank/final/clb_bank.spef]
set sdc [setting FLAT_SDC [dict get {func constraints/clb_top.sdc shift constraints/clb_top_shift.sdc} $mode]]
set out_dir [setting FLAT_OUT_DIR build/flat]
set budget_file [setting FLAT_BUDGETS constraints/clb_bank_budgets.toml]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set started [clock seconds]
note "mode $mode, corner $corner, top $top_netlist, sdc $sdc"

# Stop at a missing input. Only a development run may leave out the top's
# parasitics, and it is never signed.
set top_parasitics [expr {$top_spef ne "none"}]
if {!$top_parasitics && !$development} {
    fail "inputs: the top's parasitics are required (FLAT_TOP_SPEF=none is for development runs)"
}
set inputs [list $top_netlist $bank_netlist $bank_spef $sdc $budget_file]
if {$top_parasitics} {
    lappend inputs $top_spef
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "inputs: $path is missing"
    }
}
if {[llength $failures]} {
    exit 1
}
# Read the bank budgets of the mode
source constraints/port_budgets.tcl
if {[catch {read_port_budgets $budget_file $mode} budget_entries]} {
    fail "budgets: $budget_entries"
    exit 1
}

# Find the budget of a bank pin: the last entry that names its port and gives
# a budget for its direction, in ps
proc pin_budget {pin direction} {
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
    return $budget
}

file mkdir $out_dir
set report_path $out_dir/${mode}_${corner}.rpt
set summary_path $out_dir/${mode}_${corner}.summary
file delete -force $summary_path
set report [open $report_path w]
puts $report "Flat timing of clb_top, mode $mode, corner $corner"
puts $report "top netlist $top_netlist, parasitics $top_spef"
puts $report "bank netlist $bank_netlist, parasitics $bank_spef, for [join $banks {, }]"
puts $report "constraints $sdc, bank budgets $budget_file"

# Capture a report
proc capture {args} {
    utl::redirectStringBegin
    set status [catch {uplevel 1 $args} message]
    set text [utl::redirectStringEnd]
    if {$status} {
        error $message
    }
    return $text
}

# Read the kit at one corner, cells before the SRAMs, with the SLVT cells that
# the top's last stage may use
set_thread_count 4
set macro_masters {fakeram_256x64 fakeram_256x128}
set kit_corner [dict get {slow SS fast FF} $corner]
set kit_flavours {R L SL}
source flow/common/read_kit.tcl
source flow/common/spef_checks.tcl

# Link the top with the bank netlist under all four instances. The link keeps
# one module for each instance and names the copies after them.
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier clb_top
foreach bank $banks {
    if {[llength [get_cells -quiet $bank]] != 1 || ![regexp "^clb_bank(_$bank)?\$" [get_property [get_cells $bank] ref_name]]} {
        fail "link: $bank is not an instance of the clb_bank netlist"
    }
}
if {[llength $failures]} {
    exit 1
}
set instances [expr {[llength [get_cells *]] - [llength $banks]}]
foreach bank $banks {
    incr instances [llength [get_cells $bank/*]]
}
note "linked $instances instances"

# Read parasitics, the bank's file once under each instance
proc read_parasitics {} {
    if {$::top_parasitics} {
        read_spef $::top_spef
        check_spef_nets $::top_spef
    }
    foreach bank $::banks {
        read_spef -path $bank $::bank_spef
        check_spef_nets $::bank_spef $bank
    }
}
if {[catch read_parasitics message]} {
    fail [expr {[string match "parasitics: *" $message] ? $message : "parasitics: $message"}]
    exit 1
}

# Pick the reference of the top's port budgets from the top's own registers.
# at_mean_arrival averages every register in the session, the banks'
# included, while sign-off sees the banks as Liberty views and averages the
# top's alone. Its pick over all registers is kept for the report. A
# register's arrival is taken midway between its early and late arrival, as
# at_mean_arrival takes it.
set references {}
proc midway {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc top_reference {clock} {
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        fail "reference $clock: at_mean_arrival gave no reference pin"
        return $words
    }
    set all {}
    set top {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
        set time [midway $pin]
        lappend all $time
        if {![regexp {^u_bank[0-3]/} [get_full_name $pin]]} {
            lappend top [list $time [get_full_name $pin] $pin]
        }
    }
    if {![llength $top]} {
        fail "reference $clock: no register of $clock outside the banks"
        return $words
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 0}]] / [llength $top]}]
    set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set ranked [lmap entry $top {list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 2]}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set ::references $clock [list [get_full_name $nearest] $mean [llength $top] \
        [get_full_name [dict get $words -reference_pin]] $all_mean [llength $all]]
    return [list -clock $clock -reference_pin $nearest]
}

# Read the mode's constraints with the clocks propagated, as after the tree,
# from a copy whose port budgets take their reference from top_reference.
# The SDC's set_load comes after the parasitics, so the top's file is read
# again to time the output ports with it.
set ::clock_tree_built 1
set handle [open $sdc]
set text [read $handle]
close $handle
if {![regsub -all {\[at_mean_arrival } $text {[top_reference } text]} {
    fail "reference: $sdc takes no port budget from at_mean_arrival"
}
set top_sdc $out_dir/${mode}_${corner}.sdc
set handle [open $top_sdc w]
puts -nonewline $handle $text
close $handle
if {[catch {read_sdc $top_sdc} message]} {
    fail "constraints: $message"
    exit 1
}

# Derate the banks' data SRAMs as the bank's constraints do, since their
# views are typical only and the top's constraints name only the tag SRAMs
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {$top_parasitics} {
    if {[catch {read_spef $top_spef; check_spef_nets $top_spef} message]} {
        fail [expr {[string match "parasitics: *" $message] ? $message : "parasitics: $message"}]
        exit 1
    }
}
note "parasitics and constraints read after [expr {[clock seconds] - $started}] s"

# Check the derate on every macro instance. The kit's macro views are typical
# only, so each clock-to-output delay must carry 10%, late and early. It is
# measured on one output pin, as the arrival there less the arrival at the
# clock pin, against the arc's own delay. Every slack below rests on the
# derates, so the session stops on a fault here.
set derated {}
set underated {}
set failures_before [llength $failures]
foreach master $macro_masters {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {![llength $cells]} {
        fail "derate: no instance of $master"
        continue
    }
    dict set derated $master 0
    foreach cell $cells {
        set name [get_full_name $cell]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
        set edge [expr {[llength $clock_pin] == 1 && $output ne "" ? [get_timing_edges -from $clock_pin -to $output] : ""}]
        if {[llength $edge] != 1} {
            fail "derate: $name has no clock-to-output arc to measure"
            continue
        }
        set factors {}
        foreach {side delay} {late max early min} {
            foreach transition {rise fall} {
                set arc [get_property $edge delay_${delay}_$transition]
                set launch [get_property $clock_pin arrival_${delay}_rise]
                set arrival [get_property $output arrival_${delay}_$transition]
                if {![string is double -strict $arc] || $arc <= 0 || ![string is double -strict $launch] || ![string is double -strict $arrival]} {
                    fail "derate: [get_full_name $output] of $name is not timed ($side $transition: arc '$arc', arrivals '$launch' and '$arrival')"
                    continue
                }
                dict lappend factors $side [expr {($arrival - $launch) / $arc}]
            }
        }
        if {![dict exists $factors late] || ![dict exists $factors early]} continue
        set late [tcl::mathfunc::min {*}[dict get $factors late]]
        set early [tcl::mathfunc::max {*}[dict get $factors early]]
        if {$late < 1.0999 || $early > 0.9001} {
            lappend underated [format "%s (%s) late %.3f early %.3f" $name $master $late $early]
        } else {
            dict incr derated $master
        }
    }
}
puts $report "\nDerate of the macros, which have typical views only: 1.10 late and 0.90 early on the clock-to-output delay"
dict for {master count} $derated {
    puts $report [format "  %-16s %4d instances at 10%%" $master $count]
}
foreach line $underated {
    puts $report "  under 10%: $line"
}
if {[llength $underated]} {
    foreach line [lrange $underated 0 9] {
        puts "  under 10%: $line"
    }
    fail "derate: [llength $underated] instances with a typical view only lack 10% of derate, first [lindex $underated 0]"
}
if {[llength $failures] > $failures_before} {
    exit 1
}
note "derate: [join [lmap {master count} $derated {string cat "$count $master"}] {, }] at 10% late and early"

# Report the reference of each clock's port budgets beside the SDC's own pick
puts $report "\nReference of the port budgets: the register nearest the mean clock arrival (ps, midway between early and late) at the top's own registers, against all registers"
puts $report [format "  %-9s %-58s %8s %6s   %-58s %8s %6s %10s" clock "top pin" mean count "all registers pin" mean count difference]
set reference_lines {}
dict for {clock reference} $references {
    lassign $reference pin mean count all_pin all_mean all_count
    set difference [expr {$mean - $all_mean}]
    puts $report [format "  %-9s %-58s %8.1f %6d   %-58s %8.1f %6d %+10.1f" $clock $pin $mean $count $all_pin $all_mean $all_count $difference]
    note [format "reference %s: %s, mean arrival %.1f ps at %d top registers, %+.1f ps from the mean of all %d registers (%.1f ps, %s)" $clock $pin $mean $count $difference $all_count $all_mean $all_pin]
    lappend reference_lines [format "%s %s reference %s %s %.1f all %s %.1f %+.1f" $mode $corner $clock $pin $mean $all_pin $all_mean $difference]
}

# Check that every port budget counts from its clock's top reference
set written_sdc $out_dir/${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set delays 0
set astray {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} continue
    incr delays
    set pin ""
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    if {![dict exists $references $clock] || $pin ne [lindex [dict get $references $clock] 0]} {
        dict set astray $clock $port 1
    }
}
close $handle
if {!$delays} {
    fail "reference: no port delay in $written_sdc"
}
dict for {clock ports} $astray {
    set pin [expr {[dict exists $references $clock] ? [lindex [dict get $references $clock] 0] : "none"}]
    fail "reference $clock: [dict size $ports] ports do not count their budgets from the top's reference pin ($pin), first [lindex [dict keys $ports] 0]"
}
note "reference: $delays port delays checked in $written_sdc"

# Count drivers without parasitics by instance. A driver whose net has no
# load, such as an unused full-adder output, has nothing to annotate.
set text [capture report_parasitic_annotation -report_unannotated]
set section ""
set found {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> drivers section]} {
        dict set found $section $drivers
        continue
    }
    if {$section ne "" && [regexp {^ +(\S+)$} $line -> name]} {
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "parasitics: unparsed driver '$name'"
            continue
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            dict incr found dangling
            continue
        }
        set owner top
        regexp {^(u_bank[0-3])/} $name -> owner
        dict lappend missing $owner "$section $name"
        continue
    }
    fail "parasitics: unparsed line '$line'"
}
if {![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]} {
    fail "parasitics: no annotation count in report_parasitic_annotation"
}
puts $report "\nParasitic annotation: [dict get $found unannotated] drivers without parasitics, [dict get $found {partially unannotated}] in part, [expr {[dict exists $found dangling] ? [dict get $found dangling] : 0}] of them without load"
foreach owner [concat top $banks] {
    set names [expr {[info exists missing] && [dict exists $missing $owner] ? [dict get $missing $owner] : {}}]
    puts $report [format "  %-8s %6d drivers with missing parasitics" $owner [llength $names]]
    if {![llength $names]} continue
    if {$owner eq "top" && $development} {
        note "parasitics: [llength $names] top drivers without parasitics, accepted in a development run"
        continue
    }
    fail "parasitics: [llength $names] drivers of $owner without parasitics, first [lindex $names 0]"
}
note "parasitics: [dict get $found unannotated] drivers unannotated, [dict get $found {partially unannotated}] in part"

# Stop at endpoints that no constraint times. The timer repeats its warning
# on nets without parasitics here, which the count above has judged.
set text [capture check_setup -verbose -unconstrained_endpoints]
set text [string trim [join [lsearch -all -inline -not -regexp [split $text \n] {^\[WARNING STA-3366\]}] \n]]
if {$text ne ""} {
    foreach line [lrange [split $text \n] 0 19] {
        puts "  $line"
    }
    fail "constraints: unconstrained endpoints ([llength [split $text \n]] lines from check_setup)"
}
puts $report "\ncheck_setup -unconstrained_endpoints: [expr {$text eq "" ? "clean" : $text}]"

# Group the paths inside one bank and across a bank's pins. The top's own
# paths stay in the clock groups.
set boundary_pins {}
foreach bank $banks {
    group_path -name bank -from [get_cells $bank/*] -to [get_cells $bank/*]
    set boundary_pins [concat $boundary_pins [get_pins -of_objects [get_cells $bank] -filter "name != clk"]]
}
group_path -name crossing -through $boundary_pins

# Classify a path by its ends
proc kind_of {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set from top
    set to top
    regexp {^(u_bank[0-3])/} $start -> from
    regexp {^(u_bank[0-3])/} $end -> to
    if {$from eq "top" && $to eq "top"} {
        return top
    }
    if {$from eq $to} {
        return bank
    }
    return crossing
}

# Find the paths of a query
proc paths_of {side query} {
    set delay [dict get {setup max hold min} $side]
    find_timing_paths {*}$query -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
}
proc worst_of {side query} {
    set delay [dict get {setup max hold min} $side]
    set worst ""
    foreach path_end [find_timing_paths {*}$query -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# Record a group's slack
set summary {}
proc record {group side worst violating {tns ""}} {
    if {$worst eq ""} {
        fail "$group $side: no timed path"
        return
    }
    lappend ::summary [format "%s %s %s %s %.1f %d" $::mode $::corner $group $side $worst $violating]
    set line [format "%-16s %-5s worst %8.1f ps  violating %6d" $group $side $worst $violating]
    if {$tns ne ""} {
        append line [format "  tns %10.1f ps" $tns]
    }
    note $line
    puts $::report "  $line"
    if {$worst < 0} {
        fail "$group $side: worst slack [format %.1f $worst] ps at $violating endpoints"
    }
}

# Report slack by kind of path
puts $report "\nSlack by kind of path"
foreach side {setup hold} {
    foreach kind {bank crossing top} {
        set kind_worst($kind) ""
        set kind_violating($kind) 0
        set kind_tns($kind) 0.0
        set kind_paths($kind) {}
    }
    foreach path_end [find_timing_paths -path_delay [dict get {setup max hold min} $side] -group_path_count 3 -endpoint_path_count 1] {
        set kind [kind_of $path_end]
        set slack [get_property $path_end slack]
        lappend kind_paths($kind) [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        if {$kind_worst($kind) eq "" || $slack < $kind_worst($kind)} {
            set kind_worst($kind) $slack
        }
    }
    foreach path_end [paths_of $side {}] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set kind [kind_of $path_end]
        incr kind_violating($kind)
        set kind_tns($kind) [expr {$kind_tns($kind) + $slack}]
    }
    foreach kind {bank crossing top} {
        record $kind $side $kind_worst($kind) $kind_violating($kind) $kind_tns($kind)
        set worst_paths($side,$kind) [lrange [lsort -real -index 0 $kind_paths($kind)] 0 2]
    }
}

# Report slack inside each bank instance
puts $report "\nSlack inside each bank instance"
foreach bank $banks {
    foreach side {setup hold} {
        set query [list -path_group bank -to [get_cells $bank/*]]
        set violating_ends [llength [lmap path_end [paths_of $side $query] {expr {[get_property $path_end slack] < 0 ? 1 : [continue]}}]]
        record ${bank}_inside $side [worst_of $side $query] $violating_ends
    }
}

# Split a bus into its inputs and outputs
proc bus_queries {ports_or_pins} {
    foreach object $ports_or_pins {
        if {[get_property $object direction] eq "input"} {
            lappend sources $object
        } else {
            lappend sinks $object
        }
    }
    return [list [expr {[info exists sources] ? $sources : {}}] [expr {[info exists sinks] ? $sinks : {}}]]
}
set buses [list \
    l2_request [get_ports -quiet l2_req_*] \
    l2_response [get_ports -quiet l2_rsp_*] \
    sch_miss [get_ports -quiet sch_miss_*] \
    sch_fill [get_ports -quiet sch_fill_*] \
    sch_evict [get_ports -quiet sch_evict_*] \
    passing [get_ports -quiet pass_*] \
    axil [get_ports -quiet s_axil_*]]
foreach bank $banks {
    lappend buses ${bank}_command [get_pins -quiet -filter "direction == input" $bank/cmd_*]
    lappend buses ${bank}_return [concat [get_pins -quiet $bank/ret_*] [get_pins -quiet $bank/cmd_credit]]
}
# Report slack by bus, from its inputs and to its outputs
puts $report "\nSlack by bus, paths from its inputs and to its outputs"
foreach {bus objects} $buses {
    if {![llength $objects]} {
        fail "$bus: no port or pin matches"
        continue
    }
    lassign [bus_queries $objects] sources sinks
    set is_pin [expr {[string match u_bank* $bus]}]
    set queries {}
    if {[llength $sources]} {
        lappend queries [list [expr {$is_pin ? "-through" : "-from"}] $sources]
    }
    if {[llength $sinks]} {
        lappend queries [list [expr {$is_pin ? "-through" : "-to"}] $sinks]
    }
    foreach side {setup hold} {
        set worst ""
        set violating_ends {}
        foreach query $queries {
            set slack [worst_of $side $query]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
            foreach path_end [paths_of $side $query] {
                if {[get_property $path_end slack] < 0} {
                    dict set violating_ends [get_full_name [get_property $path_end endpoint]] 1
                }
            }
        }
        record $bus $side $worst [dict size $violating_ends]
    }
}

# Find the clock pin of a register
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] 0]
}

# Count clock pins, with their least, greatest and mean late arrival
proc arrivals {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {![llength $times]} {
        return {0 0 0 0}
    }
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Compare clock arrivals at the port registers of each group
puts $report "\nClock arrival at the port registers (late, ps), limit on the spread $port_skew_limit ps"
puts $report [format "  %-8s %-7s %6s %8s %8s %8s" group side count min max spread]
foreach {group pattern} {l2 l2_* sch sch_* pass pass_* axil s_axil_*} {
    set pins {}
    foreach {side direction} {input input output output} {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            fail "port registers: no $direction port matches $pattern"
            continue
        }
        set side_pins {}
        if {$side eq "input"} {
            foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
                set pin [get_property $path_end endpoint_clock_pin]
                if {$pin ne "" && [get_property $pin is_register_clock]} {
                    dict set side_pins [get_full_name $pin] $pin
                }
            }
        } else {
            foreach path_end [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 4] {
                set pin [clock_pin_of [get_property $path_end startpoint]]
                if {$pin ne ""} {
                    dict set side_pins [get_full_name $pin] $pin
                }
            }
        }
        lassign [arrivals [dict values $side_pins]] count low high
        puts $report [format "  %-8s %-7s %6d %8.1f %8.1f %8.1f" $group $side $count $low $high [expr {$high - $low}]]
        set pins [dict merge $pins $side_pins]
    }
    lassign [arrivals [dict values $pins]] count low high
    set spread [expr {$high - $low}]
    puts $report [format "  %-8s %-7s %6d %8.1f %8.1f %8.1f" $group both $count $low $high $spread]
    note [format "port registers %-4s %5d, late arrival %.1f to %.1f ps, spread %.1f ps" $group $count $low $high $spread]
    if {!$count} {
        fail "port registers: no register on the paths of $pattern"
    } elseif {$spread > $port_skew_limit} {
        fail [format "port registers %s: spread %.1f ps over the limit of %d ps" $group $spread $port_skew_limit]
    }
}

# Find where a path enters and leaves a bank
proc first_point_in {path_end prefix} {
    foreach point [get_property $path_end points] {
        if {[string match $prefix/* [get_full_name [get_property $point pin]]]} {
            return $point
        }
    }
    return ""
}
proc last_point_in {path_end prefix} {
    set found ""
    foreach point [get_property $path_end points] {
        if {[string match $prefix/* [get_full_name [get_property $point pin]]]} {
            set found $point
        }
    }
    return $found
}
# Measure clock arrival and budget use at each bank's pins. The delay
# outside a bank counts from the mean arrival at its registers, up to the
# first cell inside it for an input and from the last cell inside it for an
# output, so it includes the bank's own wire to that cell. As in the timer,
# an input counts from the late arrival for setup and the early one for hold,
# and an output the other way round.
set period [get_property [get_clocks clk] period]
puts $report "\nClock arrival across the bank pins (late, ps), limit $boundary_skew_limit ps"
puts $report [format "  %-8s %-7s %6s %8s %8s %6s %8s %8s %9s %9s" bank side top min max bank min max "top-bank" "worst"]
set budget_lines {}
foreach bank $banks {
    # Average the bank's register arrivals, without its SRAMs, as the budgets do
    set registers {}
    foreach pin [get_pins -of_objects [get_cells $bank/*] -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
        lappend registers $pin
    }
    set late_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] / [llength $registers]}]
    set early_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_min_rise}]] / [llength $registers]}]

    foreach {patterns direction} $bank_groups($mode) {
        set pins {}
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet -filter "direction == $direction" $bank/$pattern]]
        }
        if {![llength $pins]} {
            fail "$bank budgets: no $direction pin matches $patterns"
            continue
        }

        # Take the group's budget from the file, which must give every pin of the group the same one
        set budgets [lsort -unique [lmap pin $pins {pin_budget $pin $direction}]]
        if {[llength $budgets] != 1 || [lindex $budgets 0] eq ""} {
            fail "$bank budgets: the pins $patterns have the budgets {$budgets} in $budget_file, not one"
            continue
        }
        set budget [lindex $budgets 0]
        set top_pins {}
        set bank_pins {}
        set used_late ""
        set used_early ""
        set data_late ""
        foreach side {setup hold} {
            set delay [dict get {setup max hold min} $side]
            foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4] {
                set launch [clock_pin_of [get_property $path_end startpoint]]
                set capture [get_property $path_end endpoint_clock_pin]
                if {$direction eq "input"} {
                    set outside $launch
                    set inside $capture
                    set point [first_point_in $path_end $bank]
                    if {$point eq ""} continue
                    set arrival [get_property $point arrival]
                    if {$side eq "setup"} {
                        set used [expr {$arrival - $late_mean}]
                    } else {
                        set used [expr {$arrival - $early_mean}]
                    }
                } else {
                    set outside $capture
                    set inside $launch
                    set point [last_point_in $path_end $bank]
                    if {$point eq ""} continue
                    set required [get_property $point required]
                    if {$side eq "setup"} {
                        set used [expr {$period + $early_mean - $setup_uncertainty - $required}]
                    } else {
                        set used [expr {$late_mean + $hold_uncertainty - $required}]
                    }
                }
                if {$side eq "setup" && ($used_late eq "" || $used > $used_late)} {
                    set used_late $used
                }

                # Take the top clock's offset from the bank's mean out of the
                # late delay, which leaves the data path that the budget must
                # hold beside the skew allowance
                if {$side eq "setup" && $outside ne "" && ![string match $bank/* [get_full_name $outside]]} {
                    if {$direction eq "input"} {
                        set data [expr {$used - ([get_property $outside arrival_max_rise] - $late_mean)}]
                    } else {
                        set data [expr {$used + ([get_property $outside arrival_min_rise] - $early_mean)}]
                    }
                    if {$data_late eq "" || $data > $data_late} {
                        set data_late $data
                    }
                }
                if {$side eq "hold" && ($used_early eq "" || $used < $used_early)} {
                    set used_early $used
                }
                if {$outside ne "" && [get_property $outside is_register_clock] && ![string match $bank/* [get_full_name $outside]]} {
                    dict set top_pins [get_full_name $outside] $outside
                }
                if {$inside ne "" && [get_property $inside is_register_clock]} {
                    dict set bank_pins [get_full_name $inside] $inside
                }
            }
        }
        if {![dict size $top_pins] || ![dict size $bank_pins]} {
            fail "$bank $direction pins [join $patterns]: no register found on either side"
            continue
        }

        # Compare each top register with the mean arrival at all the bank's
        # registers, from which the budgets count
        lassign [arrivals [dict values $top_pins]] top_count top_low top_high
        lassign [arrivals [dict values $bank_pins]] bank_count bank_low bank_high
        set bank_mean $late_mean
        set difference_low [expr {$top_low - $bank_mean}]
        set difference_high [expr {$top_high - $bank_mean}]
        set worst [expr {max(abs($difference_low), abs($difference_high))}]
        set side_name [expr {$direction eq "input" ? "into" : "out of"}]
        puts $report [format "  %-8s %-7s %6d %8.1f %8.1f %6d %8.1f %8.1f %+9.1f %9.1f  (%s)" $bank [expr {$direction eq "input" ? "in" : "out"}] $top_count $top_low $top_high $bank_count $bank_low $bank_high [expr {($top_low + $top_high) / 2 - $bank_mean}] $worst [join $patterns]]
        note [format "%s %s: top registers %.1f to %.1f ps, bank registers %.1f to %.1f ps (mean %.1f), worst difference %.1f ps" $bank [join $patterns] $top_low $top_high $bank_low $bank_high $bank_mean $worst]
        if {$worst > $boundary_skew_limit} {
            fail [format "%s clock arrival %s %s: top registers up to %.1f ps from the bank's, over the limit of %d ps" $bank $side_name [join $patterns] $worst $boundary_skew_limit]
        }

        # Check the budget used outside the bank
        set data_text [expr {$data_late eq "" ? "-" : [format %.1f $data_late]}]
        lappend budget_lines [format "  %-8s %-6s %-62s %8.1f %8s %8d %8.1f %8d" $bank $direction [join $patterns] $used_late $data_text $budget $used_early 0]
        if {$used_late ne "" && $used_late > $budget} {
            fail [format "%s budget: %s %s uses %.1f ps of %d" $bank $direction [join $patterns] $used_late $budget]
        }
        if {$used_early ne "" && $used_early < 0} {
            fail [format "%s budget: %s %s has a shortest outside delay of %.1f ps, under 0" $bank $direction [join $patterns] $used_early]
        }
    }
    puts $report [format "  %-8s mean late arrival at its own %d registers %.1f ps, early %.1f ps" $bank [llength $registers] $late_mean $early_mean]
}

# Report the budgets used
puts $report "\nBank port budgets used (ps): late delay outside against the budget, the same without the top clock's offset from the bank's mean (data), early delay outside against 0"
puts $report [format "  %-8s %-6s %-62s %8s %8s %8s %8s %8s" bank side pins late data budget early least]
foreach line $budget_lines {
    puts $report $line
}

# Report the worst paths of each kind
puts $report "\nWorst paths"
foreach side {setup hold} {
    foreach kind {bank crossing top} {
        foreach entry $worst_paths($side,$kind) {
            lassign $entry slack start end
            set from [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
            set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
            puts $report "\n$side, $kind"
            puts $report [capture report_checks {*}$from -to $to -path_delay [dict get {setup max hold min} $side] -fields {slew cap fanout} -digits 1]
        }
    }
}

# Write the summary and the verdict
set summary_file [open $summary_path w]
puts $summary_file [join [concat $reference_lines $summary] \n]
close $summary_file
set elapsed [expr {[clock seconds] - $started}]
puts $report "\n[llength $failures] failures, $elapsed s"
foreach text $failures {
    puts $report "FAIL $text"
}
close $report
note "wrote $summary_path and $report_path after $elapsed s"
if {$development} {
    if {$top_parasitics} {
        puts "flat: not signed: development inputs ($top_netlist, $top_spef)"
    } else {
        puts "flat: not signed: no top parasitics"
    }
}
if {[llength $failures]} {
    puts "flat: FAIL, [llength $failures] failures in $mode $corner"
    exit 1
}
if {$development} {
    exit 0
}
puts "flat: PASS $mode $corner"
