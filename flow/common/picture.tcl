# Picture of a placed or routed layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.15 $::env(IMAGE)
