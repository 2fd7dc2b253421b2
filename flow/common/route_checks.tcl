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
