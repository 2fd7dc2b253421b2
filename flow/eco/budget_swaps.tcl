# Threshold swaps on the top's side of the paths that use too much of a bank
# pin group's budget, found by flat timing of the top with its four banks

# Read the settings: the corner, the top's netlist and parasitics, the bank's,
# the file to write the swaps to, and the margin kept inside each budget in
# ps. The late side counts at the slow corner and the early side at the fast.
set corner $::env(SWAP_CORNER)
set top_netlist $::env(SWAP_TOP_NETLIST)
set top_spef $::env(SWAP_TOP_SPEF)
set bank_netlist $::env(SWAP_BANK_NETLIST)
set bank_spef $::env(SWAP_BANK_SPEF)
set swaps_path $::env(SWAP_OUT)
set margin $::env(SWAP_MARGIN)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set side [dict get {slow setup fast hold} $corner]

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

# Read the parasitics, the functional constraints, and the derate that flat
# timing puts on the banks' data SRAMs
foreach bank $banks {
    read_spef -path $bank $bank_spef
    check_spef_nets $bank_spef $bank
}
set ::clock_tree_built 1
read_sdc constraints/clb_top.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
read_spef $top_spef
check_spef_nets $top_spef

# The paths that leave less than the margin inside their group's budget, each
# with the amount it lacks and its top cells, and each group's worst lack
proc short_paths {} {
    set found {}
    set worst [dict create]
    foreach bank $::banks {
        lassign [bank_means $bank] late_mean early_mean
        foreach {patterns direction} $::budget_groups {
            lassign [group_budget $bank $patterns $direction] pins budget
            set key "$bank [join $patterns]"
            foreach path_end [find_timing_paths -through $pins -path_delay [dict get {setup max hold min} $::side] -group_path_count 1000000 -endpoint_path_count 4] {
                set use [path_use $path_end $bank $direction $::side $late_mean $early_mean]
                if {$use eq ""} continue
                lassign $use used register cells
                set lack [expr {$::side eq "setup" ? $used - ($budget - $::margin) : $::margin - $used}]
                if {![dict exists $worst $key] || $lack > [dict get $worst $key]} {
                    dict set worst $key $lack
                }
                if {$lack > 0} {
                    lappend found [list $lack $cells]
                }
            }
        }
    }
    return [list $found $worst]
}

# Swap each top cell of the short paths one threshold step, faster on the late
# side and slower on the early side, and time again, at most four rounds. A
# cell swaps once a round however many paths it is on. A round that leaves the
# paths as short as before in all is taken back, and ends the swaps: a path
# from a bank output straight into a top register has no cell to swap.
proc total_lack {found} {
    return [tcl::mathop::+ 0.0 {*}[lmap entry $found {lindex $entry 0}]]
}
set steps [dict get {setup {R L L SL} hold {SL L L R}} $side]
set swaps [dict create]
lassign [short_paths] found worst
for {set round 1} {$round <= 4} {incr round} {
    puts [format "budgets: round %d, %d paths within %.1f ps of a budget at the %s corner, %.1f ps short in all" $round [llength $found] $margin $corner [total_lack $found]]
    if {![llength $found]} break
    set chosen [dict create]
    foreach entry $found {
        foreach instance [lindex $entry 1] {
            set name [get_full_name $instance]
            if {[dict exists $chosen $name]} continue
            if {![regexp {^(\w+_ASAP7_75t_)(R|L|SL)$} [get_property $instance ref_name] -> stem flavour]} continue
            if {![dict exists $steps $flavour]} continue
            set target [lindex [get_lib_cells -quiet */$stem[dict get $steps $flavour]] 0]
            if {$target ne ""} {
                dict set chosen $name [list $instance $target]
            }
        }
    }
    if {![dict size $chosen]} {
        puts "budgets: no cell left to swap on those paths"
        break
    }
    set before [total_lack $found]
    set previous [dict create]
    dict for {name entry} $chosen {
        lassign $entry instance target
        dict set previous $name [list $instance [lindex [get_lib_cells */[get_property $instance ref_name]] 0] [expr {[dict exists $swaps $name] ? [dict get $swaps $name] : ""}]]
        replace_cell $instance $target
        dict set swaps $name [get_name $target]
    }
    lassign [short_paths] found worst
    if {[total_lack $found] > $before - 0.1} {
        dict for {name entry} $previous {
            lassign $entry instance master swapped
            replace_cell $instance $master
            if {$swapped eq ""} {
                dict unset swaps $name
            } else {
                dict set swaps $name $swapped
            }
        }
        lassign [short_paths] found worst
        puts "budgets: the [dict size $chosen] swaps of round $round left the paths as short, taken back"
        break
    }
    puts "budgets: [dict size $chosen] cells swapped in round $round"
}

# Report each group that still lacks room, and write the swaps
dict for {key lack} $worst {
    if {$lack > 0} {
        puts [format "budgets: %s still %.1f ps short of its budget less %.1f ps at the %s corner" $key $lack $margin $corner]
    }
}
set file [open $swaps_path w]
puts $file "# Threshold swaps for the bank pin groups' budgets at the $corner corner, written by flow/eco/budget_swaps.tcl"
dict for {name target} $swaps {
    puts $file "$name $target"
}
close $file
puts "budgets: [dict size $swaps] cells to swap at the $corner corner, [llength $found] paths still short"
