# Flat timing of the top with every tile netlist under its instance, one mode and corner a session
source $::env(CHECKS_DIR)/read_design.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set status 0
puts "flat timing: $::env(TOP), mode $mode, corner $corner, $::env(PARASITICS),\
    clocks [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal (no clock tree at both levels yet)"}]"

# Reference registers of the port budgets
# The SDC's at_mean_arrival picks the register nearest the mean clock arrival. The open timer's version
# keeps it in ::clock_arrival::chosen, while the place-and-route tool's only returns it, so there we ask
# again. This must come before shift frees scan_en, so that it sees the clock network that the SDC saw.
set references [dict create]
if {$::env(CLOCK_TREE)} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set chosen [array names ::clock_arrival::chosen "$name,*"]
        if {[llength $chosen]} {
            dict set references $name $::clock_arrival::chosen([lindex $chosen 0])
            continue
        }
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} { dict set references $name [lindex $words $at+1] }
    }
}

# Clock gates in shift
# The open timer passes no rising edge through an ICG whose test enable is held at 1, so with scan_en
# held high every flop behind a gate would go untimed there. In shift the check leaves scan_en free
# instead, which times the functional paths at the shift period as well and so only adds paths. The
# place-and-route tool's timer passes the edge, and there the freed scan_en only adds those paths.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Every flop must see its clock, or its paths go unchecked.
# Both timers give an unclocked pin the arrival INF or -INF rather than an empty one.
proc clocked {arrival} {
    expr {[string is double -strict $arrival] && abs($arrival) < 1e20}
}
set unclocked {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    if {![clocked [get_property $pin arrival_max_rise]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
    puts "FAIL qrd_flat_clocked_${mode}_$corner [llength $unclocked] flops have no clock, such as [lrange $unclocked 0 2]"
    set status 1
}

# The tile instance that holds a cell or pin, or top
set tiles [lmap tile [get_cells -filter "ref_name == qrd_tile" *] { get_full_name $tile }]
proc owner {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::tiles ? $head : "top"}
}

# Path kinds
# Every register and clock gate belongs to one tile or to the top. Paths from an input port or to an
# output port form their own kind, and the named groups below share out every other path.
set launch [dict create top {}]
set capture [dict create top {}]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach cell [concat [all_registers] $gates] {
    set group [owner [get_full_name $cell]]
    if {$cell ni $gates} { dict lappend launch $group $cell }
    dict lappend capture $group $cell
}
set tile_launch {}
set tile_capture {}
foreach tile $tiles {
    lappend tile_launch {*}[dict get $launch $tile]
    lappend tile_capture {*}[dict get $capture $tile]
}
group_path -name port -from [all_inputs -no_clocks]
group_path -name port -to [all_outputs]
group_path -name top_to_top -from [dict get $launch top] -to [dict get $capture top]
group_path -name top_to_tile -from [dict get $launch top] -to $tile_capture
group_path -name tile_to_top -from $tile_launch -to [dict get $capture top]
foreach tile $tiles {
    set others {}
    foreach other $tiles {
        if {$other ne $tile} { lappend others {*}[dict get $capture $other] }
    }
    group_path -name inside_tile -from [dict get $launch $tile] -to [dict get $capture $tile]
    group_path -name tile_to_tile -from [dict get $launch $tile] -to $others
}
set kinds {inside_tile tile_to_tile top_to_tile tile_to_top top_to_top port}

# Port budgets
# With a tree and no reference register the ports would be timed from the ideal edge.
if {$::env(CLOCK_TREE)} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $references $name]} {
            puts "FAIL qrd_flat_port_budgets_${mode}_$corner $name has no reference register, so its ports count from the ideal edge"
            set status 1
            continue
        }
        set pin [dict get $references $name]
        set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        puts [format "port budgets: %s from %s (%s), clock arrival %.1f ps, nearest the mean register arrival" \
            $name [get_full_name $pin] [owner [get_full_name $pin]] $middle]
    }
}

