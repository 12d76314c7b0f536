# qrd_tile, functional mode (times in ps, loads in fF)

# Core clock
# The period comes from the speed grade: 1176 ps at 850 MHz, 1111 ps at 900 MHz.
set period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in normal operation.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Both ends of every hop between tiles are registers, so we share the period out along the hop.
# The sending tile gets 200 ps from its clock to its output pin, the channel and the clock spread
# between neighbouring tiles get 35 ps, and the receiving tile keeps the rest for its input paths.
# For hold each tile stands alone: an input takes no credit for the neighbour's clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set clock_to_pin 200
set channel 35
set input_max [expr {$clock_to_pin + $channel}]
set output_max [expr {$period - $setup_uncertainty - $clock_to_pin}]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
