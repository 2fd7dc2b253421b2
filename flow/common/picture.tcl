# Layout picture

# Read the kit, the views of hardened blocks and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(PICTURE_MACROS) {
    read_lef $platform/lef/$master.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Draw the layout without the supply straps, which would hide the cells
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
