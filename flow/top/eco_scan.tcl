# Scan stitching of an ECO's new flops

# Scan
# Each new flop goes into the chain just ahead of the nearest scan flop on its own clock leaf, which
# keeps the shift paths on either side as short in clock skew as before: the new flop takes that
# flop's scan input and scan enable, and its QN feeds that flop's SI. Synchronizer stages are left
# out, so that no chain changes at a synchronizer.
dict for {inst neighbour} $flops {
    set best ""
    set leaf [[$inst findITerm CLK] getNet]
    foreach other $scan_flops {
        if {[[$other findITerm CLK] getNet] ne $leaf || [string match *_sync.* [$other getName]]} continue
        set reach [distance [$other getLocation] [$inst getLocation]]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $other] }
    }
    set next [lindex $best 1]
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect $scan_enable
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $scan_in $scan_enable] { dict set touched [$net getName] 1 }
    puts "[$inst getName] stitched ahead of [$next getName]"
}
