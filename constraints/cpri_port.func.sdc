# cpri_port functional mode
#
# Times in ps, loads in fF.

# Hold the scan enable low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clock
create_clock -name lane_clk -period 2712 [get_ports lane_clk]
set_clock_uncertainty -setup 80 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# SerDes interface, north edge
# The top's SerDes budget of 1100 ps in and 1000 ps out, plus 50 ps of top wiring.
set serdes_in [get_ports {serdes_rx_block[*] serdes_rx_lock serdes_rx_phase[*]}]
set_input_delay {*}$lane -max 1150 $serdes_in
set_input_delay {*}$lane -min 0 $serdes_in
set_output_delay {*}$lane -max 1050 [get_ports {serdes_tx_block[*]}]
set_output_delay {*}$lane -min 0 [get_ports {serdes_tx_block[*]}]

# crossbar, control word, timer and register bus, south edge
set core_in [get_ports {xtx_rsp_* cwtx_cm_valid cwtx_cm_data[*] cwtx_vendor_valid cwtx_vendor_data[*] tmr_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] axc_limit[*]}]
set core_out [get_ports {xrx_* xtx_req_* cwrx_* cwtx_cm_take cwtx_vendor_take cfg_rvalid cfg_rdata[*] cfg_irq cfg_tx_frame_state}]
set_input_delay {*}$core -max 450 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 450 $core_out
set_output_delay {*}$core -min 0 $core_out

# scan chains 0 and 1 on the lane clock, 2 to 7 on the core clock
set_input_delay {*}$lane -max 1356 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$lane -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$lane -max 1356 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# scan enable and test mode
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# resets
# Both resets assert asynchronously into reset synchronizers, or their bypass in test mode, so they
# get a bound of one core cycle in place of an input delay. The top's bound of 1,000 ps starts at its
# own pin, and its wiring to the farthest partition took up to 70 ps in flat timing, so the partition
# keeps 850 ps of it.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
# The raw core reset gates each outgoing valid and take after its register, so that no handshake
# completes once reset is asserted. It must reach the receiver before the first edge one core cycle
# after its assertion, so these paths are bounded by the core period, the output delay included.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports {xrx_valid xtx_req_valid cwrx_valid cwtx_cm_take cwtx_vendor_take cfg_rvalid}]
# Release is synchronized inside, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# lane and core crossings
# The lane clock has no fixed phase to the core clock. Every crossing goes through a two-stage
# synchronizer or a Gray-coded FIFO pointer, so it is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# As above, from the core side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between unrelated clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# As above, from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
