# Routing again around violations

# List the areas of the violations in a report of the detailed router, each
# grown by a margin in um
proc violation_boxes {report margin} {
    set file [open $report]
    set boxes {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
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
# north station grew to over 1,000.
proc reroute_violations {report rounds} {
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
