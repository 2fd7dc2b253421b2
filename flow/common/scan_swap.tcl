# Scan flop swap

# Find the scan enable
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Find the flops, and stop on any register without a scan twin
set flops {}
# The top's retiming flops of the bank chains are chain stages already, so
# they stay plain flops and join no chain of their own.
foreach inst [$block getInsts] {
    if {[string match bank_scan_* [$inst getName]]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
set others [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master]} continue
    if {[regexp {^DFFHQNx[123]_} $master]} continue
    set master
}]
if {[llength $others]} {
    error "scan: [llength $others] registers have no scan twin: [lsort -unique $others]"
}

# Swap each flop for the scan flop of the same drive and Vt, under its own name.
# SDFH has only QN, as DFFHQN does, so the data path keeps its polarity and the
# chains invert at every flop.
foreach entry $flops {
    lassign $entry old scan_master
    set name [$old getName]
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$old findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $old
    $new rename $name
}
puts "scan: [llength $flops] flops swapped"
