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

# Swap each RVT delay cell to LVT where its output has less setup slack than
# the limit, in ps, and keep the swap only if the hold slack at its output
# stays at the floor or above. Hold repair padded some paths for a capture
# clock earlier than the one that the clock delays leave them. Returns the
# number of cells swapped.
proc swap_late_delay_cells {limit hold_floor} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(HB\dxp67_ASAP7_75t_)R$} [$master getName] -> stem]} continue
        set pin [get_pins -quiet "[$inst getName]/Y"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $limit} continue
        $inst swapMaster [$db findMaster ${stem}L]
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && $hold < $hold_floor} {
            $inst swapMaster $master
            continue
        }
        incr swapped
    }
    return $swapped
}

# Pins over their slew limit, from the timer's report
proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# Upsize the driver of each net with a pin over its slew limit to the next
# larger master of its family and flavour until the net clears. Hold repair
# slows drivers down, and one that then feeds a net to two banks breaks the
# banks' input limit. Returns the number of drivers resized.
proc mend_slew {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_property $driver instance]] [get_full_name $net]
        }
    }
    set resized 0
    dict for {name net} $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]} continue
        set family {}
        foreach library [$db getLibs] {
            foreach candidate [$library getMasters] {
                if {[regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" [$candidate getName]]} {
                    lappend family [list [expr {[$candidate getWidth] * [$candidate getHeight]}] [$candidate getName]]
                }
            }
        }
        set area [expr {[$master getWidth] * [$master getHeight]}]
        foreach entry [lsort -integer -index 0 $family] {
            lassign $entry size candidate
            if {$size <= $area} continue
            replace_cell [get_cells $name] $candidate
            set nets [lmap pin [slew_violators] {get_full_name [get_nets -of_objects [get_pins $pin]]}]
            if {$net ni $nets} break
        }
        puts "eco: $name resized from [$master getName] to [[$inst getMaster] getName] for the slew of $net"
        incr resized
    }
    return $resized
}

# Swap the driver of each net with a pin over its slew limit to the given
# flavour of its master, in place, and return the number swapped
proc swap_slew_drivers {to} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    set swapped 0
    foreach name [lsort -unique $drivers] {
        set master [get_property [get_cells $name] ref_name]
        set flavour [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_$to]
        if {$flavour eq $master || ![llength [get_lib_cells -quiet */$flavour]]} continue
        replace_cell [get_cells $name] $flavour
        puts "eco: $name swapped from $master to $flavour for slew"
        incr swapped
    }
    return $swapped
}
