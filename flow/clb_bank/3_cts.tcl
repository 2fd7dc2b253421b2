# Bank clock tree

source flow/clb_bank/config.tcl
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/macro_clocks.tcl
source flow/common/stage_timing.tcl

# Read the placement and constraints
read_db $out_dir/2_place.odb
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Price the clock wires on M5 (19 ohm/um), where the tree is routed. The
# platform's clock value of 51 ohm/um put the registers' clock about 130 ps
# later on the same tree.
set_wire_rc -clock -layer M5

# Build the tree with a bounded skew. Here the tree builder balances the SRAMs'
# own leaves against the registers, so their clock pins need not be taken off
# first.
clock_tree_synthesis -max_skew 25 -sink_clustering_size 24

# Move each clock buffer over the nearest M5 supply strap that meets its row.
# The rows in the SRAM channels start 2.6 to 3.3 um short of the first strap,
# and the root buffer at such a row end read 0.6% of static drop, where the
# bank allows 0.5%.
set block [ord::get_db_block]
set strap_centers {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set strap_centers [lsort -integer -unique $strap_centers]
set moved 0
foreach inst [$block getInsts] {
    set output [lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }] 0]
    if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set row_box [lindex [lmap row [$block getRows] {
        set box [$row getBBox]
        if {$y != [$box yMin] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set box
    }] 0]
    if {$row_box eq ""} continue
    set best ""
    foreach strap $strap_centers {
        if {$strap - $width / 2 < [$row_box xMin] || $strap + $width / 2 > [$row_box xMax]} continue
        if {$best eq "" || abs($strap - $x - $width / 2) < abs($best - $x - $width / 2)} {
            set best $strap
        }
    }
    if {$best ne "" && abs($best - $x - $width / 2) > $width} {
        $inst setLocation [expr {$best - $width / 2}] $y
        incr moved
    }
}
detailed_placement
puts "cts: $moved clock buffers moved over supply straps"

# Stop unless the SRAMs are clocked with the registers
estimate_parasitics -placement
check_macro_clocks $macro_masters 10

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
check_constraints

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage_timing cts_built $out_dir/3_cts_built.rpt

# Repair setup, then hold with margin. The SRAM inputs need 50 ps of hold at
# every corner, and flat timing at the top reads hold inside the bank about
# 5 ps worse than the bank alone.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report the repaired tree at both corners
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage_timing cts $out_dir/3_cts_timing.rpt
report_design_area

# Save the tree
write_db $out_dir/3_cts.odb
puts "cts: done"
