# Layout picture

# Read the kit and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(PICTURE_MACROS) {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the layout
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
