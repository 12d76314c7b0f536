# Clock latencies of the top at each corner: tile pins, band registers, AXI registers and SRAM pins
source $::env(FLOW_DIR)/top/clock_arrival.tcl

proc latency_line {label values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%-16s %5d pins, min %6.1f, mean %6.1f, max %6.1f, spread %5.1f" $label [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high [expr {$high - $low}]
}

set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == qrd_tile" *] -filter "name == clk"]
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set clock_report [open $::env(REPORT) a]
foreach corner {SS FF} {
    puts $clock_report "clock latency $corner (ps, midway between early and late)"
    puts $clock_report [latency_line "tile pins" [lmap pin $tile_clock_pins { pin_arrival $pin $corner }]]
    foreach clock {clk axi_clk} {
        puts $clock_report [latency_line "$clock registers" [dict values [dict get [::clock_arrival::sinks $clock] $corner]]]
    }
    puts $clock_report [latency_line "SRAM pins" [lmap pin $memory_clock_pins { pin_arrival $pin $corner }]]
}
puts $clock_report "tile pins at SS, late arrival"
foreach pin $tile_clock_pins {
    puts $clock_report [format "  %-24s %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $clock_report
