# Clock paths at the bank pins, pin by pin

# Read the settings
set corner $::env(STAGES_CORNER)
set top_netlist $::env(STAGES_TOP_NETLIST)
set top_spef $::env(STAGES_TOP_SPEF)
set bank_netlist $::env(STAGES_BANK_NETLIST)
set bank_spef $::env(STAGES_BANK_SPEF)
set out_path $::env(STAGES_OUT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Read the kit, then link the top with the bank netlist under all four instances
set_thread_count 4
set macro_masters {fakeram_256x64 fakeram_256x128}
set kit_corner [dict get {slow SS fast FF} $corner]
set kit_flavours {R L SL}
source flow/common/read_kit.tcl
source flow/common/spef_checks.tcl
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier clb_top

# Read the parasitics and the functional constraints
read_spef $top_spef
check_spef_nets $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
    check_spef_nets $bank_spef $bank
}
set ::clock_tree_built 1
read_sdc constraints/clb_top.sdc
read_spef $top_spef
check_spef_nets $top_spef

# Find the clock pin of a register
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] 0]
}

# Walk a clock pin back to the clock port and note every pin on the way once,
# with its master, the pin before it and its late arrival of the edge that
# reaches the register. Inverting cells swap the edge.
set seen [dict create]
set out [open $out_path w]
proc walk {pin edge} {
    global seen out
    while {1} {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} return
        dict set seen $name 1
        if {[get_property $pin is_port]} {
            puts $out [format "pin %s port - %s %.2f" $name - [expr {[get_property $pin arrival_max_$edge]}]]
            return
        }
        set instance [get_property $pin instance]
        if {[get_property $pin is_hierarchical]} {
            set master [get_property $instance ref_name]
            set arrival 0.0
        } else {
            set master [get_property [get_property $instance liberty_cell] name]
            set arrival [expr {[get_property $pin arrival_max_$edge]}]
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
            set inputs [get_pins -of_objects $instance -filter "direction == input"]
            set previous ""
            foreach candidate {CLK A} {
                foreach input $inputs {
                    if {[get_property $input lib_pin_name] eq $candidate} {
                        set previous $input
                        break
                    }
                }
                if {$previous ne ""} break
            }
            if {$previous eq ""} {
                error "stages: no clock input on [get_full_name $instance] ($master)"
            }
            if {[string match INV* $master]} {
                set edge [dict get {rise fall fall rise} $edge]
            }
        } elseif {[get_property $pin is_hierarchical]} {
            set previous ""
            foreach candidate [get_fanin -to [get_pins $name] -pin_levels 1 -flat] {
                if {[get_property $candidate direction] eq "output"} {
                    set previous $candidate
                }
            }
            if {$previous eq ""} {
                error "stages: no driver of $name"
            }
        } else {
            set net [get_nets -of_objects $pin]
            set previous [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
            if {$previous eq ""} {
                foreach candidate [get_pins -quiet -of_objects $net] {
                    if {[get_property $candidate is_hierarchical]} {
                        set previous $candidate
                    }
                }
            }
            if {$previous eq ""} {
                set previous [lindex [get_ports -quiet -of_objects $net] 0]
            }

            # A net that a block's port drives lists no module port, so take
            # the hierarchical pin of the net's own name
            if {$previous eq ""} {
                set previous [lindex [get_pins -quiet [get_full_name $net]] 0]
            }
            if {$previous eq ""} {
                error "stages: no driver of [get_full_name $net]"
            }
        }
        puts $out [format "pin %s %s %s %s %.2f" $name $master [get_full_name $previous] $edge $arrival]
        set pin $previous
    }
}

# Collect the top registers at each bank's pin groups, as the plan does
set groups {
    input  {cmd_valid cmd_op* cmd_tag* cmd_frame* cmd_start* cmd_len* rst_n}
    input  {cmd_data* cmd_mask*}
    output {ret_valid ret_kind* ret_tag* ret_len*}
    output {ret_data*}
    output {cmd_credit}
    input  {scan_in*}
    output {scan_out*}
}
foreach bank $banks {
    foreach {direction patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet -filter "direction == $direction" $bank/$pattern]]
        }
        set top {}
        foreach path_end [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 4] {
            foreach pin [list [clock_pin_of [get_property $path_end startpoint]] [get_property $path_end endpoint_clock_pin]] {
                if {$pin eq "" || ![get_property $pin is_register_clock] || [string match $bank/* [get_full_name $pin]]} continue
                dict set top [get_full_name $pin] $pin
            }
        }
        dict for {name pin} $top {
            puts $out "register top $bank [lindex $patterns 0] $name"
            walk $pin rise
        }
        puts "stages: $bank [lindex $patterns 0], [dict size $top] top registers"
    }

    # Walk every register of the bank, whose mean the budgets count from
    set count 0
    foreach pin [get_pins -of_objects [get_cells $bank/*] -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
        puts $out "register bank $bank - [get_full_name $pin]"
        walk $pin rise
        incr count
    }
    puts "stages: $bank, $count bank registers"
}
close $out
puts "stages: [dict size $seen] clock pins written to $out_path"
