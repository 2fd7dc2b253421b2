# Routing again around violations and changed cells

# Note each cell's master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Legalize the cells added or resized to another width since the places
# noted, around all others, which stay put
proc legalize_changes {before} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [[$db findMaster [lindex [dict get $before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Destroy the wires of every net of a cell added, resized or moved since the
# places noted, and return the counts of those cells and of the cells only
# swapped to another threshold in place, which keep their layout and wires
proc destroy_changed_wires {before} {
    set touched 0
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name]} {
            set was [dict get $before $name]
            if {$was eq $now} continue
            if {[regsub {_ASAP7_75t_(R|L|SL)$} [lindex $was 0] {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] {}]
                    && [lrange $was 1 2] eq [lrange $now 1 2]} {
                incr swapped
                continue
            }
        }
        incr touched
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return [list $touched $swapped]
}

# List the areas of the violations in a report of the detailed router, each
# grown by a margin in um
proc violation_boxes {report margin} {
    set file [open $report]
    set boxes {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        }
    }
    close $file
    return $boxes
}

# Check the whole layout and route again, at most the given number of rounds,
# the nets of every violation and every net of the cells within 2 um of one,
# and return the violations left. The nets keep their global routes: routed
# afresh by the global router, a knot of 36 violations at the passing bus's
# north station grew to over 1,000. Banks are no such cells: a knot beside a
# bank's edge took all the bank's nets with it, and the router brought its
# command inputs back with detours of up to 240 um, over their slew limit.
# Each net is held to its length before the round or, if shorter, its
# length in the lengths given, a tenth and 5 um on top: without that, nets
# through the knot came back up to 106 um longer, over their slew limit, and
# the slow corner lost 28 ps.
proc reroute_violations {report rounds lengths} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    detailed_route -check_only -output_drc $report
    set violations [count_violations $report]
    for {set round 1} {$violations && $round <= $rounds} {incr round} {
        set nets [dict create]
        foreach name [violation_nets $report] {
            dict set nets $name 1
        }
        set boxes [violation_boxes $report 2.0]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x1 [expr {[$box xMin] / double($dbu)}]
            set y1 [expr {[$box yMin] / double($dbu)}]
            set x2 [expr {[$box xMax] / double($dbu)}]
            set y2 [expr {[$box yMax] / double($dbu)}]
            foreach area $boxes {
                lassign $area left bottom right top
                if {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] 1
                        }
                    }
                    break
                }
            }
        }
        puts "route: $violations violations in the check, routing [dict size $nets] nets again"
        remove_fillers
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set length [expr {[$wire getLength] / double($dbu)}]
                if {[dict exists $lengths $name]} {
                    set length [tcl::mathfunc::min $length [dict get $lengths $name]]
                }
                hold_length $name $length 0.1 5.0
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $report.route -droute_end_iter 64 -verbose 1
        filler_placement $::filler_masters
        global_connect
        detailed_route -check_only -output_drc $report
        set violations [count_violations $report]
    }
    return $violations
}

# Hold a net to the length given in um, with the share and the microns given
# on top, through the router's hook
proc hold_length {name length share extra} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "eco: net $name matches [llength $net] nets of the timer"
    }
    hold_net_length $net [format %.1f [expr {$length * (1.0 + $share) + $extra}]]
}

# Note the routed length in um of every signal net that has wires
proc net_lengths {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set lengths [$net getName] [expr {[$wire getLength] / double($dbu)}]
        }
    }
    return $lengths
}

# Hold every net noted in the lengths given that has no wires now to its
# length then, with the share and the microns given on top, and return the
# number held. Nets of changed cells came back from the route of the changed
# nets up to 69 um longer, over their slew limit.
proc hold_unwired_lengths {lengths share extra} {
    set block [ord::get_db_block]
    set count 0
    dict for {name length} $lengths {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
        hold_length $name $length $share $extra
        incr count
    }
    return $count
}

# Hold each net into a bank's input to its routed length, with the share and
# the microns given on top, so that no route of the stage takes it round a
# knot. Rerouted round one at the passing bus's north station, such nets came
# back up to 240 um longer, over the bank pins' slew limit. Returns the
# number of nets held.
proc hold_bank_input_lengths {share extra} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set into 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
                set into 1
                break
            }
        }
        if {!$into} continue
        hold_length [$net getName] [expr {[$wire getLength] / double($dbu)}] $share $extra
        incr count
    }
    return $count
}

# Read a patch list of cells and the masters they take: one cell and master
# a line, then a free note; lines from # on are comments. Returns the pairs.
proc read_patch {path} {
    set pairs {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        regsub {#.*$} $line {} line
        if {[string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        set inst [[ord::get_db_block] findInst [lindex $fields 0]]
        if {[llength $fields] < 2 || $inst eq "NULL" || [[ord::get_db] findMaster [lindex $fields 1]] eq "NULL"} {
            close $file
            error "eco: $path:$number: cannot read '$line'"
        }
        lappend pairs [lindex $fields 0] [lindex $fields 1]
    }
    close $file
    return $pairs
}
