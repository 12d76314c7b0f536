# Clock leaves of an ECO's new flops (flops: new flop and its neighbour register)

# Clock leaves
# Each new flop moves to the leaf of its neighbour's clock whose driver is nearest. A leaf's clock is
# the gate or port found by climbing its buffers.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "port" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && [string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set leaves {}
foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [list [clock_source $net] [driver_location $name]]
    }
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
dict for {inst neighbour} $flops {
    set term [$inst findITerm CLK]
    set source [lindex [dict get $leaves [[$term getNet] getName]] 0]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf leaf_source location
        if {$leaf_source ne $source} continue
        set reach [distance $location [$inst getLocation]]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $name] }
    }
    $term disconnect
    $term connect [net [lindex $best 1]]
    puts "[$inst getName] on [lindex $best 1] ($source)"
}
