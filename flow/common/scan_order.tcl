# Scan chain order by clock leaf

# Return the flop whose scan input is fed by a net, through buffers, or ""
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set flop [next_scan_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# Order the flops between the first and the last of a list by nearest
# neighbour, starting at a given point
proc nearest_tour {flops x y} {
    set left $flops
    set tour {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set flop [lindex $left $best]
        lappend tour $flop
        lassign $flop inst x y
        set left [lreplace $left $best $best]
    }
    return $tour
}

# Reorder every chain so that the flops of one clock leaf follow each other.
# The first and last flop of each chain stay, beside their ports. Each leaf
# is entered once, at the flop nearest to the previous one, so the scan data
# crosses from one leaf to another only about once a leaf.
proc order_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set crossings 0
    set total 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan order: no port scan_in\[$chain\]"
        }

        # Walk the chain from its input port
        set flops {}
        set net [$port getNet]
        while {[set flop [next_scan_flop $net]] ne ""} {
            set box [$flop getBBox]
            lappend flops [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set net [[$flop findITerm QN] getNet]
            if {[llength $flops] > 100000} {
                error "scan order: chain $chain does not end"
            }
        }
        if {[llength $flops] < 3} {
            error "scan order: chain $chain has [llength $flops] flops"
        }
        set first [lindex $flops 0]
        set last [lindex $flops end]

        # Group the inner flops by the clock net at their clock pins
        set leaves [dict create]
        foreach flop [lrange $flops 1 end-1] {
            dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
        }

        # Visit the leaves, the first flop's own first
        lassign $first inst x y
        set order [list $first]
        set first_leaf [[$inst findITerm CLK] getNet]
        set next_leaf [expr {[dict exists $leaves $first_leaf] ? $first_leaf : ""}]
        while {[dict size $leaves]} {
            if {$next_leaf eq ""} {
                set best_distance -1
                dict for {leaf members} $leaves {
                    foreach member $members {
                        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                        if {$best_distance < 0 || $distance < $best_distance} {
                            set best_distance $distance
                            set next_leaf $leaf
                        }
                    }
                }
            }
            set tour [nearest_tour [dict get $leaves $next_leaf] $x $y]
            set order [concat $order $tour]
            lassign [lindex $tour end] inst x y
            dict unset leaves $next_leaf
            set next_leaf ""
        }
        lappend order $last

        # Count the hops between leaves
        set previous ""
        foreach flop $order {
            set leaf [[[lindex $flop 0] findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings
            }
            set previous $leaf
        }
        incr total [llength $order]

        # Wire the scan inputs in the new order
        set previous [[[lindex $order 0 0] findITerm QN] getNet]
        foreach flop [lrange $order 1 end] {
            set pin [[lindex $flop 0] findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[[lindex $flop 0] findITerm QN] getNet]
        }
    }

    # Remove buffers left driving nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    puts "scan: $chain_count chains, $total flops reordered by clock leaf, $crossings hops between leaves, $removed idle buffers removed"
}
