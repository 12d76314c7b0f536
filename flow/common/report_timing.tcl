# Timing and size after a placement step, on estimated wires
estimate_parasitics -placement
set report $::env(REPORT)

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {input_pins fanout slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Cells by threshold voltage
set cells 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
}
set counts [open $report a]
puts $counts [format "cells %d, registers %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
close $counts
