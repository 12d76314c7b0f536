# Picture of the placed top from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins; wires and the supply grid stay hidden
set options {}
foreach {control visible} {Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.45 {*}$options $::env(IMAGE)
