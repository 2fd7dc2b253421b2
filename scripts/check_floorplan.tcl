# Bank floorplan and scan check

# Read the inputs and the flow settings
set def $::env(CHECK_DEF)
set settings $::env(CHECK_SETTINGS)
set limits $::env(CHECK_LIMITS)
source $settings
set failures 0

# Print one result and count the failures
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Take the targets of the specification
set utilization_goal 52.0
set utilization_tolerance_allowed 3.0
set chain_goal 8
set pin_edge_goal bottom
set limits_text [read [open $limits]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer_goal]} {
    error "no top_layer in $limits"
}
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> supply_layer_goal]} {
    error "no top_supply_layer in $limits"
}

# Read the placed bank
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "check: $def, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Hold the settings to the targets
puts "check: flow settings"
result settings/utilization [expr {$target_utilization == $utilization_goal && $utilization_tolerance <= $utilization_tolerance_allowed}] "target $target_utilization% within $utilization_tolerance"
result settings/chains [expr {$scan_chains == $chain_goal}] "$scan_chains chains"
result settings/pin_edge [expr {$pin_edge eq $pin_edge_goal}] "pins on the $pin_edge edge"
result settings/signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer_goal}] "signal layers $signal_layers, limit $top_layer_goal"
result settings/supply_layer [expr {$supply_pin_layer eq $supply_layer_goal}] "supply pins on $supply_pin_layer, limit $supply_layer_goal"

# Measure utilization over the rows that the macros and halos leave
puts "check: utilization"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
result utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance}] [format "%.1f%% of %.0f um2 of rows, goal %.0f%% +- %.1f" $utilization [expr {$row_area / $dbu / $dbu}] $utilization_goal $utilization_tolerance]

# Find rows and cells within a macro halo
puts "check: macro keep-outs"
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach object [concat [$block getRows] $cells] {
        set other [$object getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            incr intrusions
        }
    }
}
result keep_out [expr {!$intrusions}] "$intrusions rows or cells within $macro_halo um of [llength $macros] macros"

# Check pin sides and layers
puts "check: pins"
set misplaced {}
set supply_pins 0
set supply_misplaced {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                incr supply_pins
                if {$layer ne $supply_layer_goal} {
                    lappend supply_misplaced [$bterm getName]
                }
                continue
            }
            set on_edge [switch $pin_edge_goal {
                bottom { expr {[$box yMin] == [$die yMin]} }
                top { expr {[$box yMax] == [$die yMax]} }
                left { expr {[$box xMin] == [$die xMin]} }
                right { expr {[$box xMax] == [$die xMax]} }
            }]
            if {!$on_edge || $layer ne $pin_layer} {
                lappend misplaced [$bterm getName]
            }
        }
    }
}
result pin_side [expr {![llength $misplaced]}] "[llength $misplaced] signal pins off the $pin_edge_goal edge or off $pin_layer [lrange $misplaced 0 4]"
result supply_pins [expr {$supply_pins && ![llength $supply_misplaced]}] "$supply_pins supply pin shapes, [llength $supply_misplaced] off $supply_layer_goal"

# Check the layers of the wiring so far
set top_level [[$tech findLayer $top_layer_goal] getRoutingLevel]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
}
result layers [expr {!$too_high}] "$too_high supply shapes above $top_layer_goal"

# Check that the macros stack from the far edge in mirrored pairs facing a channel
puts "check: macro orientation"
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set shape [$iterm getBBox]
        set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
    }
    set middle [expr {$sum / $count}]
    if {$middle - [$box xMin] < 0.1 * ([$box xMax] - [$box xMin])} {
        return west
    }
    if {[$box xMax] - $middle < 0.1 * ([$box xMax] - [$box xMin])} {
        return east
    }
    return other
}
set far_faults {}
set pair_faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set side [pin_side $macro]
    set reach $macro
    while {[[$reach getBBox] yMax] < [[$block getCoreArea] yMax] - 48} {
        set above ""
        foreach other $macros {
            set gap [expr {[[$other getBBox] yMin] - [[$reach getBBox] yMax]}]
            if {$gap >= 0 && $gap <= round($sram_stack_gap * $dbu) && [[$other getBBox] xMin] == [[$reach getBBox] xMin]} {
                set above $other
            }
        }
        if {$above eq ""} {
            lappend far_faults $name
            break
        }
        set reach $above
    }
    set partner ""
    foreach other $macros {
        if {$other eq $macro} continue
        set facing [$other getBBox]
        if {[$facing yMin] != [$box yMin]} continue
        if {$side eq "east" && [$facing xMin] >= [$box xMax] && [pin_side $other] eq "west"} {
            set partner $other
        }
        if {$side eq "west" && [$facing xMax] <= [$box xMin] && [pin_side $other] eq "east"} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend pair_faults "$name ([$macro getOrient], pins $side)"
        continue
    }
    set channel [expr {($side eq "east" ? [[$partner getBBox] xMin] - [$box xMax] : [$box xMin] - [[$partner getBBox] xMax]) / double($dbu)}]
    if {$channel < 2 * $macro_halo} {
        lappend pair_faults "$name channel $channel um"
    }
}
result macro_edge [expr {![llength $far_faults]}] "[llength $far_faults] of [llength $macros] macros away from the far edge [lrange $far_faults 0 3]"
result macro_orientation [expr {![llength $pair_faults]}] "[llength $pair_faults] of [llength $macros] macros without a mirrored partner across a channel [lrange $pair_faults 0 3]"

# Follow each chain from scan_in through SI to scan_out
puts "check: scan chains"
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
set registers {}
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend registers [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {![llength $plain]}] "[llength $registers] scan flops, [llength $plain] plain registers"
# Collect the loads of a net, through buffers and inverters that repair may have added
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            }
        }
    }
    return $found
}
set chained [dict create]
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL"} {
        set next ""
        foreach load [scan_loads $net] {
            if {[string match *BTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} {
            break
        }
        dict set chained [$next getName] $chain
        incr length
        lappend clocks [clock_port [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set passed [expr {$length > 0 && $end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && [lindex $clocks 0] ne ""}]
    result chain/$chain $passed "$length flops, clock [join $clocks ,], ends at [expr {$end eq "" ? "nothing" : $end}]"
}
result chains [expr {$chain_count == $chain_goal}] "$chain_count chains, goal $chain_goal"
set loose [lmap name $registers { if {[dict exists $chained $name]} continue; set name }]
result chain_cover [expr {[llength $registers] && ![llength $loose]}] "[llength $loose] of [llength $registers] scan flops on no chain [lrange $loose 0 3]"

# Give the verdict
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
