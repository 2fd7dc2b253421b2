# Stage timing by corner

# Print the worst setup and hold slack of each corner, the total negative slack
# over both, and write the worst paths of each corner to the report.
proc report_stage_timing {stage report} {
    set file [open $report w]
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            utl::redirectStringBegin
            report_checks -path_delay $side -scenes $corner -format slack_only
            set text [utl::redirectStringEnd]
            if {![regexp -line {^clk\s+(\S+)$} $text -> slack]} {
                error "$stage: no $check slack of clk at the $corner corner"
            }
            puts [format "%s: %s %s worst slack %.1f ps" $stage $corner $check $slack]
            puts $file [format "%s %s worst slack %.1f ps" $corner $check $slack]
        }
    }
    foreach side {max min} {
        utl::redirectStringBegin
        report_tns -$side -digits 1
        set text [string trim [utl::redirectStringEnd]]
        puts "$stage: $text"
        puts $file $text
    }
    close $file
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay max -scenes $corner -group_path_count 40 -format end -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 40 -format end -digits 1 >> $report
    }
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Count the hold cells by what they pad: scan inputs, SRAM inputs, bank pins,
# output ports, paths from input ports, and the other functional pins
proc report_hold_cells {stage} {
    set block [ord::get_db_block]
    set counts [dict create scan 0 sram 0 bank 0 output_port 0 input_port 0 functional 0]
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set class functional

        # Walk back through hold cells to the driver
        set net [[$inst findITerm A] getNet]
        for {set depth 0} {$depth < 100} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "NULL" && [llength [$net getBTerms]]} {
            set class input_port
        }

        # Walk forward through hold cells to the first other load
        set nets [list [[$inst findITerm Y] getNet]]
        set found ""
        while {[llength $nets] && $found eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[llength [$net getBTerms]]} {
                set found output_port
                break
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                    continue
                }
                set master [$load getMaster]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set found scan
                } elseif {[$master isBlock]} {
                    set found [expr {[string match fakeram* [$master getName]] ? "sram" : "bank"}]
                } else {
                    set found functional
                }
                break
            }
        }
        if {$class eq "functional" && $found ne ""} {
            set class $found
        }
        dict incr counts $class
    }
    set total 0
    dict for {class count} $counts {
        incr total $count
    }
    puts "$stage: $total hold cells: [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }]"
}
