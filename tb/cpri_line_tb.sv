// CPRI line testbench

`timescale 1ns/1ps

module cpri_line_tb;
  import cpri_tb_pkg::*;

  localparam real BlockCycles = 3125.0 / 1152.0;
  localparam real FrameCycles = 3125.0 / 12.0;
  localparam logic [7:0] TypeHyper = 8'h78;
  localparam logic [7:0] TypeFrame = 8'h4B;
  localparam logic [7:0] TypeIdle  = 8'h1E;
  localparam int TxFrame = 2;

  real         core_period = 1.0;
  string       test_name = "line_sanity";
  int unsigned seed = 1;
  int          failures = 0;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       axil_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       axil_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  // SerDes
  logic [65:0] rx_block [4] = '{default: '0};
  logic [3:0]  rx_lock = '0;
  logic [65:0] tx_block [4];

  // streams, C&M, frame pulse
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [5:0]   m_axis_tdest;
  logic         cm_tx_valid = 1'b0;
  logic         cm_tx_ready;
  logic [31:0]  cm_tx_data = '0;
  logic [1:0]   cm_tx_port = '0;
  logic         cm_rx_valid;
  logic [31:0]  cm_rx_data;
  logic [1:0]   cm_rx_port;
  logic         frame_pulse = 1'b0;

  // register interface
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic [37:0] scan_out;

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
    .serdes0_rx_block (rx_block[0]),
    .serdes0_rx_lock  (rx_lock[0]),
    .serdes0_rx_phase (6'd0),
    .serdes0_tx_block (tx_block[0]),
    .serdes1_rx_block (rx_block[1]),
    .serdes1_rx_lock  (rx_lock[1]),
    .serdes1_rx_phase (6'd0),
    .serdes1_tx_block (tx_block[1]),
    .serdes2_rx_block (rx_block[2]),
    .serdes2_rx_lock  (rx_lock[2]),
    .serdes2_rx_phase (6'd0),
    .serdes2_tx_block (tx_block[2]),
    .serdes3_rx_block (rx_block[3]),
    .serdes3_rx_lock  (rx_lock[3]),
    .serdes3_rx_phase (6'd0),
    .serdes3_tx_block (tx_block[3]),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (128'd0),
    .s_axis_tdest     (6'd0),
    .s_axis_tuser     (1'b0),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tdest     (m_axis_tdest),
    .cm_tx_valid      (cm_tx_valid),
    .cm_tx_ready      (cm_tx_ready),
    .cm_tx_data       (cm_tx_data),
    .cm_tx_port       (cm_tx_port),
    .cm_rx_valid      (cm_rx_valid),
    .cm_rx_ready      (1'b1),
    .cm_rx_data       (cm_rx_data),
    .cm_rx_port       (cm_rx_port),
    .frame_pulse      (frame_pulse),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (4'hF),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (38'd0),
    .scan_out         (scan_out)
  );

  // run the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(core_period / 2.0);
    forever #(core_period) axil_clk = ~axil_clk;
  end

  // Place each lane edge on its exact time, so that the lane keeps pace with the frame timer
  // (368.64 MHz) and no FIFO level drifts over a run. A held lane skips its edges and comes back
  // in its old phase.
  bit [3:0] lane_hold = '0;

  for (genvar p = 0; p < 4; p++) begin : g_lane_clock
    initial begin
      realtime edge_time;
      #(0.31 * (p + 1) * core_period);
      edge_time = $realtime;
      forever begin
        edge_time += 1.35633681 * core_period;
        #(edge_time - $realtime);
        if (!lane_hold[p] || lane_clk[p]) lane_clk[p] = ~lane_clk[p];
      end
    end
  end

  // progress, failure and pseudo-random helpers
  function automatic void note(string text);
    $display("%0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("%0.1f ns %s: FAIL %s", $realtime, test_name, text);
  endfunction

  function automatic int rand_range(int low, int high);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return low + int'((seed >> 8) % 32'(high - low + 1));
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d check(s) failed", test_name, failures);
    end
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic frames(real count);
    #(count * FrameCycles * core_period);
  endtask

  // count register handshakes at the edge that completes them
  int          aw_done = 0;
  int          w_done = 0;
  int          b_done = 0;
  int          ar_done = 0;
  int          r_done = 0;
  logic [1:0]  b_resp = '0;
  logic [31:0] r_data = '0;

  always @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) aw_done++;
    if (s_axil_wvalid && s_axil_wready) w_done++;
    if (s_axil_bvalid) begin
      b_done++;
      b_resp = s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready) ar_done++;
    if (s_axil_rvalid) begin
      r_done++;
      r_data = s_axil_rdata;
    end
  end

  // AXI4-Lite master, inputs changed on the falling edge
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    int aw_start = aw_done;
    int w_start = w_done;
    int b_start = b_done;
    int wait_cycles = 0;
    @(negedge axil_clk);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid || b_done == b_start) begin
      @(negedge axil_clk);
      if (aw_done != aw_start) s_axil_awvalid = 1'b0;
      if (w_done != w_start) s_axil_wvalid = 1'b0;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("bench: write of %h never answered", addr));
        finish_run();
      end
    end
    if (b_resp != 2'b00) fail($sformatf("bench: write of %h answered %0d", addr, b_resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int ar_start = ar_done;
    int r_start = r_done;
    int wait_cycles = 0;
    @(negedge axil_clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid || r_done == r_start) begin
      @(negedge axil_clk);
      if (ar_done != ar_start) s_axil_arvalid = 1'b0;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("bench: read of %h never answered", addr));
        finish_run();
      end
    end
    data = r_data;
  endtask

  function automatic int tx_state(logic [31:0] status);
    return int'(status[3:2]);
  endfunction

  function automatic int rx_state(logic [31:0] status);
    return int'(status[1:0]);
  endfunction

  // poll PORT_STATUS until the states match (-1 matches any)
  task automatic wait_states(int port, int tx, int rx, real limit_frames, string what);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + limit_frames * FrameCycles * core_period;
    forever begin
      reg_read(port_reg(port, PortStatus), status);
      if ((tx < 0 || tx_state(status) == tx) && (rx < 0 || rx_state(status) == rx)) break;
      if ($realtime > limit) begin
        fail($sformatf("bench: port %0d never reached %s (PORT_STATUS %h)", port, what, status));
        finish_run();
      end
    end
  endtask

  // C&M words: queued here, driven on cm_tx, logged when taken
  logic [31:0] cm_pending_data [$];
  logic [1:0]  cm_pending_port [$];
  logic [31:0] cm_accepted [4][$];
  int          cm_taken = 0;
  int          cm_taken_seen = 0;

  always @(posedge core_clk) begin
    if (cm_tx_valid && cm_tx_ready) begin
      cm_accepted[cm_tx_port].push_back(cm_tx_data);
      cm_taken++;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (cm_tx_valid && cm_taken != cm_taken_seen) begin
        cm_taken_seen = cm_taken;
        cm_tx_valid = 1'b0;
      end
      if (!cm_tx_valid && cm_pending_data.size() > 0) begin
        cm_tx_data = cm_pending_data.pop_front();
        cm_tx_port = cm_pending_port.pop_front();
        cm_tx_valid = 1'b1;
      end
    end
  end

  task automatic cm_queue(int port, logic [31:0] data);
    cm_pending_data.push_back(data);
    cm_pending_port.push_back(2'(port));
  endtask

  task automatic cm_wait_taken(real limit_frames);
    realtime limit;
    limit = $realtime + limit_frames * FrameCycles * core_period;
    while (cm_pending_data.size() > 0 || cm_tx_valid) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("C&M word %h for port %0d not accepted within %0.0f basic frames",
                       cm_tx_data, cm_tx_port, limit_frames));
        return;
      end
    end
  endtask

  // received C&M words
  logic [31:0] cm_received [4][$];

  always @(posedge core_clk) begin
    if (cm_rx_valid) cm_received[cm_rx_port].push_back(cm_rx_data);
  end

  // vendor words, written only while the queue has room
  logic [31:0] vendor_accepted [4][$];

  task automatic vendor_queue(int port, logic [31:0] data);
    logic [31:0] status;
    reg_read(RegVendorStatus, status);
    if (status[4 + port]) begin
      note($sformatf("vendor queue of port %0d full, word %h not written", port, data));
      return;
    end
    reg_write(16'h0040 + 16'(4 * port), data);
    vendor_accepted[port].push_back(data);
  endtask

  // frame pulse and timer reference
  logic    pulse_level = 1'b0;
  realtime pulse_sampled = 0.0;

  always @(posedge core_clk) begin
    if (frame_pulse && !pulse_level) pulse_sampled = $realtime;
    pulse_level <= frame_pulse;
  end

  task automatic start_timer(int bfn);
    reg_write(RegTimerBfn, 32'(bfn));
    reg_write(RegTimerCtrl, 32'h1);
    @(negedge core_clk);
    frame_pulse = 1'b1;
    repeat (4) @(negedge core_clk);
    frame_pulse = 1'b0;
    note($sformatf("timer started with BFN %0d at %0.3f ns", bfn, pulse_sampled));
  endtask

  // Give the time at which the timer reaches block position P of its run.
  function automatic realtime timer_time(longint position);
    return pulse_sampled + 3.0 * core_period + real'(position) * BlockCycles * core_period;
  endfunction

  // Scramble a payload with x^58 + x^39 + 1. Bits [57:0] of the result carry the history in and
  // bits [121:58] the scrambled payload, whose top 58 bits are the history out.
  function automatic logic [121:0] scramble(logic [63:0] data, logic [57:0] history);
    logic [121:0] line;
    line = '0;
    line[57:0] = history;
    for (int i = 0; i < 64; i++) line[58 + i] = data[i] ^ line[19 + i] ^ line[i];
    return line;
  endfunction

  // far-end lane models: 0 silent, 1 idle blocks, 2 frames
  int          far_mode [4] = '{default: 0};
  int          far_block [4] = '{default: 0};
  int          far_x [4] = '{default: 0};
  int          far_hfn [4] = '{default: 0};
  int          far_bfn [4] = '{default: 0};
  logic [31:0] far_cm [4][$];
  logic [31:0] far_vendor [4][$];

  for (genvar p = 0; p < 4; p++) begin : g_far_end
    logic [57:0] history = '1;

    always @(posedge lane_clk[p]) begin
      logic [63:0]  payload;
      logic [1:0]   header;
      logic [121:0] line;
      payload = '0;
      header = 2'b10;
      if (far_mode[p] == 1) begin
        payload[7:0] = TypeIdle;
        header = 2'b01;
      end else if (far_mode[p] == 2) begin
        case (far_block[p])
          0: begin
            payload[7:0] = (far_x[p] == 0) ? TypeHyper : TypeFrame;
            payload[15:8] = 8'(far_x[p]);
            payload[23:16] = 8'(far_hfn[p]);
            payload[35:24] = 12'(far_bfn[p]);
            header = 2'b01;
          end
          1, 2: if (far_cm[p].size() > 0) payload[32:0] = {1'b1, far_cm[p].pop_front()};
          3: if (far_vendor[p].size() > 0) payload[32:0] = {1'b1, far_vendor[p].pop_front()};
          default: ;
        endcase
        far_block[p]++;
        if (far_block[p] == BlocksPerFrame) begin
          far_block[p] = 0;
          far_x[p]++;
          if (far_x[p] == FramesPerHyper) begin
            far_x[p] = 0;
            far_hfn[p]++;
            if (far_hfn[p] == HypersPerRadio) begin
              far_hfn[p] = 0;
              far_bfn[p] = (far_bfn[p] + 1) % 4096;
            end
          end
        end
      end
      line = scramble(payload, history);
      if (far_mode[p] == 0) begin
        rx_block[p] <= '0;
        rx_lock[p] <= 1'b0;
      end else begin
        history = line[121:64];
        rx_block[p] <= {line[121:58], header};
        rx_lock[p] <= 1'b1;
      end
    end
  end

  task automatic far_frames(int port, int x, int hfn, int bfn);
    @(negedge lane_clk[port]);
    far_block[port] = 0;
    far_x[port] = x;
    far_hfn[port] = hfn;
    far_bfn[port] = bfn;
    far_mode[port] = 2;
  endtask

  // line monitors: descramble the transmitted blocks and take frames apart
  bit          watching = 1'b0;
  logic [31:0] line_cm [4][$];
  logic [31:0] line_vendor [4][$];
  realtime     start_time [4][$];
  longint      start_position [4][$];
  bit          start_complete [4][$];
  int          line_frames [4] = '{default: 0};
  int          line_cut [4] = '{default: 0};
  int          line_bad [4] = '{default: 0};
  int          line_order [4] = '{default: 0};
  realtime     word_edge [4] = '{default: 0.0};
  int          word_blocks [4] = '{default: 0};
  logic [31:0] word_value [4] = '{default: '0};

  for (genvar p = 0; p < 4; p++) begin : g_monitor
    logic [57:0] history = '1;
    int          valid_run = 0;
    int          index = 0;
    longint      last_frame = -1;
    bit          contiguous = 1'b0;

    always @(posedge lane_clk[p]) begin
      logic [65:0]  block;
      logic [63:0]  payload;
      logic [121:0] line;
      longint       frame;
      longint       position;
      block = tx_block[p];
      line = {block[65:2], history};
      payload = line[121:58] ^ line[82:19] ^ line[63:0];
      history = line[121:64];
      if (!watching) begin
        valid_run = 0;
      end else if (block[1:0] == 2'b01 || block[1:0] == 2'b10) begin
        valid_run++;
      end else begin
        valid_run = 0;
        if (index != 0) line_cut[p]++;
        index = 0;
        contiguous = 1'b0;
      end

      if (valid_run > 1 && block[1:0] == 2'b01) begin
        if (index != 0) begin
          line_cut[p]++;
          contiguous = 1'b0;
        end
        index = 0;
        if (payload[7:0] == TypeHyper || payload[7:0] == TypeFrame) begin
          frame = (longint'(payload[35:24]) * HypersPerRadio + longint'(payload[23:16])) * FramesPerHyper
                  + longint'(payload[15:8]);
          if (contiguous && frame != last_frame + 1) line_order[p]++;
          if ((payload[15:8] == 8'd0) != (payload[7:0] == TypeHyper)) line_order[p]++;
          last_frame = frame;
          position = longint'(payload[23:16]) * BlocksPerHyper + longint'(payload[15:8]) * BlocksPerFrame;
          start_time[p].push_back($realtime);
          start_position[p].push_back(position);
          start_complete[p].push_back(1'b0);
          index = 1;
        end else if (payload[7:0] != TypeIdle) begin
          line_bad[p]++;
        end
        contiguous = 1'b0;
      end else if (valid_run > 1 && index != 0) begin
        if (index == 1 || index == 2) begin
          if (payload[32]) line_cm[p].push_back(payload[31:0]);
        end else if (index == 3) begin
          if (payload[32]) line_vendor[p].push_back(payload[31:0]);
        end
        index++;
        if (index == BlocksPerFrame) begin
          index = 0;
          line_frames[p]++;
          start_complete[p][start_complete[p].size() - 1] = 1'b1;
          contiguous = 1'b1;
        end
      end
    end

    // Note each lane edge that presents block 1 of a frame carrying a C&M word, looking one block
    // ahead of the SerDes.
    always @(posedge lane_clk[p]) begin
      logic [57:0]  ahead;
      logic [63:0]  payload;
      #(0.05);
      ahead = history;
      payload = descramble(tx_block[p][65:2], ahead);
      if (watching && valid_run > 1 && index == 1 && tx_block[p][1:0] == 2'b10 && payload[32]) begin
        word_edge[p] = $realtime - 0.05;
        word_value[p] = payload[31:0];
        word_blocks[p]++;
      end
    end
  end

  // compare the words accepted for a port with the words on its line
  function automatic void check_words(string kind, int port, logic [31:0] accepted [$],
                                      logic [31:0] sent [$], string effect);
    int count;
    count = (accepted.size() < sent.size()) ? accepted.size() : sent.size();
    for (int i = 0; i < count; i++) begin
      if (sent[i] != accepted[i]) begin
        fail($sformatf("%s word %h on port %0d where %h was next (word %0d of %0d): %s",
                       kind, sent[i], port, accepted[i], i, accepted.size(), effect));
        return;
      end
    end
    if (sent.size() < accepted.size()) begin
      fail($sformatf("%s word %h for port %0d never appeared (%0d of %0d seen): %s",
                     kind, accepted[sent.size()], port, sent.size(), accepted.size(), effect));
    end else if (sent.size() > accepted.size()) begin
      fail($sformatf("%s word %h on port %0d beyond the %0d expected, so a word went twice",
                     kind, sent[accepted.size()], port, accepted.size()));
    end else begin
      note($sformatf("all %0d %s words of port %0d seen once, in order", accepted.size(), kind, port));
    end
  endfunction

  function automatic void check_port_words(int port, string effect);
    check_words("C&M", port, cm_accepted[port], line_cm[port], effect);
    check_words("vendor", port, vendor_accepted[port], line_vendor[port], effect);
  endfunction

  // Give the latency in blocks from the timer's queue time to the pins for each complete frame
  // that started at the pins within the window.
  task automatic frame_latencies(int port, int advance, realtime from_time, realtime to_time,
                                 output real low, output real high, output real mean, output int count);
    real latency;
    low = 1.0e9;
    high = -1.0e9;
    mean = 0.0;
    count = 0;
    for (int i = 0; i < start_time[port].size(); i++) begin
      if (start_complete[port][i] && start_time[port][i] >= from_time && start_time[port][i] < to_time) begin
        latency = (start_time[port][i] - timer_time(start_position[port][i] - longint'(advance)))
                  / (BlockCycles * core_period);
        if (latency < low) low = latency;
        if (latency > high) high = latency;
        mean += latency;
        count++;
      end
    end
    if (count > 0) mean = mean / real'(count);
  endtask

  task automatic clear_port_status(int port);
    reg_write(port_reg(port, PortIrqStatus), 32'h1FF);
    reg_write(port_reg(port, PortAlignErrors), 32'h0);
  endtask

  // release the resets and check the register interface
  task automatic bring_up();
    logic [31:0] value;
    #(20.0 * core_period);
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(10.0 * core_period);
    lane_rst_n = '1;
    core_cycles(20);
    watching = 1'b1;
    reg_read(RegEngineId, value);
    if (value != 32'h43505249) begin
      fail($sformatf("bench: ENGINE_ID reads %h", value));
      finish_run();
    end
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(10);
  endtask

  // frame start, two-way C&M and vendor words with nothing disturbed
  task automatic test_line_sanity();
    int          port = 0;
    logic [31:0] value;
    logic [31:0] far_sent [$] = '{32'h6100_0000, 32'h6100_0001};
    real         low, high, mean;
    int          count;
    far_mode[port] = 1;
    bring_up();
    start_timer(7);
    far_frames(port, 250, 0, 7);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, RxFrameSync, 20, "FRAME_TX and FRAME_SYNC");
    note("port 0 in FRAME_TX and FRAME_SYNC");
    clear_port_status(port);

    for (int i = 0; i < 4; i++) cm_queue(port, 32'h5100_0000 + 32'(i));
    vendor_queue(port, 32'h7100_0000);
    vendor_queue(port, 32'h7100_0001);
    far_cm[port] = far_sent;
    far_vendor[port].push_back(32'h6200_0000);
    cm_wait_taken(4);
    frames(6);

    check_port_words(port, "words lost on an undisturbed link");
    check_words("far-end C&M", port, far_sent, cm_received[port], "C&M word from the far end lost");
    reg_read(16'h0050, value);
    if (value != 32'h6200_0000) fail($sformatf("VENDOR_RX[0] reads %h, expected 62000000", value));
    if (line_bad[port] != 0 || line_order[port] != 0 || line_cut[port] != 0) begin
      fail($sformatf("line format: %0d unknown control blocks, %0d frames out of order, %0d cut",
                     line_bad[port], line_order[port], line_cut[port]));
    end
    frame_latencies(port, 0, 0.0, $realtime, low, high, mean, count);
    note($sformatf("%0d frames sent, %0d timed, latency %0.2f to %0.2f blocks", line_frames[port], count, low, high));
    if (count < 8 || low < 4.0 || high > 40.0) fail("frame latency outside 4 to 40 blocks");
    reg_read(port_reg(port, PortIrqStatus), value);
    if (value[7:4] != 4'd0) fail($sformatf("PORT_IRQ_STATUS %h shows an alignment or FIFO error", value));

    // Write disabled map entries on every port and read them back
    for (int p = 0; p < 4; p++) begin
      for (int e = 60; e < 64; e++) begin
        logic [31:0] entry;
        entry = {4'd0, 2'(e), 6'(p + 1), 13'(100 * e + p), 6'(e - 40), 1'b0};
        reg_write(rx_map_reg(p, e), entry);
        reg_write(tx_map_reg(p, e), ~entry & 32'h0FFF_FFFE);
        reg_read(rx_map_reg(p, e), value);
        if (value != entry) fail($sformatf("RX_MAP[%0d] of port %0d reads %h, %h written", e, p, value, entry));
        reg_read(tx_map_reg(p, e), value);
        if (value != (~entry & 32'h0FFF_FFFE)) begin
          fail($sformatf("TX_MAP[%0d] of port %0d reads %h, %h written", e, p, value, ~entry & 32'h0FFF_FFFE));
        end
      end
    end
    note("disabled map entries read back on every port");
  endtask

  // words queued during a lane reset
  task automatic test_cm_lane_reset();
    int port = 1;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    frames(2);
    note("lane reset asserted in FRAME_TX");
    lane_rst_n[port] = 1'b0;
    for (int i = 0; i < 3; i++) cm_queue(port, 32'h5200_0000 + 32'(i));
    cm_wait_taken(1);
    vendor_queue(port, 32'h7200_0000);
    vendor_queue(port, 32'h7200_0001);
    frames(3);
    lane_rst_n[port] = 1'b1;
    note("lane reset released");
    wait_states(port, TxFrame, -1, 10, "FRAME_TX after the lane reset");
    cm_queue(port, 32'h5200_0003);
    cm_queue(port, 32'h5200_0004);
    cm_wait_taken(4);
    frames(8);
    check_port_words(port, "word queued during a lane reset lost");
  endtask

  // compare the words of one trial, as strings, with those sent since it began
  function automatic bit trial_words(string trial, string kind, int port, logic [31:0] accepted [$],
                                     int accepted_from, logic [31:0] sent [$], int sent_from);
    string wanted = "";
    string got = "";
    for (int i = accepted_from; i < accepted.size(); i++) wanted = {wanted, $sformatf(" %h", accepted[i])};
    for (int i = sent_from; i < sent.size(); i++) got = {got, $sformatf(" %h", sent[i])};
    if (got != wanted) begin
      fail($sformatf("%s: %s words on port %0d were%s where%s were accepted%s", trial, kind, port, got, wanted,
                     (sent.size() - sent_from > accepted.size() - accepted_from) ? ", so a word went twice" : ""));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lane reset offsets from the lane edge that presents block 1 of a word-carrying frame. The
  // first trial resets 1.0 ns after the next edge, the sweep then steps through blocks 1 to 5 and
  // keeps clear of the lane edges, and the last trials are pulses shorter than three core cycles.
  localparam real LanePeriod = 2.0 * 1.35633681;
  localparam int  SweepTrials = 27;
  localparam int  PulseTrials = 6;
  localparam real PulseOffset [PulseTrials] = '{1.0, 3.71, 6.4, 9.0, 4.5, 7.9};
  localparam real PulseWidth [PulseTrials]  = '{1.2, 2.6, 2.0, 1.5, 2.9, 0.8};

  task automatic test_cm_reset_edge();
    int          port = 1;
    int          trials = 1 + SweepTrials + PulseTrials;
    int          starts_before;
    int          blocks_before;
    int          cm_from;
    int          vendor_from;
    int          line_cm_from;
    int          line_vendor_from;
    int          misses = 0;
    real         offset;
    real         width;
    bit          good;
    string       trial;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    frames(1);
    for (int t = 0; t < trials; t++) begin
      if (t == 0) begin
        offset = LanePeriod + 1.0;
        width = 30.0;
      end else if (t <= SweepTrials) begin
        offset = 0.15 + 0.45 * real'(t - 1);
        width = real'(rand_range(10, 60));
      end else begin
        offset = PulseOffset[t - 1 - SweepTrials];
        width = PulseWidth[t - 1 - SweepTrials];
      end
      cm_from = cm_accepted[port].size();
      vendor_from = vendor_accepted[port].size();
      line_cm_from = line_cm[port].size();
      line_vendor_from = line_vendor[port].size();

      // queue two C&M words and a vendor word just after a frame start left the pins
      starts_before = start_time[port].size();
      while (start_time[port].size() == starts_before) @(posedge lane_clk[port]);
      blocks_before = word_blocks[port];
      vendor_queue(port, 32'h7800_0001 + 32'(t));
      cm_queue(port, 32'h4800_0001 + 32'(2 * t));
      cm_queue(port, 32'h4800_0002 + 32'(2 * t));
      cm_wait_taken(1);

      // reset the lane at the offset after the edge that presents block 1
      do begin
        @(posedge lane_clk[port]);
        #(0.06);
      end while (word_blocks[port] == blocks_before);
      if (word_value[port] != cm_accepted[port][cm_from]) begin
        fail($sformatf("bench: trial %0d block 1 carries %h, not the first word of the trial", t, word_value[port]));
      end
      #(word_edge[port] + offset - $realtime);
      lane_rst_n[port] = 1'b0;
      #(width);
      lane_rst_n[port] = 1'b1;
      trial = $sformatf("trial %0d, lane reset %0.2f ns after the edge presenting block 1 (after edge E%0d), %0.1f ns long",
                        t, offset, int'($floor(offset / LanePeriod)), width);

      // relink and let the held words go out
      frames(1);
      wait_states(port, TxFrame, -1, 10, "FRAME_TX after the lane reset");
      frames(2);
      good = trial_words(trial, "C&M", port, cm_accepted[port], cm_from, line_cm[port], line_cm_from);
      good &= trial_words(trial, "vendor", port, vendor_accepted[port], vendor_from, line_vendor[port],
                          line_vendor_from);
      if (good) begin
        note($sformatf("%s: words sent once, in order", trial));
      end else begin
        misses++;
      end
    end
    note($sformatf("%0d of %0d lane resets sent a word twice or lost one", misses, trials));
  endtask

  // words queued with tx_frame set and the transmitter OFF
  task automatic test_cm_tx_off();
    int port = 2;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxFrame);
    frames(1);
    for (int i = 0; i < 3; i++) cm_queue(port, 32'h5300_0000 + 32'(i));
    cm_wait_taken(2);
    note("three C&M words accepted with PORT_CTRL = tx_frame");
    frames(3);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    frames(8);
    check_port_words(port, "word queued while the transmitter was OFF lost");
  endtask

  // words queued while the lane sends PRBS31
  task automatic test_cm_prbs();
    int port = 3;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame | CtrlPrbs);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX with PRBS");
    for (int i = 0; i < 5; i++) cm_queue(port, 32'h5400_0000 + 32'(i));
    for (int i = 0; i < 4; i++) vendor_queue(port, 32'h7400_0000 + 32'(i));
    frames(4);
    note($sformatf("%0d C&M words accepted during PRBS", cm_accepted[port].size()));
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    note("prbs cleared");
    cm_wait_taken(8);
    frames(10);
    check_port_words(port, "word queued while the lane sent PRBS lost");
  endtask

  // words queued while tx_frame toggles
  task automatic test_cm_toggle();
    int port = 1;
    int cm_count = 0;
    int vendor_count = 0;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    for (int round = 0; round < 12; round++) begin
      repeat (rand_range(1, 2)) begin
        cm_queue(port, 32'h5500_0000 + 32'(cm_count));
        cm_count++;
      end
      core_cycles(rand_range(60, 700));
      if (rand_range(0, 1) == 1) begin
        vendor_queue(port, 32'h7500_0000 + 32'(vendor_count));
        vendor_count++;
      end
      reg_write(port_reg(port, PortCtrl), CtrlTxOn);
      if (rand_range(0, 1) == 1) begin
        cm_queue(port, 32'h5500_0000 + 32'(cm_count));
        cm_count++;
      end
      core_cycles(rand_range(30, 500));
      if (rand_range(0, 2) == 2) begin
        vendor_queue(port, 32'h7500_0000 + 32'(vendor_count));
        vendor_count++;
      end
      reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    end
    note($sformatf("12 rounds done, %0d C&M and %0d vendor words queued", cm_count, vendor_count));
    cm_wait_taken(20);
    frames(8);
    check_port_words(port, "word taken for a frame that the change to IDLE cut");
  endtask

  // returns to FRAME_TX with a new TX_ADVANCE within one basic frame
  task automatic test_tx_return();
    int          port = 0;
    int          advance;
    int          gap;
    logic [31:0] status;
    logic [31:0] errors;
    bring_up();
    advance = rand_range(0, 2999);
    reg_write(16'h0020 + 16'(4 * port), 32'(advance));
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    frames(2);
    clear_port_status(port);
    for (int round = 0; round < 14; round++) begin
      reg_write(port_reg(port, PortCtrl), CtrlTxOn);
      wait_states(port, TxIdle, -1, 4, "IDLE");
      gap = rand_range(0, 170);
      core_cycles(gap);
      advance = (advance + rand_range(1, 2999)) % 3000;
      reg_write(16'h0020 + 16'(4 * port), 32'(advance));
      reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
      wait_states(port, TxFrame, -1, 10, "FRAME_TX");
      frames(2);
      reg_read(port_reg(port, PortIrqStatus), status);
      reg_read(port_reg(port, PortAlignErrors), errors);
      note($sformatf("return %0d: gap %0d cycles, TX_ADVANCE %0d, PORT_IRQ_STATUS %h, ALIGN_ERRORS %0d",
                     round, gap, advance, status, errors));
      if (status[5] || errors != 0) begin
        fail($sformatf("return %0d (gap %0d, TX_ADVANCE %0d): transmit alignment error, ALIGN_ERRORS %0d; %s",
                       round, gap, advance, errors, "a frame the packer never built was read as built"));
        clear_port_status(port);
      end
    end
  endtask

  // latency after the timer is stopped and started again in FRAME_TX
  task automatic test_timer_restart();
    int          port = 2;
    int          advance;
    realtime     framing;
    realtime     stopped;
    realtime     restarted;
    real         low [2], high [2], mean [2];
    int          count [2];
    logic [31:0] status;
    bring_up();
    advance = rand_range(0, 2999);
    reg_write(16'h0020 + 16'(4 * port), 32'(advance));
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    framing = $realtime;
    frames(8);
    stopped = $realtime;
    reg_write(RegTimerCtrl, 32'h0);
    note($sformatf("TX_ADVANCE %0d, timer stopped", advance));
    frame_latencies(port, advance, framing + 2.0 * FrameCycles * core_period, stopped,
                    low[0], high[0], mean[0], count[0]);
    frames(7);
    reg_read(port_reg(port, PortStatus), status);
    note($sformatf("transmit state %0d with the timer stopped", tx_state(status)));
    start_timer(9);
    restarted = $realtime;
    frames(14);
    frame_latencies(port, advance, restarted + 4.0 * FrameCycles * core_period, $realtime,
                    low[1], high[1], mean[1], count[1]);
    for (int run = 0; run < 2; run++) begin
      note($sformatf("%s the stop: %0d frames, latency %0.2f to %0.2f blocks, mean %0.2f",
                     run == 0 ? "before" : "after", count[run], low[run], high[run], mean[run]));
    end
    if (count[0] < 4 || count[1] < 6) begin
      fail("too few complete frames at the pins to measure the latency");
    end else if (mean[1] - mean[0] > 1.0 || mean[0] - mean[1] > 1.0) begin
      fail($sformatf("transmit latency %0.2f blocks after the timer restart against %0.2f before",
                     mean[1], mean[0]));
    end
  endtask

  // no RTD without a matching start after a core reset or a timer restart
  task automatic test_rtd_stale();
    int          port = 3;
    int          lead;
    int          bfn;
    int          hits = 0;
    logic [31:0] rtd_before;
    logic [31:0] rtd;
    logic [31:0] status;
    realtime     pulse_time;
    far_mode[port] = 1;
    bring_up();
    for (int round = 0; round < 10; round++) begin
      string how;
      how = (round == 0) ? "power-on" : (round % 2 == 1) ? "timer restart" : "core reset";
      far_mode[port] = 1;
      frames(1);
      if (round % 2 == 1) begin
        reg_write(port_reg(port, PortCtrl), 32'h0);
        reg_write(RegTimerCtrl, 32'h0);
        frames(1);
      end else if (round > 0) begin
        core_reset();
      end
      clear_port_status(port);
      reg_read(port_reg(port, PortRtd), rtd_before);

      // put the port's first hyperframe start some frames after the far end's
      bfn = 100 + 3 * round;
      lead = rand_range(11, 14);
      reg_write(16'h0020 + 16'(4 * port), 32'(BlocksPerHyper - lead * BlocksPerFrame));
      reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
      start_timer(bfn);
      pulse_time = $realtime;
      far_frames(port, FramesPerHyper - 10, 2, bfn);
      frames(9);
      reg_read(port_reg(port, PortStatus), status);
      if (tx_state(status) != TxFrame || rx_state(status) != RxFrameSync) begin
        fail($sformatf("bench: round %0d PORT_STATUS %h before the far end's hyperframe start", round, status));
        finish_run();
      end
      if ($realtime < pulse_time + real'(lead + 3) * FrameCycles * core_period) begin
        #(pulse_time + real'(lead + 3) * FrameCycles * core_period - $realtime);
      end
      reg_read(port_reg(port, PortRtd), rtd);
      reg_read(port_reg(port, PortIrqStatus), status);
      note($sformatf("round %0d after %s: far end HFN 3 BFN %0d, port's first start %0d frames in, RTD %h, PORT_IRQ_STATUS %h",
                     round, how, bfn, lead, rtd, status));
      if (status[IrqRtd] || rtd != rtd_before) begin
        hits++;
        fail($sformatf("round %0d after %s: RTD %h and new-RTD bit %0d with no matching hyperframe start sent since framing began",
                       round, how, rtd, status[IrqRtd]));
      end
    end
    note($sformatf("stale RTD in %0d of 10 rounds", hits));
  endtask

  // transmit FIFO overflow while the lane clock of a framing port stops
  task automatic test_fifo_stall();
    int          port = 0;
    realtime     framing;
    realtime     resumed;
    real         low, high, mean;
    int          count;
    int          cut_before;
    int          order_before;
    int          bad_before;
    logic [31:0] status;
    bring_up();
    start_timer(0);
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_states(port, TxFrame, -1, 10, "FRAME_TX");
    framing = $realtime;
    frames(4);
    clear_port_status(port);
    frames(1);
    reg_read(port_reg(port, PortIrqStatus), status);
    if (status[7]) fail($sformatf("PORT_IRQ_STATUS %h shows a FIFO error before the lane clock stopped", status));

    lane_hold[port] = 1'b1;
    note("lane clock stopped for 2.5 basic frames");
    frames(2.5);
    lane_hold[port] = 1'b0;
    resumed = $realtime;
    frames(2);
    reg_read(port_reg(port, PortIrqStatus), status);
    note($sformatf("PORT_IRQ_STATUS %h after the lane clock came back", status));
    if (!status[7]) fail("no FIFO error although the transmit FIFO overflowed while the lane clock stopped");
    reg_read(port_reg(port, PortStatus), status);
    if (tx_state(status) != TxFrame) fail($sformatf("transmit state %0d after the lane clock came back", tx_state(status)));

    // Check the frames after the resume
    clear_port_status(port);
    cut_before = line_cut[port];
    order_before = line_order[port];
    bad_before = line_bad[port];
    frames(8);
    reg_read(port_reg(port, PortIrqStatus), status);
    if (status[7] || status[1]) fail($sformatf("PORT_IRQ_STATUS %h: FIFO error or state change after the resume", status));
    frame_latencies(port, 0, resumed + 3.0 * FrameCycles * core_period, $realtime, low, high, mean, count);
    note($sformatf("after the resume: %0d frames, latency %0.2f to %0.2f blocks; %0d cut, %0d out of order, %0d unknown",
                   count, low, high, line_cut[port] - cut_before, line_order[port] - order_before,
                   line_bad[port] - bad_before));
    if (count < 6 || high - low > 0.5) fail("frames after the resume are missing or their latency moves");
    if (line_cut[port] != cut_before || line_order[port] != order_before || line_bad[port] != bad_before) begin
      fail("frames after the resume are cut, out of order or malformed");
    end
  endtask

  // FIFO error after a core reset in mid-traffic. The first trials send frames with an idle far
  // end, the last ones receive frames with the transmitter OFF.
  localparam int  CoreResetTrials = 6;
  localparam int  ReceiveTrials = 2;
  localparam int  CoreLowCycles [CoreResetTrials] = '{20, 37, 80, 55, 29, 64};
  localparam real CoreFallPhase [CoreResetTrials] = '{0.3, 0.75, 0.1, 0.55, 0.4, 0.9};
  localparam real CoreRisePhase [CoreResetTrials] = '{0.5, 0.2, 0.8, 0.35, 0.6, 0.45};

  task automatic test_core_reset_fifo();
    int          port = 0;
    int          misses = 0;
    bit          receive;
    string       side;
    logic [31:0] status;
    far_mode[port] = 1;
    bring_up();
    for (int t = 0; t < CoreResetTrials; t++) begin
      receive = t >= CoreResetTrials - ReceiveTrials;
      side = receive ? "receiving frames" : "in FRAME_TX";

      // set the port up after a lane reset
      lane_rst_n[port] = 1'b0;
      core_cycles(20);
      lane_rst_n[port] = 1'b1;
      start_timer(0);
      if (receive) begin
        far_frames(port, 250, 0, 0);
        reg_write(port_reg(port, PortCtrl), 32'h0);
        wait_states(port, -1, RxFrameSync, 20, "FRAME_SYNC");
      end else begin
        far_mode[port] = 1;
        reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
        wait_states(port, TxFrame, -1, 10, "FRAME_TX");
      end
      frames(2);
      clear_port_status(port);
      frames(1);
      reg_read(port_reg(port, PortIrqStatus), status);
      if (status[7]) fail($sformatf("trial %0d: PORT_IRQ_STATUS %h shows a FIFO error before the core reset", t, status));

      // reset the core between two core edges
      @(posedge core_clk);
      #(CoreFallPhase[t] * core_period);
      core_rst_n = 1'b0;
      core_cycles(CoreLowCycles[t]);
      #(CoreRisePhase[t] * core_period);
      core_rst_n = 1'b1;
      core_cycles(10);
      reg_read(port_reg(port, PortIrqStatus), status);
      note($sformatf("trial %0d, %s: core reset %0d cycles, PORT_IRQ_STATUS %h after the release",
                     t, side, CoreLowCycles[t], status));
      if (status[7]) begin
        fail($sformatf("trial %0d, %s: FIFO error (PORT_IRQ_STATUS %h) after a core reset of %0d cycles",
                       t, side, status, CoreLowCycles[t]));
        misses++;
      end

      // configure again and check the link that follows
      clear_port_status(port);
      start_timer(0);
      if (receive) begin
        wait_states(port, -1, RxFrameSync, 20, "FRAME_SYNC after the core reset");
      end else begin
        reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
        wait_states(port, TxFrame, -1, 10, "FRAME_TX after the core reset");
      end
      frames(2);
      reg_read(port_reg(port, PortIrqStatus), status);
      note($sformatf("trial %0d: PORT_IRQ_STATUS %h two frames after the set-up", t, status));
      if (status[7]) begin
        fail($sformatf("trial %0d, %s: FIFO error (PORT_IRQ_STATUS %h) on the link set up after the core reset",
                       t, side, status));
      end
    end
    note($sformatf("FIFO error after %0d of %0d core resets", misses, CoreResetTrials));
  endtask

  // Read received hyperframe starts labelled before the first start sent, with and without a pair
  task automatic test_rtd_old_label();
    int          port = 3;
    int          bfn = 200;
    int          lead = 12;
    realtime     pulse_time;
    realtime     far_start;
    realtime     sent_time;
    logic [31:0] rtd_before;
    logic [31:0] rtd;
    logic [31:0] status;
    real         expected;
    far_mode[port] = 1;
    bring_up();
    reg_write(16'h0020 + 16'(4 * port), 32'(BlocksPerHyper - lead * BlocksPerFrame));
    reg_write(port_reg(port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    reg_read(port_reg(port, PortRtd), rtd_before);

    // The port's first start is HFN 1 at frame 12; the far end's HFN 0 arrives at frame 16.
    start_timer(bfn);
    pulse_time = $realtime;
    far_frames(port, FramesPerHyper - 16, HypersPerRadio - 1, bfn - 1);
    frames(8);
    reg_read(port_reg(port, PortStatus), status);
    if (tx_state(status) != TxFrame || rx_state(status) != RxFrameSync) begin
      fail($sformatf("bench: PORT_STATUS %h before the far end's hyperframe start", status));
      finish_run();
    end
    clear_port_status(port);
    #(pulse_time + 19.0 * FrameCycles * core_period - $realtime);
    reg_read(port_reg(port, PortRtd), rtd);
    reg_read(port_reg(port, PortIrqStatus), status);
    note($sformatf("far end HFN 0 after the port's HFN 1: RTD %h, PORT_IRQ_STATUS %h", rtd, status));
    if (status[IrqRtd] || rtd != rtd_before) begin
      fail($sformatf("RTD %h and new-RTD bit %0d from a start labelled before the first one sent",
                     rtd, status[IrqRtd]));
    end

    // Give the far end the label that the port sent; it pairs once the link is in sync again.
    far_start = $realtime;
    far_frames(port, FramesPerHyper - 9, 0, bfn);
    frames(8);
    clear_port_status(port);
    frames(2);
    reg_read(port_reg(port, PortRtd), rtd);
    reg_read(port_reg(port, PortIrqStatus), status);
    sent_time = 0.0;
    foreach (start_position[port][i]) begin
      if (start_position[port][i] == longint'(BlocksPerHyper)) sent_time = start_time[port][i];
    end
    expected = 16.0 * 66.0 * ((far_start + 9.0 * BlocksPerFrame * 1.35633681 * 2.0 * core_period - sent_time)
                              / (1.35633681 * 2.0 * core_period));
    note($sformatf("far end HFN 1: RTD %0d (about %0.0f expected), PORT_IRQ_STATUS %h", rtd, expected, status));
    if (!status[IrqRtd] || real'(rtd) < expected - 4.0 * 16.0 * 66.0 || real'(rtd) > expected + 4.0 * 16.0 * 66.0) begin
      fail($sformatf("RTD %0d, new-RTD bit %0d for a start labelled as one sent, about %0.0f expected",
                     rtd, status[IrqRtd], expected));
    end
  endtask

  // Alignment errors while the read position runs ahead of the received words
  task automatic test_align_late();
    int          port = 0;
    logic [31:0] status;
    logic [31:0] errors [2];
    far_mode[port] = 1;
    bring_up();
    reg_write(port_reg(port, PortAlignDelay), 32'd480);

    // Let the far end's hyperframe start arrive in frame sync, about 300 blocks into the timer's run
    frames(5);
    far_frames(port, FramesPerHyper - 6, 0, 0);
    frames(3);
    start_timer(0);
    frames(7);
    reg_read(port_reg(port, PortStatus), status);
    if (rx_state(status) != RxFrameSync) begin
      fail($sformatf("bench: PORT_STATUS %h, no frame sync", status));
      finish_run();
    end
    reg_read(port_reg(port, PortAlignErrors), errors[0]);
    reg_read(port_reg(port, PortIrqStatus), status);
    note($sformatf("RX_ALIGN_DELAY 480: ALIGN_ERRORS %0d, PORT_IRQ_STATUS %h", errors[0], status));
    if (errors[0] != 0 || status[IrqRxAlign]) fail("words read with RX_ALIGN_DELAY 480 in error");

    // Move the read position 480 blocks on, ahead of every word received
    reg_write(port_reg(port, PortAlignDelay), 32'd0);
    clear_port_status(port);
    frames(2);
    reg_read(port_reg(port, PortAlignErrors), errors[0]);
    frames(2);
    reg_read(port_reg(port, PortAlignErrors), errors[1]);
    reg_read(port_reg(port, PortIrqStatus), status);
    note($sformatf("RX_ALIGN_DELAY 0: ALIGN_ERRORS %0d, then %0d after 2 frames, PORT_IRQ_STATUS %h",
                   errors[0], errors[1], status));
    if (errors[1] - errors[0] < 2 * BlocksPerFrame - 4 || !status[IrqRxAlign]) begin
      fail($sformatf("%0d alignment errors in 2 basic frames of reads before the words arrived, %0d expected",
                     errors[1] - errors[0], 2 * BlocksPerFrame));
    end
  endtask

  // run the chosen test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("start, seed %0d", seed));
    case (test_name)
      "line_sanity":   test_line_sanity();
      "cm_lane_reset": test_cm_lane_reset();
      "cm_reset_edge": test_cm_reset_edge();
      "cm_tx_off":     test_cm_tx_off();
      "cm_prbs":       test_cm_prbs();
      "cm_toggle":     test_cm_toggle();
      "tx_return":     test_tx_return();
      "timer_restart": test_timer_restart();
      "rtd_stale":     test_rtd_stale();
      "fifo_stall":    test_fifo_stall();
      "rtd_old_label": test_rtd_old_label();
      "align_late":    test_align_late();
      "core_reset_fifo": test_core_reset_fifo();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // stop a run that hangs
  initial begin
    #(400000.0 * core_period);
    fail("watchdog: run did not finish within 400 us");
    finish_run();
  end

endmodule
