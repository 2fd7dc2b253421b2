# Threshold swaps on late paths

# Swap each logic cell and buffer of the from flavour to the to flavour where
# an output has less setup slack than the limit, in ps, and repeat on the new
# timing. Delay cells, registers, clock gates and cells on clock nets keep
# their flavour. Returns the number of cells swapped.
proc swap_late_cells {limit from to} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
        set swaps {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp "^(\\w+_ASAP7_75t_)$from\$" $name -> stem]} continue
            if {[regexp {^(HB|SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} continue
            set late 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "INF" && $slack < $limit} {
                    set late 1
                }
            }
            if {$late && [$db findMaster "$stem$to"] ne "NULL"} {
                lappend swaps $inst "$stem$to"
            }
        }
        if {![llength $swaps]} break
        foreach {inst target} $swaps {
            $inst swapMaster [$db findMaster $target]
        }
        incr swapped [expr {[llength $swaps] / 2}]
    }
    return $swapped
}
