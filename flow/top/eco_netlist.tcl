# Netlist edits of a functional ECO on the routed top: registers by RTL name, new cells and nets, and
# the reset trees

# Registers of the start netlist
# Registers keep their RTL names with a suffix for the kind of flop. The scan flops have only QN, so a
# register's value is the inverse of its QN net.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start database" }
    dict get $::registers $name
}
proc pin_net {inst pin} {
    [[$inst findITerm $pin] getNet] getName
}
proc qn {name} {
    pin_net [register $name] QN
}

# Netlist edits
# Every new gate is named ECO_g_* and every new net ECO_*, where ECO is eco_name. New flops take the
# names that synthesis of the patched RTL gives them, so that equivalence pairs them.
set added {}
set touched {}
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name 1
    return $net
}
proc cell {name master pins} {
    regsub "^${::eco_name}_" $name "${::eco_name}_g_" name
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [net $net_name]
    }
    lappend ::added $inst
    return $inst
}
# A new flop starts on the clock net of the register named as its neighbour, and moves to the nearest
# leaf of the same clock once placed.
set flops {}
proc flop {name neighbour pins} {
    set inst [cell $name SDFHx1_ASAP7_75t_R [concat [list CLK [pin_net [register $neighbour] CLK]] $pins]]
    dict set ::flops $inst $neighbour
    return $inst
}
# A changed register keeps its cell. Its old D net becomes an input of the new gate in front of it.
set changed {}
proc redirect_d {name new_net} {
    lappend ::changed [register $name]
    set term [[register $name] findITerm D]
    set old [[$term getNet] getName]
    $term disconnect
    $term connect [net $new_net]
    dict set ::touched $old 1
    return $old
}

# Reset trees
# Each reset leaves its synchronizer through a tree of buffers and inverters. A new cell takes the tree
# net of the polarity it needs that is driven closest to it, so that no tree branch grows long.
proc tree {root polarity} {
    set nets [list [list $root $polarity]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry name sense
        lappend found [list $name $sense]
        foreach term [[$::block findNet $name] getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master kind]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [[$out getNet] getName] [expr {$kind eq "INV" ? !$sense : $sense}]]
                }
            }
        }
    }
    return $found
}
proc driver_location {name} {
    foreach term [[$::block findNet $name] getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    error "net $name has no driving cell"
}
