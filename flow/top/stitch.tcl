# qrd_top scan chains, stitched by location after the first placement
# Each of the eight chains leaves the last tile at its scan_out pin, takes the top's flops of one
# strip of the band from north to south in bands a few rows high, and ends at the scan_out port
# that the last tile used to drive, through a new port buffer. The flops have QN only, so the top's
# part of a chain inverts.
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Last tile of the chain
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qrd_tile"} { dict set tiles [$inst getName] $inst }
}
set last_tile [dict get $tiles [lindex [lsort -dictionary [dict keys $tiles]] end]]

# Flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set count 8
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {double([llength $flops]) / $count}]
set band [expr {int(8 * 0.270 * $dbu)}]

for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {int(round($i * $per_chain))}] [expr {int(round(($i + 1) * $per_chain)) - 1}]]
    set order {}
    foreach flop $strip {
        lassign $flop x y inst
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend order [list $row $along $inst]
    }
    set order [lmap entry [lsort -integer -index 1 $order] { set entry }]
    set order [lmap entry [lsort -integer -index 0 $order] { lindex $entry 2 }]

    # A chain must not end on a synchroniser's first stage, so those flops go to the front.
    set first_stages [lmap inst $order { if {![string match *sync*stage_1* [$inst getName]]} continue; set inst }]
    set order [concat $first_stages [lmap inst $order { if {$inst in $first_stages} continue; set inst }]]

    # Old path from the last tile to the scan_out port, buffers only, which the chain replaces
    set head [$last_tile findITerm "scan_out\[$i\]"]
    set head_net [$head getNet]
    set port [$block findBTerm "scan_out\[$i\]"]
    set port_net [$port getNet]
    set net $port_net
    while {$net ne $head_net} {
        set driver [lindex [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "scan_out\[$i\] is driven through [$buffer getName], not by buffers alone"
        }
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne $port_net} { odb::dbNet_destroy $net }
        set net $upstream
    }
    [[lindex $order 0] findITerm SI] connect $head_net

    # Flop to flop
    for {set k 1} {$k < [llength $order]} {incr k} {
        set from [[lindex $order [expr {$k - 1}]] findITerm QN]
        if {[$from getNet] eq "NULL"} {
            $from connect [odb::dbNet_create $block "top_scan_chain${i}_$k"]
        }
        [[lindex $order $k] findITerm SI] connect [$from getNet]
    }

    # Chain end: a new buffer beside the scan_out port
    set last [[lindex $order end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "top_scan_chain${i}_end"]
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_output_buffer$i"]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$last getNet]
    [$buffer findITerm Y] connect $port_net
    puts "scan: top part of chain $i after [$head getName], [llength $order] flops"
}

# Legal placement
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

source $::env(FLOW_DIR)/common/report_timing.tcl
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
