# Clock gate copies by register cluster

# Split sinks, each {iterm x y}, at the median of the longer side until every
# part has at most max_count sinks and a half perimeter of at most max_span
proc split_sinks {sinks max_count max_span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_count && $width + $height <= $max_span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $middle-1] $max_count $max_span] [split_sinks [lrange $sorted $middle end] $max_count $max_span]]
}

# Give every clock gate one copy per cluster of its registers, each placed at
# its cluster's centre and driving that cluster alone. The copies share the
# gate's clock, enable and test enable, and gate and copies take the given
# cell. Sizes are in um.
proc clone_clock_gates {max_count max_span master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set max_span_dbu [expr {round($max_span * $dbu)}]
    set gates 0
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set output [$inst findITerm GCLK]
        set gated [$output getNet]
        if {$gated eq "NULL"} {
            error "gate clones: [$inst getName] drives nothing"
        }

        # Collect the register clock pins behind the gate
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {$iterm eq $output} continue
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                error "gate clones: [$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {![llength $sinks]} {
            error "gate clones: [$inst getName] has no registers"
        }

        set clusters [split_sinks $sinks $max_count $max_span_dbu]
        set number 0
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
            # Keep the gate itself for the first cluster
            if {$number == 0} {
                $inst swapMaster $master
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr number
                continue
            }

            # Copy the gate for each further cluster
            set copy [odb::dbInst_create $block $master "[$inst getName]_copy$number"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr number
            incr copies
        }
    }
    puts "gates: $gates clock gates, $copies copies added"
}
