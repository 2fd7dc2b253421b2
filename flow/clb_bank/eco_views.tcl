# ECO bank abstract and timing views

source flow/clb_bank/config.tcl

# Map the view corner to the kit's corner
set view_corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $view_corner]
set kit_flavours {R L SL}
source flow/common/read_kit.tcl
source flow/common/checks.tcl
source flow/common/spef_checks.tcl

# Read the ECO'd bank with its tree
set eco_dir $out_dir/eco
read_db $eco_dir/6_eco.odb
set ::clock_tree_built 1
set view_dir $eco_dir/views
file mkdir $view_dir

# Write the ECO constraints with every constraint file that they source written
# in, less the driving cells, which the model would count into every arc, and
# less the scan_en case analysis, so that one view keeps the shift arcs for both
# modes of the top. The ECO constraints name their files from their own folder,
# which the view's copy names outright.
proc view_lines {path} {
    set folder [file dirname $path]
    set file [open $path]
    set kept {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
        set line [string map [list {[file dirname [info script]]} $folder] $line]
        if {[regexp {^\s*source\s+\[file join (\S+) (\S+\.sdc)\]\s*$} $line -> where name]} {
            lappend kept {*}[view_lines [file join $where $name]]
            continue
        }
        lappend kept $line
    }
    close $file
    return $kept
}
set view_sdc $view_dir/clb_bank_$view_corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [view_lines constraints/clb_bank_eco.sdc] \n]
close $sdc_file

# Read the extraction ahead of the constraints, so that the budgets count from
# the register that sign-off takes, and again after them for the loads
set spef $eco_dir/clb_bank.spef
read_spef $spef
check_spef_nets $spef
read_constraints $view_sdc
read_spef $spef
check_spef_nets $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# Write the timing view of this corner
write_timing_model -library_name clb_bank_$view_corner -cell_name clb_bank $view_dir/clb_bank_$view_corner.lib
puts "views: wrote $view_dir/clb_bank_$view_corner.lib"

# Write the abstract once, from the slow session. It must equal the released
# one, since the ECO keeps pins, outline and routes.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/clb_bank.lef
    puts "views: wrote $view_dir/clb_bank.lef"
}
