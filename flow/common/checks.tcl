# Stage checks

# Take the warnings that the tool layer accepts
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
    puts "check: reading $file"
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "constraints: $file stopped: $message"
    }
    global accepted_setup_lines
    set warnings 0
    foreach line [split $log \n] {
        if {![regexp {^\[?(WARNING|ERROR|Warning|Error)} $line]} continue
        set known 0
        if {[info exists accepted_setup_lines]} {
            foreach pattern $accepted_setup_lines {
                if {[regexp $pattern $line]} {
                    set known 1
                }
            }
        }
        if {!$known} {
            incr warnings
        }
    }
    if {$warnings} {
        error "constraints: $file gave $warnings warnings"
    }
    puts "check: constraints read cleanly"
}

# Stop on unconstrained endpoints, missing port delays, unclocked registers and loops
proc check_constraints {} {
    global accepted_setup_lines
    puts "check: constraint coverage"
    utl::redirectStringBegin
    set clean [check_setup -verbose]
    set log [utl::redirectStringEnd]
    set gaps 0
    set accepted 0
    foreach line [split [string trim $log] \n] {
        set known 0
        if {[info exists accepted_setup_lines]} {
            foreach pattern $accepted_setup_lines {
                if {[regexp $pattern $line]} {
                    set known 1
                }
            }
        }
        if {$known} {
            puts "check: accepted by the tool layer: $line"
            incr accepted
        } else {
            puts $line
            incr gaps
        }
    }
    if {$gaps || (!$clean && !$accepted)} {
        error "constraints: check_setup found gaps"
    }
    puts "check: every endpoint constrained"
}

# Stop on a macro outside the core, off the manufacturing grid, unfixed or overlapping another
proc check_macros {} {
    puts "check: macro placement"
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    if {![llength $macros]} {
        error "macros: none found"
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "  $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "  $name is off the manufacturing grid"
            incr faults
        }
    }
    foreach a $macros {
        foreach b [lrange $macros [lsearch $macros $a]+1 end] {
            set one [$a getBBox]
            set two [$b getBBox]
            if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
                puts "  [$a getName] overlaps [$b getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "macros: $faults placement faults"
    }
    puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin left off its net, or a grid that does not reach every instance
proc check_supplies {args} {
    puts "check: supply connections"
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] has no net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "check: every supply pin on the grid"
}
