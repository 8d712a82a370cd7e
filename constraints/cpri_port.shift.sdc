# cpri_port scan shift mode
#
# Times in ps, loads in fF. Every clock shifts at 100 MHz.

# Shift: the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins control every register.
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk}]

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

# lane ports and scan chains 0 and 1
set lane_in [get_ports {serdes_rx_block[*] serdes_rx_lock serdes_rx_phase[*] scan_in[0] scan_in[1]}]
set lane_out [get_ports {serdes_tx_block[*] scan_out[0] scan_out[1]}]
set_input_delay {*}$lane -max 5000 $lane_in
set_input_delay {*}$lane -min 0 $lane_in
set_output_delay {*}$lane -max 5000 $lane_out
set_output_delay {*}$lane -min 0 $lane_out

# core ports and scan chains 2 to 7
set core_in [get_ports {xtx_rsp_* cwtx_cm_valid cwtx_cm_data[*] cwtx_vendor_valid cwtx_vendor_data[*] tmr_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] axc_limit[*] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {xrx_* xtx_req_* cwrx_* cwtx_cm_take cwtx_vendor_take cfg_rvalid cfg_rdata[*] cfg_irq cfg_tx_frame_state scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# resets
# Scan shift runs with both resets released, and in test mode the reset pins drive the registers'
# resets straight, so they are held inactive here. Their paths are timed in functional mode.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# lane and core crossings
# The two clocks come from separate tester channels and no chain spans both, so crossings are
# bounded to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# As above, from the core side.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between unrelated clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# As above, from the core side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
