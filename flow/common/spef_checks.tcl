# Parasitics checks

# List the nets of a SPEF, spelled as the timer spells them
proc spef_net_names {spef} {
    set file [open $spef]
    set divider /
    set in_map 0
    set index {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            set in_map 0
            if {[dict exists $index $name]} {
                set name [dict get $index $name]
            }
            lappend names $name
        } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> number name]} {
            dict set index $number $name
        } elseif {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } else {
            set in_map 0
            regexp {^\*DIVIDER\s+(\S)} $line -> divider
        }
    }
    close $file
    return [lmap name $names {timer_name $name $divider}]
}

# Spell a SPEF name as the timer does: the divider becomes /, and only the
# escapes of a divider, a bracket or a backslash stay
proc timer_name {name divider} {
    if {[string first \\ $name] < 0 && $divider eq "/"} {
        return $name
    }
    set spelled ""
    for {set at 0} {$at < [string length $name]} {incr at} {
        set character [string index $name $at]
        if {$character eq "\\"} {
            incr at
            set next [string index $name $at]
            if {$next eq $divider} {
                append spelled \\/
            } elseif {$next in {[ ] \\}} {
                append spelled \\$next
            } else {
                append spelled $next
            }
        } elseif {$character eq $divider} {
            append spelled /
        } else {
            append spelled $character
        }
    }
    return $spelled
}

# Stop on a net of a SPEF that the design lacks. read_spef only warns and
# leaves the net of the design without parasitics. A block's SPEF read with
# -path names its instance.
proc check_spef_nets {spef {instance ""}} {
    set names [spef_net_names $spef]
    if {![llength $names]} {
        error "parasitics: $spef holds no net"
    }
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]
    set missing {}
    foreach name $names {
        if {![llength [get_nets -quiet $prefix$name]]} {
            lappend missing $prefix$name
        }
    }
    if {[llength $missing]} {
        foreach name [lrange $missing 0 9] {
            puts "  not in the design: $name"
        }
        error "parasitics: nets of $spef not in the design: [llength $missing] of [llength $names], first [lindex $missing 0]"
    }
    puts "check: all [llength $names] nets of $spef found in the design"
}

# Stop on a routed net whose driver has no parasitics, or parasitics that
# miss some of its pins
proc check_routed_parasitics {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set counts {}
    set section ""
    set missing {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> drivers section]} {
            dict set counts $section $drivers
            continue
        }
        if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> driver]} {
            error "parasitics: unparsed line '$line' of report_parasitic_annotation"
        }
        if {[llength [get_pins -quiet $driver]]} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
        } else {
            set net [get_nets -quiet -of_objects [get_ports -quiet $driver]]
        }
        if {![llength $net]} {
            error "parasitics: no net on the driver $driver"
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || $db_net eq ""} {
            error "parasitics: net [get_full_name $net] of $driver is not in the database"
        }
        if {[$db_net getWire] ne "NULL"} {
            lappend missing "$section [get_full_name $net]"
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
        error "parasitics: no driver count in report_parasitic_annotation"
    }
    if {[llength $missing]} {
        foreach entry [lrange $missing 0 9] {
            puts "  routed, $entry"
        }
        error "parasitics: routed nets without full parasitics: [llength $missing], first [lindex $missing 0]"
    }
    puts "check: every routed net annotated ([dict get $counts unannotated] unrouted drivers without parasitics)"
}
