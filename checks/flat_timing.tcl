# Flat timing of the top with every tile netlist under its instance, one mode and corner a session
source $::env(CHECKS_DIR)/read_design.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set status 0
puts "flat timing: $::env(TOP), mode $mode, corner $corner, $::env(PARASITICS),\
    clocks [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal (no clock tree at both levels yet)"}]"

foreach check $::env(CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    set passed [expr {$worst >= 0}]
    puts [format "%s qrd_flat_%s_%s_%s worst slack %.1f ps, total negative %.1f ps, %d failing endpoints" \
        [expr {$passed ? "PASS" : "FAIL"}] $check $mode $corner $worst $total $failing]
    if {!$passed} {
        set status 1
        report_checks -path_delay $side -group_path_count 3 -digits 1 -fields {fanout cap slew}
    }
}

# Clock latency from the root and skew across the hierarchy, at the slow corner in the functional mode
if {$::env(LATENCY)} {
    if {!$::env(CLOCK_TREE)} {
        puts "SKIP qrd_root_tile_latency no clock tree at both levels yet"
        puts "SKIP qrd_hierarchy_skew no clock tree at both levels yet"
        exit 1
    }
    set latest_tile {0 ""}
    set earliest {}
    set latest {}
    set count 0
    foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts "FAIL qrd_root_tile_latency [get_full_name $pin] has no clock arrival"
            exit 1
        }
        incr count
        set name [get_full_name $pin]
        if {[string match *u_tile/* $name] && $late > [lindex $latest_tile 0]} {
            set latest_tile [list $late $name]
        }
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    set passed [expr {[lindex $latest_tile 1] ne "" && [lindex $latest_tile 0] <= $::env(ROOT_MAX)}]
    puts [format "%s qrd_root_tile_latency %.1f ps at %s (limit %s ps, late arrival)" \
        [expr {$passed ? "PASS" : "FAIL"}] {*}$latest_tile $::env(ROOT_MAX)]
    if {!$passed} { set status 1 }
    set skew [expr {$latest - $earliest}]
    set passed [expr {$skew <= $::env(SKEW_MAX)}]
    puts [format "%s qrd_hierarchy_skew %.1f ps over %d flops, late %.1f against early %.1f (limit %s ps)" \
        [expr {$passed ? "PASS" : "FAIL"}] $skew $count $latest $earliest $::env(SKEW_MAX)]
    if {!$passed} { set status 1 }
}
exit $status
