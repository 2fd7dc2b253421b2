# Netlist of a placed layout

# Read the kit, the macro views and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the Verilog without the supply nets
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(NETLIST_OUT)"
