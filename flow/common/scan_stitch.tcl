# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Group the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![dict size $domains]} {
    error "scan: no scan flops"
}

# Share the chains among the clocks by flop count, at least one each
set total 0
dict for {port flops} $domains {
    incr total [llength $flops]
}
set shares [dict create]
set left $scan_chains
set ports [lsort [dict keys $domains]]
foreach port $ports {
    set others [expr {[llength $ports] - [llength [dict keys $shares]] - 1}]
    set share [expr {max(1, round(double($scan_chains) * [llength [dict get $domains $port]] / $total))}]
    set share [expr {min($share, $left - $others)}]
    if {$port eq [lindex $ports end]} {
        set share $left
    }
    dict set shares $port $share
    incr left -$share
}

# Number the chains in the order of their scan_in pins along the edge
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan: no port scan_in\[$chain\]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend pins [list $chain $x $y]
}
set across_x [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]] - [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]}]
set across_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] - [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]]}]
set along [expr {$across_x >= $across_y ? 1 : 2}]
set away [expr {3 - $along}]
set chain_order [lmap pin [lsort -integer -index $along $pins] {lindex $pin 0}]

# Cut each clock's flops into slices along the pin edge, and run every slice away
# from the edge on one side and back on the other, so that it starts and ends at the pins
set core [$block getCoreArea]
set edge_low [expr {$along == 1 ? [$core yMin] : [$core xMin]}]
set edge_high [expr {$along == 1 ? [$core yMax] : [$core xMax]}]
set next 0
set chains {}
foreach port $ports {
    set flops [lsort -integer -index $along [dict get $domains $port]]
    set count [dict get $shares $port]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * [llength $flops] / $count}]
        set last [expr {($slice + 1) * [llength $flops] / $count - 1}]
        set members [lrange $flops $first $last]
        set middle [expr {[llength $members] / 2}]
        set outward [lsort -integer -index $away [lrange $members 0 $middle-1]]
        set inward [lsort -integer -decreasing -index $away [lrange $members $middle end]]
        set edge_far [expr {abs([lindex $pins 0 $away] - $edge_low) > abs([lindex $pins 0 $away] - $edge_high)}]
        if {$edge_far} {
            set outward [lreverse $outward]
            set inward [lreverse $inward]
        }
        lappend chains [list [lindex $chain_order $next] $port [lmap flop [concat $outward $inward] {lindex $flop 0}]]
        incr next
    }
}

# Swap the flops nearest to each chain's scan_in and scan_out pins into its
# first and last places. A slice far from the pin edge otherwise starts and
# ends a long way from its ports, and those two hops are timed in every mode.
# The long hops move inside the chains, where only the shift mode times them.
if {[info exists scan_ends_at_ports] && $scan_ends_at_ports} {
    set location [dict create]
    dict for {port flops} $domains {
        foreach flop $flops {
            dict set location [lindex $flop 0] [lrange $flop 1 2]
        }
    }
    set taken [dict create]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] chain port flops
        foreach pin_name {scan_in scan_out} place [list 0 [expr {[llength $flops] - 1}]] {
            lassign [[$block findBTerm "$pin_name\[$chain\]"] getFirstPinLocation] found pin_x pin_y
            set best ""
            set best_distance 0
            foreach flop [dict get $domains $port] {
                set inst [lindex $flop 0]
                if {[dict exists $taken $inst]} continue
                set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            dict set taken $best 1
            set current [lindex $flops $place]
            if {$current eq $best} continue

            # Find the chosen flop's chain and trade it for the current end
            for {set other 0} {$other < [llength $chains]} {incr other} {
                set members [lindex $chains $other 2]
                set position [lsearch -exact $members $best]
                if {$position < 0} continue
                lset chains $other 2 $position $current
                if {$other == $index} {
                    set flops [lindex $chains $index 2]
                }
                break
            }
            lset flops $place $best
            lset chains $index 2 $flops
        }
        lassign [lindex $chains $index] chain port flops
        set first [dict get $location [lindex $flops 0]]
        set last [dict get $location [lindex $flops end]]
        puts [format "scan: chain %d starts at %.1f %.1f and ends at %.1f %.1f um" $chain [expr {[lindex $first 0] / double($dbu)}] [expr {[lindex $first 1] / double($dbu)}] [expr {[lindex $last 0] / double($dbu)}] [expr {[lindex $last 1] / double($dbu)}]]
    }
}

# Connect SI and the scan outputs
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach entry $chains {
    lassign $entry chain port flops
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out
    }
    puts "scan: chain $chain on $port, [llength $flops] flops"
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}

# Remove nets left without pins
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
