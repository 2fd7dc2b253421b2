# Clock tree report by region

# Print the clock arrival at the registers of each region at both corners, the
# arrival at the bank clock pins, each clock gate's lead on its registers and
# the tree's cells. Late arrivals are the slow corner's and early ones the fast
# corner's. Needs the regions dictionary of outline.tcl and propagated clocks.
proc report_clock_tree {stage} {
    global regions
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Sort register clock pins into regions
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set place other
        dict for {name region} $regions {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set place $name
                break
            }
        }
        set pin [get_pins [$inst getName]/CLK]
        dict lappend arrivals $place [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    dict for {place values} $arrivals {
        set late [lmap value $values {lindex $value 0}]
        set early [lmap value $values {lindex $value 1}]
        puts [format "%s: tree %-11s %5d registers, slow %.1f to %.1f ps (mean %.1f), fast %.1f to %.1f ps" $stage $place [llength $values] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }

    # Bank clock pins, before the bank's own insertion delay
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        set pin [get_pins [$inst getName]/clk]
        puts [format "%s: tree %-11s clock pin slow %.1f ps, fast %.1f ps" $stage [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }

    # Each gate's lead on the mean arrival at its registers
    set worst 0.0
    set over 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set total 0.0
        set count 0
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    set total [expr {$total + [get_property [get_pins [$load getName]/CLK] arrival_max_rise]}]
                    incr count
                }
            }
        }
        incr gates
        if {!$count} continue
        set lead [expr {$total / $count - $gate_arrival}]
        set worst [expr {max($worst, $lead)}]
        if {$lead > 100} {
            incr over
        }
    }
    puts [format "%s: tree %d gates, worst lead on their registers %.1f ps, %d over 100 ps" $stage $gates $worst $over]

    # Tree cells by master
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        dict incr cells $master
    }
    set total 0
    dict for {master count} $cells {
        incr total $count
    }
    puts "$stage: tree $total cells: [lsort -stride 2 -index 0 $cells]"
}
