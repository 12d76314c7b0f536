# qrd_top, scan shift mode

set clk_period 10000

# Shift clock
# axi_clk is not defined here, because the AXI clock gate passes clk while test_mode is high.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds scan enable and test mode high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]
# Same reason: test mode selects clk for every register.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Every data port toggles during shift, so the tester gets half of the shift period on each side.
set data_in [get_ports -filter "direction == input" {scan_in[*] snap_* chan_* out_* s_axi_*}]
set data_out [get_ports -filter "direction == output" {scan_out[*] snap_* chan_* out_* s_axi_* irq}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $data_in
set_input_delay {*}$core_clock -min 0 $data_in
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $data_out
set_output_delay {*}$core_clock -min 0 $data_out

# Asynchronous resets
# rst_n and axi_rst_n may change at any time and enter two-stage synchronisers on clk, so they have no
# clocked budget. They are referred to clk only so that the bound below has a start; the wire to the first
# synchroniser stage is bounded to one core period and its hold check is dropped.
set_input_delay {*}$core_clock 0 [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency $::env(CORE_PERIOD_PS) -from [get_ports {rst_n axi_rst_n}]
# Same reason: the first synchroniser stage resolves any arrival, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
