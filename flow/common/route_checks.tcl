# Router violations by net

# List the nets named in a violation report of the detailed router
proc violation_nets {report} {
    set file [open $report]
    set nets {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    }
    close $file
    return [lsort -unique $nets]
}

# Count the violations in a report of the detailed router
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Check the whole layout and route the nets of every violation again, at most
# the given number of rounds, and return the violations left
proc reroute_violations {report rounds} {
    set block [ord::get_db_block]
    detailed_route -check_only -output_drc $report
    set violations [count_violations $report]
    for {set round 1} {$violations && $round <= $rounds} {incr round} {
        set nets [violation_nets $report]
        puts "route: $violations violations in the check, routing [llength $nets] nets again"
        remove_fillers
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $report.route -droute_end_iter 8 -verbose 1
        filler_placement $::filler_masters
        global_connect
        detailed_route -check_only -output_drc $report
        set violations [count_violations $report]
    }
    return $violations
}
