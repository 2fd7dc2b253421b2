# ASAP7 views for layout

set platform $::env(FLOW_HOME)/platforms/asap7

# Read technology, cells and macros. A stage that may hold SLVT cells sets
# kit_flavours to {R L SL} before it reads the kit.
if {![info exists kit_flavours]} {
    set kit_flavours {R L}
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $kit_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Read one corner, the slow one unless the stage sets kit_corner, cells before
# macros so that the cells set the units. The fakeram views are typical only.
if {![info exists kit_corner]} {
    set kit_corner SS
}
foreach vt [lmap flavour $kit_flavours {string cat $flavour VT}] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
