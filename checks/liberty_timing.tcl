# The tile's own port timing at one corner, in the terms of its Liberty view
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLISTS)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Constraints as the views take them, with the port budgets and drivers left out: inputs switch in
# zero time at the clock edge, as at the first index of the view's tables, and uncertainty stays out,
# because the top adds its own.
set source [open $::env(SDC)]
set kept {}
foreach line [split [read $source] "\n"] {
    if {[regexp {set_driving_cell|set_input_delay|set_output_delay|at_mean_arrival|sdc\.tcl|set_clock_uncertainty} $line]} continue
    lappend kept $line
}
close $source
eval [join $kept "\n"]
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(FAULT_TCL)] && $::env(FAULT_TCL) ne ""} {
    source $::env(FAULT_TCL)
}

# One line an arc: pin, Liberty timing type, transition of the pin, figure in ps. With zero port
# delays and no uncertainty, an output's clock-to-pin delay is the period less its slack.
set period [get_property [get_clocks clk] period]
set out [open $::env(OUT) w]
foreach port [get_ports [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {$setup ne "" && $setup < 1e20} { puts $out "$name setup_rising $edge [expr {$period - $setup}]" }
        if {$hold ne "" && $hold < 1e20} { puts $out "$name hold_rising $edge [expr {-$hold}]" }
    }
}
foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {$slack ne "" && $slack < 1e20} { puts $out "$name rising_edge $edge [expr {$period - $slack}]" }
    }
}
foreach edge {rise fall} {
    set earliest {}
    set latest {}
    foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {$early eq "" || $late eq ""} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    # The falling edge comes half a period in, and the view counts from it.
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    puts $out "clk max_clock_tree_path $edge [expr {$latest - $offset}]"
    puts $out "clk min_clock_tree_path $edge [expr {$earliest - $offset}]"
}
close $out
puts "liberty timing: $::env(CORNER) arcs written to $::env(OUT)"