# Verdict over every endpoint, then the worst slack and failing endpoints of each kind
foreach check $::env(CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    set passed [expr {$worst >= 0}]
    puts [format "%s qrd_flat_%s_%s_%s worst slack %.1f ps, total negative %.1f ps, %d failing endpoints" \
        [expr {$passed ? "PASS" : "FAIL"}] $check $mode $corner $worst $total $failing]
    if {!$passed} { set status 1 }

    # Paths that no kind took stay in the clock groups and the like, which are listed too.
    set leftover {}
    foreach group [sta::path_group_names] {
        if {$group ni $kinds && $group ne "unconstrained"} { lappend leftover $group }
    }
    set failed_kinds {}
    foreach kind [concat $kinds $leftover] {
        set ends [find_timing_paths -path_delay $side -path_group [list $kind] -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set count 0
        foreach end $ends {
            if {[get_property $end slack] < 0} { incr count }
        }
        if {![llength $ends]} {
            set ends [find_timing_paths -path_delay $side -path_group [list $kind] -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
            if {$kind in $kinds} { puts [format "kind %-5s %-12s no paths" $check $kind] }
            continue
        }
        set end [lindex $ends 0]
        puts [format "kind %-5s %-12s worst %8.1f ps, %5d failing endpoints, %s to %s" \
            $check [string map {" " _} $kind] [get_property $end slack] $count \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$count} { lappend failed_kinds $kind }
    }
    foreach kind $failed_kinds {
        puts "worst $check paths, $kind:"
        report_checks -path_delay $side -path_group [list $kind] -group_path_count 3 -endpoint_path_count 1 \
            -digits 1 -fields {fanout cap slew}
    }
}

# Clock latency from the root and skew across the hierarchy, at the slow corner in the functional mode
# The skew is the latest late arrival against the earliest early one over every flop. The spread of
# the mid arrivals and each extreme flop's own early to late spread are printed beside it.
if {$::env(LATENCY)} {
    if {!$::env(CLOCK_TREE)} {
        puts "SKIP qrd_root_tile_latency no clock tree at both levels yet"
        puts "SKIP qrd_hierarchy_skew no clock tree at both levels yet"
        exit 1
    }
    set latest_tile {0 ""}
    set earliest {}
    set latest {}
    set low {}
    set high {}
    set count 0
    foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![clocked $early] || ![clocked $late]} {
            puts "FAIL qrd_root_tile_latency [get_full_name $pin] has no clock arrival"
            exit 1
        }
        incr count
        set name [get_full_name $pin]
        set middle [expr {($early + $late) / 2.0}]
        if {[owner $name] ne "top" && $late > [lindex $latest_tile 0]} {
            set latest_tile [list $late $name]
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $late $name] }
        if {$latest eq "" || $late > [lindex $latest 1]} { set latest [list $early $late $name] }
        if {$low eq "" || $middle < [lindex $low 0]} { set low [list $middle $name] }
        if {$high eq "" || $middle > [lindex $high 0]} { set high [list $middle $name] }
    }
    set passed [expr {[lindex $latest_tile 1] ne "" && [lindex $latest_tile 0] <= $::env(ROOT_MAX)}]
    puts [format "%s qrd_root_tile_latency %.1f ps at %s (limit %s ps, late arrival)" \
        [expr {$passed ? "PASS" : "FAIL"}] {*}$latest_tile $::env(ROOT_MAX)]
    if {!$passed} { set status 1 }

    lassign $earliest earliest_early earliest_late earliest_name
    lassign $latest latest_early latest_late latest_name
    set skew [expr {$latest_late - $earliest_early}]
    set passed [expr {$skew <= $::env(SKEW_MAX)}]
    puts [format "%s qrd_hierarchy_skew %.1f ps over %d flops, late %.1f at %s (%s) against early %.1f at %s (%s) (limit %s ps)" \
        [expr {$passed ? "PASS" : "FAIL"}] $skew $count $latest_late $latest_name [owner $latest_name] \
        $earliest_early $earliest_name [owner $earliest_name] $::env(SKEW_MAX)]
    if {!$passed} { set status 1 }
    puts [format "skew: mid arrivals spread %.1f ps, %.1f at %s (%s) to %.1f at %s (%s)" \
        [expr {[lindex $high 0] - [lindex $low 0]}] {*}$low [owner [lindex $low 1]] {*}$high [owner [lindex $high 1]]]
    puts [format "skew: late minus early %.1f ps at the earliest flop, %.1f ps at the latest flop" \
        [expr {$earliest_late - $earliest_early}] [expr {$latest_late - $latest_early}]]
}
exit $status
