# Clock latency and skew at the register clock pins, appended to the stage report
# Latency is taken midway between the early and late arrival, as the port budgets take it.
set arrivals [::clock_arrival::sinks clk]
set clock_report [open $::env(REPORT) a]
dict for {corner pins} $arrivals {
    set times [dict values $pins]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $clock_report [format "clock latency %s: %d sinks, min %.1f, mean %.1f, max %.1f, spread %.1f" \
        $corner [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
}
close $clock_report
report_clock_latency -digits 1 >> $::env(REPORT)
report_clock_skew -digits 1 >> $::env(REPORT)
report_clock_skew -hold -digits 1 >> $::env(REPORT)
