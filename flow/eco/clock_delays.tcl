# Clock delays at register leaves

# Read clock windows: clock pin, then its late arrival and the earliest and
# latest arrival that it may take at the slow corner, the same three at the
# fast corner, in ps, and whether the ECO delays the pin or keeps it in place.
# Returns a dictionary of pin name to its windows, slow then fast, and its
# action.
proc read_clock_plan {path} {
    set windows [dict create]
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 8 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 6]]
                || [lindex $line 7] ni {delay keep}} {
            close $file
            error "eco: $path:$number: cannot read '$line'"
        }
        lassign $line name arrival low high fast_arrival fast_low fast_high action
        dict set windows $name [list $low $high $fast_low $fast_high $action]
    }
    close $file
    return $windows
}

# Late arrival of the rising clock at a pin at one corner, in ps. The pin's
# own arrival property gives the worst over both corners.
proc clock_arrival {pin corner} {
    utl::redirectStringBegin
    set status [catch {report_arrival -scene $corner -digits 2 $pin} message]
    set text [utl::redirectStringEnd]
    if {$status} {
        error $message
    }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "eco: no rising clock arrival at [get_full_name $pin] at the $corner corner in '$text'"
    }
    return $late
}

# Delay the planned clock pins of each leaf net through one buffer placed
# among them. The leaf's driver loses those loads and speeds up, so a pin kept
# on it that then arrives before its window at either corner moves onto the
# buffer too. The split leaves' extracted wires still reach the pins that
# left, so they are timed on estimates: the extraction given is read back
# without them, from a copy written to the path given. Before routing, with
# no extraction, both paths are empty and every wire is estimated. The
# buffers are named after the prefix given. Returns the buffers added, each
# with the pins it clocks and the planned pins left on its leaf.
proc delay_clock_pins {windows masters spef leaves_spef {prefix eco_clock}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set leaves [dict create]
    dict for {name window} $windows {
        if {[lindex $window 4] ne "delay"} continue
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
        set kept {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            if {[dict exists $windows [get_full_name $pin]] && $pin ni $pins} {
                lappend kept $pin
            }
        }
        set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
        set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $masters 0] -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        lappend buffers [list $buffer $pins $kept]
    }
    if {$spef ne ""} {
        set list_path [file rootname $leaves_spef].nets
        set file [open $list_path w]
        puts $file [join [dict keys $leaves] "\n"]
        close $file
        puts [exec python3 flow/eco/spef_drop.py $spef $list_path $leaves_spef]
    }
    read_leaf_parasitics $leaves_spef

    # Move the kept pins that now arrive early onto their leaf's buffer
    set moved 0
    set result {}
    foreach entry $buffers {
        lassign $entry buffer pins kept
        set output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        set still {}
        foreach pin $kept {
            lassign [dict get $windows [get_full_name $pin]] low high fast_low fast_high
            if {[clock_arrival $pin slow] >= $low && [clock_arrival $pin fast] >= $fast_low} {
                lappend still $pin
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $output
            lappend pins $pin
            incr moved
        }
        lappend result [list $buffer $pins $still]
    }
    if {$moved} {
        read_leaf_parasitics $leaves_spef
    }
    puts "eco: $moved kept clock pins moved onto their leaf's new buffer"
    return $result
}

# Estimate every wire, then read back the extraction without the split
# leaves, where one is given
proc read_leaf_parasitics {leaves_spef} {
    estimate_parasitics -placement
    if {$leaves_spef ne ""} {
        read_spef $leaves_spef
        check_spef_nets $leaves_spef
    }
}

# Smallest margin, in ps, of a set of clock pins inside their windows at both
# corners. Negative where a pin lies outside.
proc window_margin {pins windows} {
    set margin INF
    foreach pin $pins {
        lassign [dict get $windows [get_full_name $pin]] low high fast_low fast_high
        set slow [clock_arrival $pin slow]
        set fast [clock_arrival $pin fast]
        foreach value [list [expr {$slow - $low}] [expr {$high - $slow}] [expr {$fast - $fast_low}] [expr {$fast_high - $fast}]] {
            if {$margin eq "INF" || $value < $margin} {
                set margin $value
            }
        }
    }
    return $margin
}

# Give each buffer the master that leaves its pins deepest inside their
# windows at both corners, since routing moves an arrival by a few ps from
# the estimate, among the masters that keep the slew at its pins within the
# limit given, in ps at the slow corner. The sign-off limit of 60 ps holds at
# the typical corner, where a slew is about 0.65 of the slow corner's. A
# buffer whose best master leaves a pin outside stays if it misses by no more
# than the slack given, in ps, and is taken out otherwise. A pin kept on the
# leaf that arrives before its window once the buffer has its master moves
# onto the buffer, which is then fitted again: the leaf's driver speeds up as
# its loads leave, and routed leaves put such pins up to 9 ps before their
# windows. Pins kept on the leaf are reported where they still lie outside.
# The extraction given is read back after each move. Returns the number of
# buffers outside their windows and the number taken out.
proc fit_clock_delays {buffers windows masters slack slew_limit leaves_spef} {
    set block [ord::get_db_block]
    set misses 0
    set removed 0
    set kept_outside 0
    set moved 0
    foreach entry $buffers {
        lassign $entry buffer pins kept
        for {set round 0} {$round < 3} {incr round} {
            set best {}
            foreach master $masters {
                replace_cell $buffer $master
                set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
                if {$slew > $slew_limit && $master ne [lindex $masters 0]} continue
                set margin [window_margin $pins $windows]
                if {![llength $best] || $margin > [lindex $best 0]} {
                    set best [list $margin $master]
                }
            }
            lassign $best margin master
            replace_cell $buffer $master
            set early {}
            set still {}
            foreach pin $kept {
                lassign [dict get $windows [get_full_name $pin]] low high fast_low fast_high
                if {[clock_arrival $pin slow] < $low || [clock_arrival $pin fast] < $fast_low} {
                    lappend early $pin
                } else {
                    lappend still $pin
                }
            }
            if {![llength $early] || $round == 2} break
            set output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
            foreach pin $early {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $output
                lappend pins $pin
                incr moved
            }
            set kept $still
            read_leaf_parasitics $leaves_spef
        }
        if {$margin < -$slack} {
            puts [format "eco: %s would clock %d pins %.1f ps outside their windows, taken out" [get_full_name $buffer] [llength $pins] [expr {-$margin}]]
            remove_clock_buffer $buffer
            incr removed
            continue
        }
        if {$margin < 0} {
            incr misses
            puts [format "eco: %s (%s) clocks %d pins up to %.1f ps outside their windows" [get_full_name $buffer] $master [llength $pins] [expr {-$margin}]]
        }
        if {[llength $kept] && [window_margin $kept $windows] < 0} {
            incr kept_outside
            puts [format "eco: %s leaves pins on its leaf up to %.1f ps outside their windows" [get_full_name $buffer] [expr {-[window_margin $kept $windows]}]]
        }
    }
    puts "eco: $moved early kept clock pins moved onto their leaf's buffer after fitting"
    puts "eco: $kept_outside leaves with kept pins outside their windows"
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
