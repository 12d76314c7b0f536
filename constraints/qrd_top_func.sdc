# qrd_top, functional mode

# The core period comes from the speed grade: 1176 ps at 850 MHz, 1111 ps at 900 MHz.
set clk_period $::env(CORE_PERIOD_PS)
set axi_period [expr {2 * $clk_period}]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# The divider's clock gate passes every other clk pulse, so axi_clk rises with clk edges 1, 3, 5 and falls
# with edge 2; it is defined on the gate's output, where the tree builder can balance it with clk.
set axi_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the AXI clock gate follows its divider enable.
set_case_analysis 0 [get_ports test_mode]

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
set axi_clock [at_mean_arrival axi_clk]

# Snapshot and channel streams
set stream_in [get_ports {snap_valid snap_data[*] snap_last chan_valid chan_data[*] chan_last}]
set stream_out [get_ports {snap_ready chan_ready}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out

# Output stream
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set result_out [get_ports {out_valid out_data[*] out_kind out_last}]
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $result_out
set_output_delay {*}$core_clock -min 0 $result_out

# AXI4-Lite
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_clock -max [expr {0.55 * $axi_period}] $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in
set_output_delay {*}$axi_clock -max [expr {0.55 * $axi_period}] $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out

# AXI phase, launched on clk
set_output_delay {*}$core_clock -max [expr {0.55 * $clk_period}] [get_ports s_axi_aclken]
set_output_delay {*}$core_clock -min 0 [get_ports s_axi_aclken]

# Scan data
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and axi_rst_n may change at any time and enter two-stage synchronisers on clk, so they have no
# clocked budget. They are referred to clk only so that the bound below has a start; the wire to the first
# synchroniser stage is bounded to one core period and its hold check is dropped.
set_input_delay {*}$core_clock 0 [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]
# Same reason: the first synchroniser stage resolves any arrival, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
