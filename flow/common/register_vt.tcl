# Register threshold voltage by slack

# Repair slew and capacitance with the scan enable free. The functional
# constraints hold the enable at 0, and the timer then reads no slew on its
# nets, so that repair passes over them; sign-off reads the slew in both modes.
# The enable returns to its constant afterwards.
proc repair_design_scan_enable_free {port value} {
    unset_case_analysis [get_ports $port]
    repair_design
    set_case_analysis $value [get_ports $port]
}

# Swap each register of the from flavour to the to flavour where a path from
# its output or into its data or enable input has less setup slack than the
# limit, in ps. Synthesis maps registers in RVT, whose clock to output takes
# about 30 ps more than LVT's at the slow corner, and a clock gate's enable
# setup about 30 ps more. Returns the number of cells swapped.
proc swap_late_registers {limit from to} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp "^((SDF|DFF|ICG)\\w+_ASAP7_75t_)$from\$" $name -> stem]} continue
        set late 0
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || $pin_name in {CLK GCLK}} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet "[$inst getName]/$pin_name"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $limit} {
                set late 1
                break
            }
        }
        if {$late} {
            lappend swaps $inst "$stem$to"
        }
    }
    foreach {inst target} $swaps {
        set master [$db findMaster $target]
        if {$master eq "NULL"} {
            error "vt: no cell $target"
        }
        $inst swapMaster $master
    }
    return [expr {[llength $swaps] / 2}]
}
