# cpri_engine functional mode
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

# register interface clock
# The SoC divides the core clock by 2 with rising edges aligned, so both are timed as one family.
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 40 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# lane clocks
foreach port {0 1 2 3} {
  create_clock -name lane${port}_clk -period 2712 [get_ports lane${port}_clk]
  set_clock_uncertainty -setup 80 [get_clocks lane${port}_clk]
  set_clock_uncertainty -hold 8 [get_clocks lane${port}_clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64}]

# port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

# SerDes, north edge
foreach port {0 1 2 3} {
  set lane($port) [at_mean_arrival lane${port}_clk]
  set serdes_in [get_ports "serdes${port}_rx_block[*] serdes${port}_rx_lock serdes${port}_rx_phase[*]"]
  set_input_delay {*}$lane($port) -max 1100 $serdes_in
  set_input_delay {*}$lane($port) -min 0 $serdes_in
  set_output_delay {*}$lane($port) -max 1000 [get_ports "serdes${port}_tx_block[*]"]
  set_output_delay {*}$lane($port) -min 0 [get_ports "serdes${port}_tx_block[*]"]
}

# baseband streams
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tdest[*]}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 450 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# C&M and frame pulse
set cm_in [get_ports {cm_tx_valid cm_tx_data[*] cm_tx_port[*] cm_rx_ready frame_pulse}]
set cm_out [get_ports {cm_tx_ready cm_rx_valid cm_rx_data[*] cm_rx_port[*]}]
set_input_delay {*}$core -max 550 $cm_in
set_input_delay {*}$core -min 0 $cm_in
set_output_delay {*}$core -max 550 $cm_out
set_output_delay {*}$core -min 0 $cm_out

# AXI4-Lite and interrupt
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$axil -max 900 $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max 900 $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# scan chains
# Chain 0 is the register interface's, chains 1 to 5 the core's own, then eight for each port:
# its first two on the lane clock and six on the core clock.
proc scan_ports {direction bits} { get_ports [lmap bit $bits { string cat scan_${direction}\[$bit\] }] }
set axil_chains {0}
set core_chains {1 2 3 4 5}
foreach port {0 1 2 3} {
  set first [expr {8 * $port + 6}]
  lappend lane_chains($port) $first [expr {$first + 1}]
  for {set bit [expr {$first + 2}]} {$bit < $first + 8} {incr bit} { lappend core_chains $bit }
}
set_input_delay {*}$axil -max 1000 [scan_ports in $axil_chains]
set_input_delay {*}$axil -min 0 [scan_ports in $axil_chains]
set_output_delay {*}$axil -max 1000 [scan_ports out $axil_chains]
set_output_delay {*}$axil -min 0 [scan_ports out $axil_chains]
set_input_delay {*}$core -max 500 [scan_ports in $core_chains]
set_input_delay {*}$core -min 0 [scan_ports in $core_chains]
set_output_delay {*}$core -max 500 [scan_ports out $core_chains]
set_output_delay {*}$core -min 0 [scan_ports out $core_chains]
foreach port {0 1 2 3} {
  set_input_delay {*}$lane($port) -max 1356 [scan_ports in $lane_chains($port)]
  set_input_delay {*}$lane($port) -min 0 [scan_ports in $lane_chains($port)]
  set_output_delay {*}$lane($port) -max 1356 [scan_ports out $lane_chains($port)]
  set_output_delay {*}$lane($port) -min 0 [scan_ports out $lane_chains($port)]
}

# scan enable and test mode
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# resets
# Every reset asserts asynchronously into reset synchronizers, or their bypass in test mode, so it
# gets a bound of one core cycle in place of an input delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n lane*_rst_n}]
# The synchronizers' asynchronous clear also gates the register interface's readies and valids at
# the pins. A reset must reach them before the first axil_clk edge one cycle after its assertion,
# so these paths get the axil_clk period, from which the output delay is taken as for any output.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}] \
  -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid irq}]
# Release is synchronized inside, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n lane*_rst_n}]
