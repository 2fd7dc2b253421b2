# Supply straps added to a built grid

# Find the via of a supply net between two layers that the grid uses most
proc grid_via {swire bottom top} {
    set counts [dict create]
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
        dict incr counts $via
    }
    if {![dict size $counts]} {
        error "straps: no $bottom to $top via on [[$swire getNet] getName]"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Add one horizontal strap of each supply net at the given centre line, in um,
# as wide and as long as the net's longest strap on that layer, with a via to
# every strap of the same net on the layers below and above that crosses the
# centre line. The vias are those that the grid uses most between the same
# layers. Returns the number of vias added.
proc add_horizontal_straps {layer_name centres} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDefUnits]
    set layer [$tech findLayer $layer_name]
    set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set added 0
    dict for {net_name centre} $centres {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "straps: no net $net_name"
        }
        set swire [lindex [$net getSWires] 0]
        set y [expr {round($centre * $dbu)}]

        # Take the length and width of the net's longest strap on the layer
        set longest ""
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$longest eq "" || [$box getDX] > [$longest getDX]} {
                set longest $box
            }
        }
        if {$longest eq ""} {
            error "straps: no $layer_name strap on $net_name"
        }
        set half [expr {[$longest getDY] / 2}]
        odb::dbSBox_create $swire $layer [$longest xMin] [expr {$y - $half}] [$longest xMax] [expr {$y + $half}] STRIPE

        # Join every crossing strap of the net on the layers below and above
        foreach other [list $below $above] {
            if {$other eq $below} {
                set via [grid_via $swire [$below getName] $layer_name]
            } else {
                set via [grid_via $swire $layer_name [$above getName]]
            }
            # Only the widest upright shapes are straps; narrower ones on M7
            # are the ends of the supply pins' via stacks
            set strap_width 0
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $other || [$box getDY] <= [$box getDX]} continue
                set strap_width [expr {max($strap_width, [$box getDX])}]
            }
            set crossings {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $other} continue
                if {[$box getDY] <= [$box getDX] || [$box getDX] != $strap_width} continue
                if {[$box yMin] > $y || [$box yMax] < $y} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x < [$longest xMin] || $x > [$longest xMax]} continue
                lappend crossings $x
            }
            foreach x [lsort -integer -unique $crossings] {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr added
            }
        }
        puts [format "straps: %s %s strap at y %.3f um, %.3f to %.3f um" $net_name $layer_name $centre [expr {double([$longest xMin]) / $dbu}] [expr {double([$longest xMax]) / $dbu}]]
    }
    return $added
}
