# Constraints, wires and cells for the placement steps
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)

# The flow times the scan paths too, so scan enable and test mode are left free here; each of
# sign-off's modes holds them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Signal wires take the kit's fitted values. Clock wires are estimated on M5, where the tree will
# run, in place of the kit's 51 ohm/um.
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
