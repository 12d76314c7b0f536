# Shared steps of the layout pictures

proc picture_read_layout {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DEF)
    set die [[ord::get_db_block] getDieArea]
    return [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

# Wiring in one dim colour, with supplies, fillers, pins and names hidden, as a ground for highlights
proc picture_dim_layout {} {
    foreach {control visible} {
        "Nets/Power" false "Nets/Ground" false "Instances/Physical/Fill cell" false
        "Misc/Instances/Pins" false "Misc/Instances/Names" false "Misc/Instances/Blockages" false
        "Misc/Scale bar" false "Shape Types/Pins" false "Shape Types/Pin Names" false
    } {
        gui::set_display_controls $control visible $visible
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            gui::set_display_controls "Layers/[$layer getName]" color $::env(DIM_COLOUR)
        }
    }
    gui::fit
}

# Macro names, sized to fit inside each macro
proc picture_macro_names {colour} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [regsub -all $::env(LABEL_TRIM) [string map {\\ {}} [$inst getName]] {}]
        set fit [expr {int([ord::dbu_to_microns [$box getDX]] / $::env(RESOLUTION) / (0.9 * [string length $name]))}]
        gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            $name center $colour [expr {min(18, $fit)}] ""
    }
}

# The die with a margin above and below for the title and notes
proc picture_save {width height margin} {
    save_image -resolution $::env(RESOLUTION) -area [list 0 [expr {-$margin}] $width [expr {$height + $margin}]] \
        $::env(IMAGE)
}
