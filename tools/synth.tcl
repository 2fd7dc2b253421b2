# Synthesis of one level

lassign $argv top rtl_dir sdc out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# Read the slow corner, LVT and RVT, macros last
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin, scan and gating cells, and the kit's thin cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*}

# Name the synchronous resets
if {$top eq "clb_top"} {
    set_reset_inputs {rst_n axil_rst_n}
} else {
    set_reset_inputs rst_n
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top -library_dir $rtl_dir -language 1364-2005 $rtl_dir/$top.v
if {$top eq "clb_top"} {
    read_rtl -blackbox clb_bank
}

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Raise the late derate 5% above the layout's, because synthesis keeps no margin
# of its own for what placement loses.
set_timing_derate -late 1.10

# Build, with the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# Write reports and netlist
report_results > $out_dir/results.rpt
report_estimate -path_count 5 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/ends.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
