# Top fixes after routing, third stage: the threshold swaps that flat timing
# of the top with its banks chose for the bank pin groups' budgets, in place

source flow/clb_top/config.tcl
set kit_flavours {R L SL}
source flow/common/read_corners.tcl
source flow/common/checks.tcl
source flow/common/spef_checks.tcl
set eco_dir $out_dir/eco

# Read the bank's ECO timing views, one for each corner
set bank_views $::env(ECO_BANK_VIEWS)
read_liberty -corner slow $bank_views/clb_bank_slow.lib
read_liberty -corner fast $bank_views/clb_bank_fast.lib

# Read the layout of the second stage, its constraints and its extraction,
# which the swaps leave as it is, since each flavour has the same layout
read_db $eco_dir/8_eco.odb
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef $eco_dir/8_eco.spef
check_spef_nets $eco_dir/8_eco.spef
set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Read the swaps of one corner: cell and master, the cell named as flat
# timing names it, whose brackets the database may hold escaped
proc read_swaps {path} {
    set block [ord::get_db_block]
    set swaps [dict create]
    set file [open $path]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} {
            close $file
            error "eco: $path:$number: cannot read '$line'"
        }
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
            close $file
            error "eco: $path:$number: no cell $name or master $master"
        }
        dict set swaps [$inst getName] $master
    }
    close $file
    return $swaps
}

# Read the swaps of both corners. A cell that the slow corner speeds up and
# the fast one slows down keeps its master.
set slow_swaps [read_swaps $eco_dir/budget_swaps_slow.txt]
set fast_swaps [read_swaps $eco_dir/budget_swaps_fast.txt]
set kept 0
dict for {name master} $slow_swaps {
    if {[dict exists $fast_swaps $name]} {
        dict unset slow_swaps $name
        dict unset fast_swaps $name
        incr kept
    }
}
puts "eco: [dict size $slow_swaps] cells to swap faster and [dict size $fast_swaps] slower for the bank budgets, $kept wanted both ways and kept"

# Swap in place, noting each cell's master before
set db [ord::get_db]
set originals [dict create]
foreach swaps [list $slow_swaps $fast_swaps] {
    dict for {name master} $swaps {
        set inst [$block findInst $name]
        dict set originals $name [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster $master]
    }
}

# Take back a slower swap that leaves a pin of its output net within 10% of
# the slew limit of 320 ps, which the faster swaps cannot do
set_max_transition 288 [current_design]
set undone 0
dict for {name master} $fast_swaps {
    set inst [$block findInst $name]
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    if {$worst > 288.0} {
        set previous [dict get $originals $name]
        $inst swapMaster [$db findMaster $previous]
        incr undone
        puts [format "eco: %s back to %s, %.1f ps of slew as %s" $name $previous $worst $master]
    }
}
set_max_transition 320 [current_design]
puts "eco: $undone slower swaps taken back for slew"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Save the layout
write_db $eco_dir/8_eco_budgets.odb
puts "eco: budgets done"
