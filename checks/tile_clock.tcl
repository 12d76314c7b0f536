# Tile clock latency window and skew, clk pin to every flop, with propagated clocks
set label qrd_tile_clock
if {!$::env(CLOCK_TREE)} {
    puts "SKIP ${label}_latency $::env(STAGE) has no clock tree yet"
    puts "SKIP ${label}_skew $::env(STAGE) has no clock tree yet"
    exit 1
}
source $::env(CHECKS_DIR)/read_design.tcl

# Each flop's latency is midway between its early and late arrival, as the port budgets take it; the
# skew is the latest late arrival against the earliest early one, so it holds the derates.
set latency_min $::env(LATENCY_MIN)
set latency_max $::env(LATENCY_MAX)
set skew_max $::env(SKEW_MAX)
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
    puts "FAIL ${label}_latency no flop clock pins found"
    exit 1
}
set low {}
set high {}
set earliest {}
set latest {}
foreach pin [get_pins $pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "FAIL ${label}_latency [get_full_name $pin] has no clock arrival"
        exit 1
    }
    set middle [expr {($early + $late) / 2.0}]
    if {$low eq "" || $middle < [lindex $low 0]} { set low [list $middle [get_full_name $pin]] }
    if {$high eq "" || $middle > [lindex $high 0]} { set high [list $middle [get_full_name $pin]] }
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
}
set status 0
set passed [expr {[lindex $low 0] >= $latency_min && [lindex $high 0] <= $latency_max}]
puts [format "%s ${label}_latency %.1f to %.1f ps over %d flops (window %s to %s ps, SS, %s); earliest %s, latest %s" \
    [expr {$passed ? "PASS" : "FAIL"}] [lindex $low 0] [lindex $high 0] [llength $pins] $latency_min $latency_max \
    $::env(STAGE) [lindex $low 1] [lindex $high 1]]
if {!$passed} { set status 1 }
set skew [expr {$latest - $earliest}]
set passed [expr {$skew <= $skew_max}]
puts [format "%s ${label}_skew %.1f ps, late %.1f against early %.1f (limit %s ps, SS with derates)" \
    [expr {$passed ? "PASS" : "FAIL"}] $skew $latest $earliest $skew_max]
if {!$passed} { set status 1 }
exit $status
