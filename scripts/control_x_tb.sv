// Known control outputs after reset

`timescale 1ns/1ps

module control_x_tb;

  localparam int ResetCycles = 20;
  localparam int CheckFrom = 8;
  localparam int CheckCycles = 400;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       axil_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       axil_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  // outputs
  logic [65:0]  serdes_tx_block [4];
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [5:0]   m_axis_tdest;
  logic         cm_tx_ready;
  logic         cm_rx_valid;
  logic [31:0]  cm_rx_data;
  logic [1:0]   cm_rx_port;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [37:0]  scan_out;

  // The core clock runs at 1 ns, the register clock at half its rate with rising edges aligned,
  // and each lane clock at 2.712 ns with its own phase.
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) axil_clk <= ~axil_clk;
  for (genvar port = 0; port < 4; port++) begin : g_lane
    initial begin
      #(0.3 + 0.41 * port);
      forever #1.356 lane_clk[port] = ~lane_clk[port];
    end
  end

  // Every input is held at a known value: no request, every ready asserted, the lanes unlocked.
  cpri_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .lane0_clk        (lane_clk[0]),
    .lane0_rst_n      (lane_rst_n[0]),
    .lane1_clk        (lane_clk[1]),
    .lane1_rst_n      (lane_rst_n[1]),
    .lane2_clk        (lane_clk[2]),
    .lane2_rst_n      (lane_rst_n[2]),
    .lane3_clk        (lane_clk[3]),
    .lane3_rst_n      (lane_rst_n[3]),
    .serdes0_rx_block ('0),
    .serdes0_rx_lock  (1'b0),
    .serdes0_rx_phase ('0),
    .serdes0_tx_block (serdes_tx_block[0]),
    .serdes1_rx_block ('0),
    .serdes1_rx_lock  (1'b0),
    .serdes1_rx_phase ('0),
    .serdes1_tx_block (serdes_tx_block[1]),
    .serdes2_rx_block ('0),
    .serdes2_rx_lock  (1'b0),
    .serdes2_rx_phase ('0),
    .serdes2_tx_block (serdes_tx_block[2]),
    .serdes3_rx_block ('0),
    .serdes3_rx_lock  (1'b0),
    .serdes3_rx_phase ('0),
    .serdes3_tx_block (serdes_tx_block[3]),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     ('0),
    .s_axis_tdest     ('0),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tdest     (m_axis_tdest),
    .cm_tx_valid      (1'b0),
    .cm_tx_ready      (cm_tx_ready),
    .cm_tx_data       ('0),
    .cm_tx_port       ('0),
    .cm_rx_valid      (cm_rx_valid),
    .cm_rx_ready      (1'b1),
    .cm_rx_data       (cm_rx_data),
    .cm_rx_port       (cm_rx_port),
    .frame_pulse      (1'b0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    ('0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     ('0),
    .s_axil_wstrb     ('0),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    ('0),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  int unknown_cycles [string];
  int first_unknown [string];
  int checked;
  int failed;

  // Count the cycles in which an output has an unknown bit.
  function automatic void expect_known(string name, logic [127:0] value, int cycle);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
    end
    if ($isunknown(value)) begin
      if (first_unknown[name] < 0) first_unknown[name] = cycle;
      unknown_cycles[name]++;
    end
  endfunction

  initial begin
    $display("holding every reset for %0d core cycles", ResetCycles);
    repeat (ResetCycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    lane_rst_n = '1;
    repeat (CheckFrom) @(posedge core_clk);
    $display("checking the outputs from %0d to %0d core cycles after reset", CheckFrom, CheckFrom + CheckCycles);

    // Sample on the falling edge. Data buses count only while their valid is asserted.
    for (int cycle = CheckFrom; cycle < CheckFrom + CheckCycles; cycle++) begin
      @(negedge core_clk);
      for (int port = 0; port < 4; port++) begin
        expect_known($sformatf("serdes%0d_tx_block", port), 128'(serdes_tx_block[port]), cycle);
      end
      expect_known("s_axis_tready", 128'(s_axis_tready), cycle);
      expect_known("m_axis_tvalid", 128'(m_axis_tvalid), cycle);
      expect_known("cm_tx_ready", 128'(cm_tx_ready), cycle);
      expect_known("cm_rx_valid", 128'(cm_rx_valid), cycle);
      expect_known("s_axil_awready", 128'(s_axil_awready), cycle);
      expect_known("s_axil_wready", 128'(s_axil_wready), cycle);
      expect_known("s_axil_bvalid", 128'(s_axil_bvalid), cycle);
      expect_known("s_axil_arready", 128'(s_axil_arready), cycle);
      expect_known("s_axil_rvalid", 128'(s_axil_rvalid), cycle);
      expect_known("irq", 128'(irq), cycle);
      expect_known("scan_out", 128'(scan_out), cycle);
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata, cycle);
        expect_known("m_axis_tdest", 128'(m_axis_tdest), cycle);
      end
      if (cm_rx_valid === 1'b1) begin
        expect_known("cm_rx_data", 128'(cm_rx_data), cycle);
        expect_known("cm_rx_port", 128'(cm_rx_port), cycle);
      end
      if (s_axil_bvalid === 1'b1) expect_known("s_axil_bresp", 128'(s_axil_bresp), cycle);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", 128'(s_axil_rdata), cycle);
        expect_known("s_axil_rresp", 128'(s_axil_rresp), cycle);
      end
      checked++;
    end

    // report each output
    failed = 0;
    foreach (unknown_cycles[name]) begin
      if (unknown_cycles[name] != 0) begin
        failed++;
        $display("FAIL %s is unknown in %0d of %0d cycles, first %0d cycles after reset", name, unknown_cycles[name],
          checked, first_unknown[name]);
      end else begin
        $display("ok   %s known", name);
      end
    end
    if (failed != 0) begin
      $display("CONTROL X CHECK FAILED: %0d of %0d outputs unknown after reset", failed, unknown_cycles.num());
      $fatal(1);
    end
    $display("CONTROL X CHECK PASSED: %0d outputs known in %0d cycles after reset", unknown_cycles.num(), checked);
    $finish;
  end

endmodule
