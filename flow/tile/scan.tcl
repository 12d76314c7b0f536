# qrd_tile scan swap: every flop becomes its scan twin
# The kit's scan flops have QN only, like the flops that synthesis uses, so the swap keeps every
# register's name, clock, data and output. Scan enable reaches every flop now; the scan inputs
# stay open until the chains are stitched by location after the first placement.
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match DLL* $master] && ![string match DHL* $master]} continue
    $inst getName
}]
if {[llength $plain]} { error "registers without a scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped"

write_db $::env(OUT)
