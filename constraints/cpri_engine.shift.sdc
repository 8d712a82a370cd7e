# cpri_engine scan shift mode
#
# Times in ps, loads in fF. Every clock shifts at 100 MHz.

# Shift: the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins control every register.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released through shift, so that the reset synchronizers, which are
# outside the chains, stay released and no reset reaches a register while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n axil_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]

# clocks
# In shift the register interface clock comes from its own tester channel at the shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
foreach port {0 1 2 3} {
  create_clock -name lane${port}_clk -period 10000 [get_ports lane${port}_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# SerDes and the ports' lane chains
proc scan_ports {direction bits} { get_ports [lmap bit $bits { string cat scan_${direction}\[$bit\] }] }
foreach port {0 1 2 3} {
  set lane [at_mean_arrival lane${port}_clk]
  set first [expr {8 * $port + 6}]
  set chains [list $first [expr {$first + 1}]]
  set lane_in [concat [get_ports "serdes${port}_rx_block[*] serdes${port}_rx_lock serdes${port}_rx_phase[*]"] [scan_ports in $chains]]
  set lane_out [concat [get_ports "serdes${port}_tx_block[*]"] [scan_ports out $chains]]
  set_input_delay {*}$lane -max 5000 $lane_in
  set_input_delay {*}$lane -min 0 $lane_in
  set_output_delay {*}$lane -max 5000 $lane_out
  set_output_delay {*}$lane -min 0 $lane_out
  for {set bit [expr {$first + 2}]} {$bit < $first + 8} {incr bit} { lappend core_chains $bit }
}

# streams, C&M, frame pulse and the core's chains
lappend core_chains 1 2 3 4 5
set core_in [concat [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser m_axis_tready cm_tx_valid cm_tx_data[*] cm_tx_port[*] cm_rx_ready frame_pulse}] [scan_ports in $core_chains]]
set core_out [concat [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tdest[*] cm_tx_ready cm_rx_valid cm_rx_data[*] cm_rx_port[*]}] [scan_ports out $core_chains]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-Lite, interrupt and the register interface's chain
set axil_in [concat [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}] [scan_ports in 0]]
set axil_out [concat [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}] [scan_ports out 0]]
set_input_delay {*}$axil -max 5000 $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max 5000 $axil_out
set_output_delay {*}$axil -min 0 $axil_out
