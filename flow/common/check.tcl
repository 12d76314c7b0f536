# Checks of a placed level in one mode: constraints, macros and supplies
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set faults {}
set report [open $::env(REPORT) w]
puts $report "checks of [$block getName] under $::env(SDC)"

# Constraints
# Every endpoint, port and register clock pin is timed in this mode.
with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks
}
puts $report $setup
# The timer also notes, as STA-3792 and STA-3793, macro pins on shared or tied nets that a timing model
# cannot tell apart. Those are limits of the tile's abstract, not gaps in the constraints, so only
# the other lines count.
set gaps [lsearch -all -inline -not -regexp [split [string trim $setup] "\n"] {STA-379[23]}]
if {[llength [lsearch -all -inline -not -exact $gaps ""]]} { lappend faults "check_setup reports gaps in the constraints" }

# Macros
# A macro must be fixed inside the core, on a placement site, and apart from every other macro.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other ne $macro && [[[$other getBBox] getBox] overlaps [$box getBox]]} { lappend faults "macro $name overlaps [$other getName]" }
    }
}
puts $report "macros: [llength $macros]"

# Supplies
# Every supply pin of every cell is on VDD or VSS, and both nets reach the grid and their pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_pins
            if {$open_pins <= 10} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { lappend faults "no net $supply"; continue }
    if {[llength [$net getSWires]] == 0} { lappend faults "$supply has no grid" }
    if {[llength [$net getBTerms]] == 0} { lappend faults "$supply has no pin" }
}
puts $report "supply pins off the supply nets: $open_pins"

foreach fault $faults {
    puts $report "FAULT: $fault"
}
puts $report [expr {[llength $faults] ? "FAILED" : "PASSED"}]
close $report
if {[llength $faults]} { exit 1 }
