# Clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner {clock clk}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tile flops' mean latency behind the tile's clock pin
# The tile's views give the mean at an ideal clock edge. A slower edge at the pin delays every flop by
# as much as it delays the view's clock tree paths, which are tabled against the pin's transition.
proc table_at {index values slew} {
    for {set k 1} {$k < [llength $index] - 1 && $slew > [lindex $index $k]} {incr k} {}
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}
}
proc tile_latency {corner slew} {
    set folder [file dirname $::env(TILE_LIB)]
    set name $folder/qrd_tile_latency_[string tolower $corner].txt
    set file [open $name]
    set latency [string trim [read $file]]
    close $file
    if {![string is double -strict $latency]} {
        error "$name holds no latency"
    }
    set file [open $folder/qrd_tile_[string tolower $corner].lib]
    set text [read $file]
    close $file
    set shifts {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "the tile's [string tolower $corner] view has no ${kind}_clock_tree_path table"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "the tile's [string tolower $corner] view has no transition index for $template"
        }
        set index [split $index ,]
        set values [split $values ,]
        lappend shifts [expr {[table_at $index $values $slew] - [lindex $values 0]}]
    }
    expr {$latency + [mean $shifts]}
}

# The tile pins' mean clock transition; the late rising one is the slow corner's.
proc tile_pin_slew {} {
    mean [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == qrd_tile" *] -filter "name == clk"] {
        get_property $pin slew_max_rise
    }]
}
