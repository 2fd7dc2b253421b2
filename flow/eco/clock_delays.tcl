# Clock delays at register leaves

# Read clock windows: clock pin, late arrival, and the earliest and latest
# arrival that the pin may take at the slow corner, in ps. Returns a
# dictionary of pin name to its window.
proc read_clock_plan {path} {
    set windows [dict create]
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]]} {
            close $file
            error "eco: $path:$number: cannot read '$line'"
        }
        lassign $line name arrival low high
        dict set windows $name [list $low $high]
    }
    close $file
    return $windows
}

# Delay the planned clock pins of each leaf net through one buffer placed
# among them, then step the buffer through the masters, fastest first, until
# every pin it clocks arrives inside its window. Returns the buffers added.
proc delay_clock_pins {windows masters} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set leaves [dict create]
    dict for {name window} $windows {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: no clock pin $name"
        }
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set buffers {}
    set index 0
    dict for {net pins} $leaves {
        incr index
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
        set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $masters 0] -location $location -buffer_name eco_clock_$index -net_name eco_clock_$index]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        lappend buffers [list $buffer $pins]
    }
    estimate_parasitics -placement
    return $buffers
}

# Step each buffer through the masters until its pins arrive inside their
# windows, and report the ones that cannot. A buffer that clocks its pins past
# their window even with the fastest master stays if it overshoots by no more
# than the slack given, in ps, and is taken out otherwise. Returns the number
# of buffers outside their windows and the number taken out.
proc fit_clock_delays {buffers windows masters slack} {
    set misses 0
    set removed 0
    foreach entry $buffers {
        lassign $entry buffer pins
        set low [tcl::mathfunc::max {*}[lmap pin $pins {lindex [dict get $windows [get_full_name $pin]] 0}]]
        set high [tcl::mathfunc::min {*}[lmap pin $pins {lindex [dict get $windows [get_full_name $pin]] 1}]]
        set fitted 0
        foreach master $masters {
            replace_cell $buffer $master
            set times [lmap pin $pins {get_property $pin arrival_max_rise}]
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            if {$latest > $high} {
                set fitted -1
                break
            }
            if {$earliest >= $low} {
                set fitted 1
                break
            }
        }
        if {$fitted == -1} {
            set index [lsearch $masters $master]
            if {$index > 0} {
                replace_cell $buffer [lindex $masters [expr {$index - 1}]]
            } elseif {$latest <= $high + $slack} {
                incr misses
                continue
            } else {
                set times [lmap pin $pins {get_property $pin arrival_max_rise}]
                puts [format "eco: %s would clock %d pins at %.1f to %.1f ps, past %.1f ps, taken out" [get_full_name $buffer] [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $high]
                remove_clock_buffer $buffer
                incr removed
                continue
            }
        }
        if {$fitted != 1} {
            incr misses
            set times [lmap pin $pins {get_property $pin arrival_max_rise}]
            puts [format "eco: %s clocks %d pins at %.1f to %.1f ps, window %.1f to %.1f ps" [get_full_name $buffer] [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $low $high]
        }
    }
    return [list $misses $removed]
}

# Take a buffer out again, its loads back on its input net
proc remove_clock_buffer {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $buffer]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay every bank's clock pin by the given amount at the slow corner,
# through one buffer beside the pin whose master is stepped until the pin
# arrives within 3 ps above its target. Returns the buffers added.
proc delay_bank_clocks {delay masters} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        set pin [get_pins [$inst getName]/clk]
        set start [get_property $pin arrival_max_rise]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name eco_bank_clock_[$inst getName]
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $masters 0] -location $location -buffer_name $name -net_name $name]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        set chosen [lindex $masters 0]
        foreach master $masters {
            replace_cell $buffer $master
            set added [expr {[get_property $pin arrival_max_rise] - $start}]
            if {$added > $delay + 3} break
            set chosen $master
            if {$added >= $delay} break
        }
        replace_cell $buffer $chosen
        set added [expr {[get_property $pin arrival_max_rise] - $start}]
        puts [format "eco: %s clock pin %.1f ps later through %s (target %.1f ps)" [$inst getName] $added $chosen $delay]
        lappend buffers $buffer
    }
    return $buffers
}
