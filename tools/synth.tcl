# Synthesis of one level with gatesyn; the make include sets the environment.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library read is RVT, so it sets the units, and the only sequential library read is RVT,
# so every flop and clock gate is RVT; LVT and SLVT serve the logic.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEFS)
source $::env(SYNTH_RC)

# The port budgets count from the registers' mean clock arrival once the tree is built, so the tree
# adds nothing at the ports; left at its default, the estimate takes its depth off every output path.
set_layout_estimate -figures {latency 0}

# Design rules
# Registers stay as written and store their own polarity, so that signoff's structure check and the
# equivalence check pair them by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
switch $::env(SYNTH_HIERARCHY) {
    flat {}
    modules { set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP_MIN_SIZE) }
    default { error "SYNTH_HIERARCHY must be flat or modules" }
}

# Design
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist -flat $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Counts
set cells 0
set flops 0
set slvt 0
set area 0.0
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+([\d.]+)\s+cells$} $line -> cells area]} continue
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { incr flops $number }
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt $number }
}
close $usage
if {$cells == 0} { error "no cell count in $out/cells.txt" }
set counts [open $::env(SYNTH_COUNTS) w]
puts $counts "| design | cells | flops | area (um2) | SLVT share |"
puts $counts "| $top | $cells | $flops | $area | [format %.1f%% [expr {100.0 * $slvt / $cells}]] |"
close $counts
