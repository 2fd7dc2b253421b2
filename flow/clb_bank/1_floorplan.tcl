# Bank floorplan

source flow/clb_bank/config.tcl
source flow/common/read_kit.tcl
source flow/common/checks.tcl

# Read the netlist and constraints
read_verilog $netlist
link_design $design
read_constraints $sdc
check_constraints

# Make the outline and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_margin_x $core_margin_y $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Find the data SRAMs by master, in the order of their names
set block [ord::get_db_block]
set sram_names [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
if {[llength $sram_names] != 8} {
    error "floorplan: expected 8 data SRAMs, found [llength $sram_names]"
}
set sram [[ord::get_db] findMaster fakeram_256x64]
set dbu [$block getDefUnits]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Place the SRAMs against the north edge of the core. Group g takes half g of the
# width, macro k of a group sits in row k/2 and column k%2, and each column pair
# turns its pins (the left edge in R0) towards the channel between them. Origins
# are kept on the 48 nm M4/M5 pitch so that the pins stay on track in every copy.
set half [expr {$die_width / 2}]
set pitch 0.048
foreach name $sram_names index {0 1 2 3 4 5 6 7} {
    set group [expr {$index / 4}]
    set row [expr {($index % 4) / 2}]
    set column [expr {$index % 2}]
    if {$column == 0} {
        set x [expr {ceil(max($core_margin_x, $group * $half) / $pitch - 1e-6) * $pitch}]
    } else {
        set x [expr {floor((min($core_right, ($group + 1) * $half) - $sram_width) / $pitch + 1e-6) * $pitch}]
    }
    set y [expr {floor(($core_top - ($row + 1) * $sram_height - $row * $sram_stack_gap) / $pitch + 1e-6) * $pitch}]
    set orient [lindex $macro_column_orients $column]
    puts "floorplan: $name group $group row $row at [format {%.3f %.3f} $x $y] $orient"
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
check_macros

# Insert taps and end caps, cutting rows back around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid with M6 pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_spacing -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_spacing -pitch $strap_m6_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply straps to the core's M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Place the pins on the edge facing the band
set_io_pin_constraint -direction input -region $pin_edge:*
set_io_pin_constraint -direction output -region $pin_edge:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Swap in the scan flops
source flow/common/scan_swap.tcl
global_connect
check_supplies -floorplanning

# Save the floorplan
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
puts "floorplan: done"
