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
