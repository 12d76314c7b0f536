# Timing, limits and size of a routed level, at each corner, on extracted wires
set report $::env(REPORT)
set summary [open $report w]
foreach corner {SS FF} {
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $summary "worst slack $corner: setup [lindex $slacks 0], hold [lindex $slacks 1]"
}
close $summary
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {input_pins fanout slew cap} -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
source $::env(FLOW_DIR)/common/report_clock.tcl
