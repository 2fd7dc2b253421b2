# Macro clock pins on the register tree

# Find the input net of the cell that drives a net, or NULL at a port
proc driver_input_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Stop unless the clock of every macro of the given masters arrives within the
# registers' window of arrivals, widened by the tolerance (in time units), through
# buffers and inverters alone. A macro on an unbalanced tree of its own, or behind
# a clock gate, fails. The clocks must be propagated and the wires estimated.
proc check_macro_clocks {masters tolerance} {
    puts "check: macro clock pins"
    set block [ord::get_db_block]

    # Find the window of the registers' clock arrivals
    set arrivals {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell isBlock] || [string match ICG* [$cell getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    if {![llength $arrivals]} {
        error "macro clocks: no register clock pin found"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "check: %d registers clocked from %.1f to %.1f" [llength $arrivals] $earliest $latest]

    set faults 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        incr count
        set name [$inst getName]
        set clock_pin [$inst findITerm clk]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            puts "  $name has no clock net"
            incr faults
            continue
        }

        # Compare the arrival with the registers' window
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$arrival < $earliest - $tolerance || $arrival > $latest + $tolerance} {
            puts [format "  %s is clocked at %.1f, outside the registers' window" $name $arrival]
            incr faults
        }

        # Walk up to the port
        set net [$clock_pin getNet]
        set depth 0
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [[$driver getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV|HB)} [$cell getName]]} {
                puts "  $name is clocked through [[$driver getInst] getName] ([$cell getName])"
                incr faults
                break
            }
            set net [driver_input_net $net]
            incr depth
        }
        if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
            puts "  $name is not reached from a port"
            incr faults
        } elseif {$depth == 0} {
            puts "  $name is clocked straight from the port"
            incr faults
        }
    }
    if {!$count} {
        error "macro clocks: no macro of $masters found"
    }
    if {$faults} {
        error "macro clocks: $faults faults"
    }
    puts "check: $count macro clock pins inside the registers' window"
}
