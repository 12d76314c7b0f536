# qrd_top ECO 2: the group mark taken during the forward vectors, and a group's descriptor, departure and
# ready decided at its first beat, on the routed top of release 1.3
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

set eco_name eco2
source $::env(FLOW_DIR)/top/eco_netlist.tcl

# Cells and nets by their netlist names, which lack the database's escapes
set insts_by_name {}
foreach inst [$block getInsts] {
    dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}
set nets_by_name {}
foreach net [$block getNets] {
    dict set nets_by_name [string map {\\ {}} [$net getName]] [$net getName]
}
proc inst_named {name} {
    if {![dict exists $::insts_by_name $name]} { error "no cell $name in the start database" }
    dict get $::insts_by_name $name
}
proc net_named {name} {
    if {[string match ${::eco_name}_* $name]} { return $name }
    if {![dict exists $::nets_by_name $name]} { error "no net $name in the start database" }
    dict get $::nets_by_name $name
}
proc move_term {term net_name} {
    if {[$term getNet] ne "NULL"} { dict set ::touched [[$term getNet] getName] 1 }
    $term disconnect
    $term connect [net $net_name]
}

# Edit calls of the netlist comparison
# eco_cell adds a gate, eco_flop a register that only the new netlist has, eco_move and eco_port take an
# endpoint onto its new logic, and eco_alias lists the nets that carry the same values as a reused one.
set cell_count 0
proc eco_cell {master pins} {
    set mapped {}
    foreach {pin name} $pins { lappend mapped $pin [net_named $name] }
    cell ${::eco_name}_[incr ::cell_count] $master $mapped
}
proc eco_flop {name neighbour qn} {
    set inst [flop $name $neighbour [list QN $qn]]
    regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name
    dict set ::registers [string map {\\ {}} $rtl_name] $inst
}
proc eco_flop_d {register name} {
    [[register $register] findITerm D] connect [net [net_named $name]]
}
proc eco_move {inst pin name} {
    lappend ::changed [inst_named $inst]
    move_term [[inst_named $inst] findITerm $pin] [net_named $name]
}
proc eco_port {port name} {
    set driver [driver_of [[[$::block findBTerm $port] getNet] getName]]
    if {![string match BUF* [[$driver getMaster] getName]]} { error "port $port has no output buffer" }
    lappend ::endpoint_ports $port
    move_term [$driver findITerm A] [net_named $name]
}
set aliases {}
proc eco_alias {name others} {
    dict set ::aliases [net_named $name] [lmap other $others {net_named $other}]
}
proc eco_remove {name} {
    lappend ::dead [inst_named $name]
}
proc driver_of {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}
set changed {}
set endpoint_ports {}
set dead {}
source $::env(EDITS)
puts "ECO cells added: [llength $added], of which flops [dict size $flops]"

# Gates left without loads
# Every gate that the moved endpoints no longer need goes, from the endpoints back, with the nets that
# nothing drives or loads any more.
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [lsearch -exact $added $driver] >= 0} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|qrd_tile)} $master]} continue
    set used 0
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
            foreach other [[$term getNet] getITerms] { if {![$other isOutputSignal]} { set used 1 } }
        }
    }
    if {$used} continue
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { lappend inputs [[$term getNet] getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        set other [$block findNet $input]
        if {$other eq "NULL"} continue
        if {[llength [$other getITerms]] + [llength [$other getBTerms]] == 0} {
            dict unset touched $input
            odb::dbNet_destroy $other
        } else {
            dict set touched $input 1
            lappend candidates $input
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "ECO cells removed: [llength $removed]"

# The ECO's gates need no reset placeholders: reset and every other reused net is taken as it stands,
# and after placement from the nearest net that carries the same values.
set global_nets {}
source $::env(FLOW_DIR)/top/eco_place.tcl
source $::env(FLOW_DIR)/top/eco_leaves.tcl

# Nearest copies of reused nets
# A new gate's input on a reused net moves to the net of the same values whose driver is nearest, so that
# it hangs on the nearest leaf of a buffer tree rather than on its root. A copy behind the hold repair's
# delay buffers (hold*) would add their delay to the new path, so those are left out.
proc behind_hold {net_name} {
    while 1 {
        set driver [driver_of $net_name]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        if {[string match hold* [$driver getName]]} { return 1 }
        set net_name [[[$driver findITerm A] getNet] getName]
    }
}
set retaken 0
foreach inst $added {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set name [[$term getNet] getName]
        if {![dict exists $aliases $name] || [[$term getMTerm] getName] in {CLK SE SI}} continue
        set best ""
        foreach candidate [concat [list $name] [dict get $aliases $name]] {
            set driver [driver_of $candidate]
            if {$driver eq "" || [behind_hold $candidate]} continue
            set reach [distance [$driver getLocation] [$inst getLocation]]
            if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $candidate] }
        }
        if {$best ne "" && [lindex $best 1] ne $name} {
            move_term $term [lindex $best 1]
            incr retaken
        }
    }
}
puts "inputs moved to a nearer copy of their net: $retaken"

source $::env(FLOW_DIR)/top/eco_scan.tcl
global_connect
check_placement

# Slack is reported at every moved endpoint and new flop
set endpoint_cells [concat [dict keys $flops] $changed]
source $::env(FLOW_DIR)/top/eco_route.tcl
