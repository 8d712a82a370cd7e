// CPRI transmit stream testbench

`timescale 1ns/1ps

module cpri_stream_tb;
  import cpri_tb_pkg::*;

  localparam int NumAxc     = 24;
  localparam int Port       = 0;
  localparam int LeadFrames = 2;
  localparam int LateFrames = 3;
  localparam int FirstFrame = FramesPerHyper - 12;
  localparam int TxAdvance  = BlocksPerHyper - 12 * BlocksPerFrame - 40;
  localparam int MaxEpochs  = 16;
  localparam int MaxReports = 8;

  real   core_period_ns = 1.0;
  real   watchdog_ns = 400000.0;
  string test_name = "stream_sanity";

  // clocks and resets
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  initial begin
    #(0.3);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.3);
    forever #(core_period_ns) axil_clk = ~axil_clk;
  end

  // Place each lane edge on its exact time, so that the lane keeps pace with the frame timer
  // (368.64 MHz, frequency-locked to the core clock) and the transmit FIFO does not drift.
  initial begin
    realtime edge_time;
    #(0.77);
    edge_time = $realtime;
    forever begin
      edge_time += 1.35633681 * core_period_ns;
      #(edge_time - $realtime);
      lane_clk = ~lane_clk;
    end
  end

  // design inputs and outputs
  logic [65:0]  tx_block [4];
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [5:0]   s_axis_tdest = '0;
  logic         s_axis_tuser = 1'b0;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [5:0]   m_axis_tdest;
  logic         cm_tx_ready;
  logic         cm_rx_valid;
  logic [31:0]  cm_rx_data;
  logic [1:0]   cm_rx_port;
  logic         frame_pulse = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [37:0]  scan_out;

  // Keep lanes 1 to 3 in reset without a clock, because only port 0 is used.
  cpri_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .lane0_clk        (lane_clk),
    .lane0_rst_n      (lane_rst_n),
    .lane1_clk        (1'b0),
    .lane1_rst_n      (1'b0),
    .lane2_clk        (1'b0),
    .lane2_rst_n      (1'b0),
    .lane3_clk        (1'b0),
    .lane3_rst_n      (1'b0),
    .serdes0_rx_block (66'd0),
    .serdes0_rx_lock  (1'b0),
    .serdes0_rx_phase (6'd0),
    .serdes0_tx_block (tx_block[0]),
    .serdes1_rx_block (66'd0),
    .serdes1_rx_lock  (1'b0),
    .serdes1_rx_phase (6'd0),
    .serdes1_tx_block (tx_block[1]),
    .serdes2_rx_block (66'd0),
    .serdes2_rx_lock  (1'b0),
    .serdes2_rx_phase (6'd0),
    .serdes2_tx_block (tx_block[2]),
    .serdes3_rx_block (66'd0),
    .serdes3_rx_lock  (1'b0),
    .serdes3_rx_phase (6'd0),
    .serdes3_tx_block (tx_block[3]),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tdest     (m_axis_tdest),
    .cm_tx_valid      (1'b0),
    .cm_tx_ready      (cm_tx_ready),
    .cm_tx_data       (32'd0),
    .cm_tx_port       (2'd0),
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
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (38'd0),
    .scan_out         (scan_out)
  );

  // failure bookkeeping
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string text);
    if (error_count < 40) begin
      $display("[%0t] FAIL: %s", $time, text);
    end
    if (error_count == 0) begin
      first_error = text;
    end
    error_count++;
  endfunction

  // count core cycles
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // AXI4-Lite master
  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data);
    logic aw_left;
    logic w_left;
    logic aw_take;
    logic w_take;
    logic b_take;
    @(posedge axil_clk);
    #(0.1 * core_period_ns);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    aw_left = 1'b1;
    w_left = 1'b1;
    b_take = 1'b0;
    while (!b_take) begin
      #(core_period_ns);
      aw_take = s_axil_awvalid && s_axil_awready;
      w_take = s_axil_wvalid && s_axil_wready;
      b_take = !aw_left && !w_left && s_axil_bvalid;
      if (b_take && s_axil_bresp != 2'b00) begin
        fail($sformatf("write of %h to %h answered %0d", data, addr, s_axil_bresp));
      end
      @(posedge axil_clk);
      #(0.1 * core_period_ns);
      if (aw_take) begin
        s_axil_awvalid = 1'b0;
        aw_left = 1'b0;
      end
      if (w_take) begin
        s_axil_wvalid = 1'b0;
        w_left = 1'b0;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data);
    logic ar_left;
    logic ar_take;
    logic r_take;
    @(posedge axil_clk);
    #(0.1 * core_period_ns);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    ar_left = 1'b1;
    r_take = 1'b0;
    data = '0;
    while (!r_take) begin
      #(core_period_ns);
      ar_take = s_axil_arvalid && s_axil_arready;
      r_take = !ar_left && s_axil_rvalid;
      if (r_take) begin
        data = s_axil_rdata;
        if (s_axil_rresp != 2'b00) begin
          fail($sformatf("read of %h answered %0d", addr, s_axil_rresp));
        end
      end
      @(posedge axil_clk);
      #(0.1 * core_period_ns);
      if (ar_take) begin
        s_axil_arvalid = 1'b0;
        ar_left = 1'b0;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  // Timer model: block strobes every 3125/1152 cycles from 3 cycles after the sampled pulse
  longint timer_start_cycle = -1;

  function automatic longint tx_frame_now();
    longint blocks;
    if (timer_start_cycle < 0 || core_cycle < timer_start_cycle + 3) begin
      return longint'(FirstFrame);
    end
    blocks = ((core_cycle - timer_start_cycle - 3) * 1152) / 3125 + 1;
    return (blocks + longint'(TxAdvance)) / BlocksPerFrame;
  endfunction

  // Line numbering: the transmit position starts in HFN 0 at X FirstFrame, so
  // transmit hyperframe h of a run carries HFN h and the run's BFN.
  int run_bfn = 100;

  function automatic int epoch_of(int bfn, int hfn);
    return bfn * HypersPerRadio + hfn;
  endfunction

  // map and sample plan
  map_entry_t  tx_map [64];
  logic [63:0] carried;
  int          entry_offset [64];
  int          axc_samples [NumAxc];
  logic [5759:0] covered;

  function automatic void plan_map();
    logic map_error;
    int width;
    map_walk(tx_map, NumAxc, carried, map_error);
    if (map_error) begin
      fail("testbench map has an error");
    end
    covered = '0;
    for (int a = 0; a < NumAxc; a++) begin
      axc_samples[a] = 0;
    end
    for (int e = 0; e < 64; e++) begin
      entry_offset[e] = 0;
      if (carried[e]) begin
        entry_offset[e] = axc_samples[tx_map[e].axc];
        axc_samples[tx_map[e].axc] += int'(tx_map[e].samples);
        width = 2 * width_bits(tx_map[e].width);
        for (int b = 0; b < width * int'(tx_map[e].samples); b++) begin
          covered[int'(tx_map[e].first) + b] = 1'b1;
        end
      end
    end
  endfunction

  // data expected for an AxC in a hyperframe, else zeros
  bit expect_data [int];
  int known_epochs [$];

  function automatic int plan_key(int axc, int epoch);
    return axc * 1048576 + epoch;
  endfunction

  function automatic logic [31:0] container_value(logic [31:0] sample, logic [1:0] code);
    int w;
    logic [15:0] i_part;
    logic [15:0] q_part;
    w = width_bits(code);
    i_part = sample[15:0] >> (16 - w);
    q_part = sample[31:16] >> (16 - w);
    return (32'(q_part) << w) | 32'(i_part);
  endfunction

  // name the frame a wrong sample was meant for
  function automatic string trace_sample(int axc, logic [31:0] got, logic [1:0] code);
    int epoch;
    if (got == 32'd0) begin
      return "zeros where data was due";
    end
    foreach (known_epochs[k]) begin
      epoch = known_epochs[k];
      for (int other = 0; other < NumAxc; other++) begin
        for (int index = 0; index < FramesPerHyper * axc_samples[other]; index++) begin
          if (container_value(gen_sample(epoch, other, index), code) == got) begin
            return $sformatf("it is AxC %0d sample %0d of BFN %0d HFN %0d X=%0d", other,
                             index % axc_samples[other], epoch / HypersPerRadio,
                             epoch % HypersPerRadio, index / axc_samples[other]);
          end
        end
      end
    end
    return "it matches no sample sent";
  endfunction

  // monitor statistics
  int  frames_seen = 0;
  int  data_checked = 0;
  int  zeros_checked = 0;
  int  sample_errors = 0;
  int  sample_reports = 0;
  int  line_epoch = -1;
  int  line_x = -1;
  int  idle_in_frame = 0;
  int  frames_cut = 0;

  function automatic void check_frame(input logic [63:0] blocks [96], input int x, input int hfn,
                                      input int bfn);
    logic [5759:0] payload;
    logic [5759:0] field;
    logic [31:0]   got;
    logic [31:0]   expected;
    int            epoch;
    int            axc;
    int            w;
    int            index;
    bit            data_due;
    string         detail;
    epoch = epoch_of(bfn, hfn);
    for (int b = 1; b < 6; b++) begin
      if (blocks[b] != 64'd0) begin
        fail($sformatf("HFN %0d X=%0d control word block %0d is %h, expected 0", hfn, x, b, blocks[b]));
      end
    end
    for (int b = 6; b < BlocksPerFrame; b++) begin
      payload[(b - 6) * 64 +: 64] = blocks[b];
    end
    if ((payload & ~covered) != '0) begin
      fail($sformatf("BFN %0d HF %0d X=%0d carries payload bits outside every container", bfn, hfn, x));
    end
    for (int e = 0; e < 64; e++) begin
      if (carried[e]) begin
        axc = int'(tx_map[e].axc);
        w = width_bits(tx_map[e].width);
        data_due = expect_data.exists(plan_key(axc, epoch));
        for (int j = 0; j < int'(tx_map[e].samples); j++) begin
          field = payload >> (int'(tx_map[e].first) + 2 * w * j);
          got = field[31:0] & ((32'd1 << (2 * w)) - 32'd1);
          index = x * axc_samples[axc] + entry_offset[e] + j;
          expected = data_due ? container_value(gen_sample(epoch, axc, index), tx_map[e].width) : 32'd0;
          if (data_due) begin
            data_checked++;
          end else begin
            zeros_checked++;
          end
          if (got != expected) begin
            sample_errors++;
            if (sample_reports < MaxReports) begin
              sample_reports++;
              detail = trace_sample(axc, got, tx_map[e].width);
              fail($sformatf("BFN %0d HF %0d X=%0d AxC %0d sample %0d: got %h, expected %h (%s)",
                             bfn, hfn, x, axc, entry_offset[e] + j, got, expected, detail));
            end
          end
        end
      end
    end
  endfunction

  // Descramble port 0's line and cut it into frames. Sample each block at the
  // falling lane edge, where the registered output is stable.
  logic [57:0] line_history = '1;

  function automatic logic [63:0] unscramble(logic [63:0] scrambled);
    logic [121:0] line;
    line = {scrambled, line_history};
    line_history = line[121:64];
    return line[121:58] ^ line[82:19] ^ line[63:0];
  endfunction
  logic [63:0] frame_blocks [96];
  int          frame_fill = 0;
  int          frame_x;
  int          frame_hfn;
  int          frame_bfn;
  bit          in_frame = 1'b0;
  bit          line_live = 1'b0;
  bit          expect_next = 1'b0;
  int          next_x;
  int          next_hfn;
  int          next_bfn;
  int          header_errors = 0;

  always @(negedge lane_clk) begin
    logic [65:0] block;
    logic [63:0] plain;
    logic [7:0]  kind;
    block = tx_block[0];
    if (block[1:0] != 2'b10 && block[1:0] != 2'b01) begin
      if (block != 66'd0 && header_errors < 4) begin
        fail($sformatf("invalid sync header %b on port %0d", block[1:0], Port));
      end
      if (block != 66'd0) begin
        header_errors++;
      end
      if (in_frame) begin
        frames_cut++;
      end
      in_frame = 1'b0;
      line_live = 1'b0;
      expect_next = 1'b0;
    end else if (!line_live) begin
      // Let the self-synchronizing descrambler fill its history first.
      plain = unscramble(block[65:2]);
      line_live = 1'b1;
    end else begin
      plain = unscramble(block[65:2]);
      kind = plain[7:0];
      if (block[1:0] == 2'b01 && kind == 8'h1E) begin
        if (plain[63:8] != '0) begin
          fail($sformatf("idle block carries %h", plain));
        end
        if (in_frame) begin
          idle_in_frame++;
        end
      end else if (block[1:0] == 2'b01 && (kind == 8'h78 || kind == 8'h4B)) begin
        if (in_frame) begin
          fail($sformatf("frame X=%0d cut after %0d blocks by a frame start", frame_x, frame_fill));
        end
        frame_x = int'(plain[15:8]);
        frame_hfn = int'(plain[23:16]);
        frame_bfn = int'(plain[35:24]);
        if ((kind == 8'h78) != (frame_x == 0) || plain[63:36] != '0) begin
          fail($sformatf("frame start block %h is malformed", plain));
        end
        if (expect_next && (frame_x != next_x || frame_hfn != next_hfn || frame_bfn != next_bfn)) begin
          fail($sformatf("frame BFN %0d HFN %0d X=%0d follows the wrong frame, BFN %0d HFN %0d X=%0d expected",
                         frame_bfn, frame_hfn, frame_x, next_bfn, next_hfn, next_x));
        end
        in_frame = 1'b1;
        frame_fill = 1;
      end else if (block[1:0] == 2'b01) begin
        fail($sformatf("unknown control block %h", plain));
      end else if (!in_frame) begin
        fail("data block outside a frame");
      end else begin
        frame_blocks[frame_fill] = plain;
        frame_fill++;
        if (frame_fill == BlocksPerFrame) begin
          in_frame = 1'b0;
          frames_seen++;
          check_frame(frame_blocks, frame_x, frame_hfn, frame_bfn);
          line_epoch = epoch_of(frame_bfn, frame_hfn);
          line_x = frame_x;
          next_x = frame_x + 1;
          next_hfn = frame_hfn;
          next_bfn = frame_bfn;
          if (next_x == FramesPerHyper) begin
            next_x = 0;
            next_hfn++;
            if (next_hfn == HypersPerRadio) begin
              next_hfn = 0;
              next_bfn = (next_bfn + 1) % 4096;
            end
          end
          expect_next = 1'b1;
        end
      end
    end
  end

  // wait until the line has sent frame X of hyperframe hfn of this run
  task automatic wait_line(int hfn, int x);
    while (line_epoch < epoch_of(run_bfn, hfn) || (line_epoch == epoch_of(run_bfn, hfn) && line_x < x)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_tx_frame(longint frame);
    while (tx_frame_now() < frame) begin
      @(posedge core_clk);
    end
  endtask

  // s_axis source: each AxC sends hyperframes src_first..src_last of the run,
  // a beat when the packer is LeadFrames frames short of its last sample, or of its first where
  // lead_to_first is set
  int  src_n [NumAxc];
  int  src_hyper [NumAxc];
  int  src_last [NumAxc];
  int  src_beat [NumAxc];
  int  src_late [NumAxc];
  int  src_late_frames [NumAxc];
  int  lead_frames = LeadFrames;
  bit  lead_to_first = 1'b0;
  bit  source_on = 1'b0;
  bit  source_busy = 1'b0;
  int  beats_sent = 0;

  function automatic longint beat_due(int axc);
    return longint'(src_hyper[axc]) * FramesPerHyper + longint'((4 * src_beat[axc] + 3) / src_n[axc]);
  endfunction

  function automatic bit beat_ready(int axc, longint now);
    if (src_n[axc] == 0 || src_hyper[axc] > src_last[axc]) begin
      return 1'b0;
    end
    if (src_beat[axc] == 0 && src_hyper[axc] == src_late[axc]) begin
      return now >= longint'(src_hyper[axc]) * FramesPerHyper - 1 + longint'(src_late_frames[axc]);
    end
    if (lead_to_first) begin
      return beat_first(axc) - 1 - longint'(lead_frames) <= now;
    end
    return beat_due(axc) - 1 - longint'(lead_frames) <= now;
  endfunction

  // frame of a beat's first sample, which sets the beat's deadline
  function automatic longint beat_first(int axc);
    return longint'(src_hyper[axc]) * FramesPerHyper + longint'((4 * src_beat[axc]) / src_n[axc]);
  endfunction

  initial begin : source
    longint now;
    int     pick;
    int     epoch;
    bit     take;
    forever begin
      @(posedge core_clk);
      #(0.1 * core_period_ns);
      if (s_axis_tvalid && take) begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        beats_sent++;
      end
      if (!s_axis_tvalid && source_on) begin
        now = tx_frame_now();
        pick = -1;
        for (int a = 0; a < NumAxc; a++) begin
          if (beat_ready(a, now) && (pick < 0 || beat_due(a) < beat_due(pick))) begin
            pick = a;
          end
        end
        if (pick >= 0) begin
          epoch = epoch_of(run_bfn, src_hyper[pick]);
          for (int k = 0; k < 4; k++) begin
            s_axis_tdata[32 * k +: 32] = gen_sample(epoch, pick, 4 * src_beat[pick] + k);
          end
          s_axis_tdest = 6'(pick);
          s_axis_tuser = src_beat[pick] == 0;
          s_axis_tvalid = 1'b1;
          src_beat[pick]++;
          if (src_beat[pick] == FramesPerHyper * src_n[pick] / 4) begin
            src_beat[pick] = 0;
            src_hyper[pick]++;
          end
        end
      end
      source_busy = s_axis_tvalid;
      #(0.5 * core_period_ns);
      take = s_axis_tvalid && s_axis_tready;
    end
  end

  // configuration
  task automatic set_entry(int entry, int axc, int first, int samples, int code);
    tx_map[entry] = make_entry(axc, first, samples, code);
    axil_write(tx_map_reg(Port, entry), 32'(tx_map[entry]));
  endtask

  int ctx_base [NumAxc];
  int ctx_rows [NumAxc];

  task automatic set_context(int axc, int base, int rows);
    ctx_base[axc] = base;
    ctx_rows[axc] = rows;
    axil_write(tx_ctx_reg(axc), ctx_word(base, rows));
  endtask

  // Empty a context by enabling it again.
  task automatic restart_context(int axc);
    axil_write(tx_ctx_reg(axc), 32'd0);
    axil_write(tx_ctx_reg(axc), ctx_word(ctx_base[axc], ctx_rows[axc]));
  endtask

  task automatic plan_source(int axc, int first, int last, int late);
    src_n[axc] = axc_samples[axc];
    src_hyper[axc] = first;
    src_last[axc] = last;
    src_beat[axc] = 0;
    src_late[axc] = late;
    src_late_frames[axc] = LateFrames;
    for (int h = first; h <= last; h++) begin
      known_epochs.push_back(epoch_of(run_bfn, h));
    end
  endtask

  task automatic expect_hyper(int axc, int hfn);
    expect_data[plan_key(axc, epoch_of(run_bfn, hfn))] = 1'b1;
  endtask

  task automatic reset_design();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #(0.1 * core_period_ns);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
  endtask

  // Start the timer with a frame pulse and note the core edge that samples it.
  task automatic start_timer();
    axil_write(RegTimerBfn, 32'(run_bfn));
    axil_write(RegTimerCtrl, 32'd1);
    @(posedge core_clk);
    #(0.1 * core_period_ns);
    frame_pulse = 1'b1;
    timer_start_cycle = core_cycle + 1;
    repeat (4) @(posedge core_clk);
    #(0.1 * core_period_ns);
    frame_pulse = 1'b0;
  endtask

  task automatic check_timer();
    logic [31:0] pos;
    longint earliest;
    longint latest;
    longint read;
    earliest = ((core_cycle - timer_start_cycle - 3) * 1152) / 3125 + 1;
    axil_read(RegTimerPos, pos);
    latest = ((core_cycle - timer_start_cycle - 3) * 1152) / 3125 + 1;
    read = longint'(pos[22:15]) * BlocksPerHyper + longint'(pos[14:7]) * BlocksPerFrame + longint'(pos[6:0]);
    $display("[%0t] TIMER_POS block %0d, model %0d to %0d", $time, read, earliest, latest);
    if (read < earliest - 2 || read > latest + 2) begin
      fail($sformatf("TIMER_POS block %0d outside the model's %0d to %0d", read, earliest, latest));
    end
  endtask

  task automatic check_port_errors(string phase);
    logic [31:0] status;
    logic [31:0] count;
    axil_read(port_reg(Port, PortIrqStatus), status);
    axil_read(port_reg(Port, PortAlignErrors), count);
    $display("[%0t] %s: PORT_IRQ_STATUS %h, ALIGN_ERRORS %0d", $time, phase, status, count);
    if (status[5] || count != 0) begin
      fail($sformatf("%s: transmit alignment error, PORT_IRQ_STATUS[5] %0d, ALIGN_ERRORS %0d",
                     phase, status[5], count));
    end
    if (status[2]) begin
      fail($sformatf("%s: transmit map error", phase));
    end
    axil_write(port_reg(Port, PortIrqStatus), status);
    axil_write(port_reg(Port, PortAlignErrors), 32'd0);
  endtask

  task automatic check_underflows(int axc);
    logic [31:0] fill;
    axil_read(tx_fill_reg(axc), fill);
    $display("[%0t] AxC %0d TX_FILL %h", $time, axc, fill);
    if (fill[23:16] != 8'd0) begin
      fail($sformatf("AxC %0d counts %0d transmit underflows", axc, fill[23:16]));
    end
  endtask

  task automatic common_setup(bit with_fault3_axcs, bit with_single);
    logic [31:0] id;
    reset_design();
    axil_read(RegEngineId, id);
    if (id != 32'h43505249) begin
      fail($sformatf("ENGINE_ID reads %h", id));
    end
    for (int e = 0; e < 64; e++) begin
      tx_map[e] = '0;
    end
    if (with_fault3_axcs) begin
      set_entry(0, 3, 0, 30, 0);
      set_entry(1, 7, 1000, 55, 1);
      set_entry(2, 3, 2700, 14, 2);
      set_entry(3, 12, 3100, 38, 3);
      set_context(3, 0, 40);
      set_context(7, 40, 40);
      set_context(12, 80, 40);
    end
    if (with_single) begin
      set_entry(4, 20, 4000, 2, 1);
      set_context(20, 120, 130);
    end
    plan_map();
    axil_write(RegTimerCtrl, 32'd0);
    axil_write(port_reg(Port, PortCtrl), 32'd0);
    axil_write(16'h0020 + 16'(4 * Port), 32'(TxAdvance));
    $display("[%0t] configured: TX_ADVANCE %0d, transmit starts near X=%0d", $time, TxAdvance, FirstFrame);
  endtask

  // Runs
  task automatic run_sanity();
    logic [31:0] drops;
    int axcs [4] = '{3, 7, 12, 20};
    common_setup(1'b1, 1'b1);
    run_bfn = 100;
    foreach (axcs[i]) begin
      plan_source(axcs[i], 1, 2, -1);
      expect_hyper(axcs[i], 1);
      expect_hyper(axcs[i], 2);
    end
    start_timer();
    source_on = 1'b1;
    axil_write(port_reg(Port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    check_timer();
    wait_line(1, 0);
    $display("[%0t] line at HF 1 X=0, %0d frames checked", $time, frames_seen);
    check_timer();
    wait_line(1, 128);
    $display("[%0t] line at HF 1 X=128, %0d frames checked", $time, frames_seen);
    wait_line(2, 8);
    $display("[%0t] line at HF 2 X=8, %0d frames checked", $time, frames_seen);
    check_port_errors("on-time stream");
    foreach (axcs[i]) begin
      check_underflows(axcs[i]);
    end
    axil_read(RegDropCount, drops);
    $display("[%0t] DROP_COUNT %0d", $time, drops);
    if (drops != 0) begin
      fail($sformatf("on-time stream drops %0d beats", drops));
    end
    if (data_checked == 0) begin
      fail("no sample was checked");
    end
  endtask

  // Stop points: last frame X of hyperframe 1, cycles into it, cycles from the
  // port stop to the timer stop, and from the timer stop to the restart. Most
  // let no basic frame start pass between the two stops, and the fourth does.
  localparam int Repeats = 5;
  localparam int StopX [Repeats]       = '{25, 14, 38, 19, 33};
  localparam int StopOffset [Repeats]  = '{30, 20, 10, 200, 120};
  localparam int GapTimer [Repeats]    = '{0, 60, 150, 300, 20};
  localparam int GapRestart [Repeats]  = '{2000, 10, 3000, 500, 100};

  task automatic run_restart();
    int axcs [3] = '{3, 7, 12};
    int repeats = Repeats;
    int stop_x;
    int offset;
    int gap_timer;
    int gap_restart;
    longint mark = 0;
    common_setup(1'b1, 1'b0);
    for (int r = 0; r < repeats; r++) begin
      run_bfn = 100 + r;
      foreach (axcs[i]) begin
        plan_source(axcs[i], 1, 1, -1);
        expect_hyper(axcs[i], 1);
      end
      if (r > 0) begin
        $display("[%0t] restart %0d cycles after the timer stopped", $time, core_cycle - mark);
      end
      start_timer();
      source_on = 1'b1;
      axil_write(port_reg(Port, PortCtrl), CtrlTxOn | CtrlTxFrame);
      stop_x = StopX[r];
      offset = StopOffset[r];
      gap_timer = GapTimer[r];
      gap_restart = GapRestart[r];
      $display("[%0t] run %0d (BFN %0d): stop at HF 1 X=%0d +%0d cycles, timer stop after %0d, restart after %0d",
               $time, r, run_bfn, stop_x, offset, gap_timer, gap_restart);
      wait_tx_frame(longint'(FramesPerHyper + stop_x - 1));
      check_port_errors($sformatf("run %0d", r));
      if (r == repeats - 1) begin
        break;
      end
      wait_tx_frame(longint'(FramesPerHyper + stop_x));
      repeat (offset) @(posedge core_clk);

      // stop the port, then the timer
      source_on = 1'b0;
      axil_write(port_reg(Port, PortCtrl), 32'd0);
      repeat (gap_timer) @(posedge core_clk);
      axil_write(RegTimerCtrl, 32'd0);
      mark = core_cycle;
      wait (!source_busy);
      foreach (axcs[i]) begin
        restart_context(axcs[i]);
      end
      while (core_cycle < mark + longint'(gap_restart)) begin
        @(posedge core_clk);
      end
      timer_start_cycle = -1;
    end
    if (sample_errors != 0) begin
      fail($sformatf("after a restart %0d samples are not the ones meant for their frames", sample_errors));
    end
  endtask

  task automatic run_late_mark();
    logic [31:0] drops;
    common_setup(1'b0, 1'b1);
    run_bfn = 100;
    plan_source(20, 1, 3, 1);
    expect_hyper(20, 2);
    expect_hyper(20, 3);
    start_timer();
    source_on = 1'b1;
    axil_write(port_reg(Port, PortCtrl), CtrlTxOn | CtrlTxFrame);
    wait_tx_frame(longint'(FramesPerHyper - 1 + LateFrames));
    $display("[%0t] packer at X=%0d of HF 1: the mark of HF 1 is sent now, %0d frames late",
             $time, tx_frame_now() - FramesPerHyper + 1, LateFrames);
    wait_line(1, 255);
    $display("[%0t] line at HF 1 X=255, %0d frames checked", $time, frames_seen);
    wait_line(2, 128);
    $display("[%0t] line at HF 2 X=128, %0d frames checked", $time, frames_seen);
    wait_line(3, 8);
    $display("[%0t] line at HF 3 X=8, %0d frames checked", $time, frames_seen);
    axil_read(RegDropCount, drops);
    $display("[%0t] DROP_COUNT %0d", $time, drops);
    check_port_errors("late mark");
    if (sample_errors != 0) begin
      fail($sformatf("after a late hyperframe mark %0d samples are not in the frames they were meant for",
                     sample_errors));
    end
  endtask

  // Marks of hyperframe 1 sent 12 to 60 basic frames after the packer prepared its frame 0, for
  // AxC 20 with two samples a basic frame and AxCs 21 and 22 with one, each with room for about two
  // hyperframes. Hyperframe 2 and on are sent in time, about one basic frame ahead. The second run
  // turns the latenesses round and ends earlier, in hyperframe 2.
  localparam int VeryLateRuns = 2;
  localparam int VeryLateAxc [3] = '{20, 21, 22};
  localparam int VeryLate [VeryLateRuns][3] = '{'{12, 60, 30}, '{60, 30, 12}};
  localparam int VeryLateEndHyper [VeryLateRuns] = '{3, 2};
  localparam int VeryLateEndX [VeryLateRuns] = '{8, 96};

  task automatic run_mark_very_late();
    logic [31:0] drops [2];
    int          late_beats;
    int          errors_before;
    lead_frames = 1;
    lead_to_first = 1'b1;
    watchdog_ns = 1000000.0;
    for (int r = 0; r < VeryLateRuns; r++) begin
      common_setup(1'b0, 1'b1);
      set_context(20, 124, 132);
      set_entry(5, 21, 4200, 1, 0);
      set_context(21, 0, 62);
      set_entry(6, 22, 4300, 1, 2);
      set_context(22, 62, 62);
      plan_map();
      run_bfn = 110 + r;
      late_beats = 0;
      foreach (VeryLateAxc[i]) begin
        plan_source(VeryLateAxc[i], 1, 3, 1);
        src_late_frames[VeryLateAxc[i]] = VeryLate[r][i];
        late_beats += FramesPerHyper * axc_samples[VeryLateAxc[i]] / 4;
        for (int h = 2; h <= 3; h++) begin
          expect_hyper(VeryLateAxc[i], h);
        end
      end
      errors_before = sample_errors;
      $display("[%0t] run %0d (BFN %0d): marks of HF 1 sent %0d, %0d and %0d frames late for AxCs 20, 21 and 22",
               $time, r, run_bfn, VeryLate[r][0], VeryLate[r][1], VeryLate[r][2]);
      start_timer();
      source_on = 1'b1;
      axil_write(port_reg(Port, PortCtrl), CtrlTxOn | CtrlTxFrame);
      wait_line(2, 8);
      axil_read(RegDropCount, drops[0]);
      $display("[%0t] line at HF 2 X=8, %0d frames checked, DROP_COUNT %0d", $time, frames_seen, drops[0]);
      wait_line(VeryLateEndHyper[r], VeryLateEndX[r]);
      axil_read(RegDropCount, drops[1]);
      $display("[%0t] line at HF %0d X=%0d, %0d frames checked, DROP_COUNT %0d", $time, VeryLateEndHyper[r],
               VeryLateEndX[r], frames_seen, drops[1]);
      check_port_errors($sformatf("run %0d", r));
      if (drops[0] == 0 || drops[0] > late_beats) begin
        fail($sformatf("run %0d: DROP_COUNT %0d after the late hyperframe, 1 to %0d beats expected",
                       r, drops[0], late_beats));
      end
      if (drops[1] != drops[0]) begin
        fail($sformatf("run %0d: DROP_COUNT went from %0d to %0d while every beat came in time",
                       r, drops[0], drops[1]));
      end
      if (sample_errors != errors_before) begin
        fail($sformatf("run %0d: %0d samples are not the ones meant for their frames after marks %0d, %0d and %0d frames late",
                       r, sample_errors - errors_before, VeryLate[r][0], VeryLate[r][1], VeryLate[r][2]));
      end

      // stop the source before the next run resets the engine
      source_on = 1'b0;
      wait (!source_busy);
      timer_start_cycle = -1;
    end
  endtask

  // watchdog
  initial begin : watchdog
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $error("%s: %0d errors", test_name, error_count);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    $display("[%0t] test %s", $time, test_name);
    case (test_name)
      "stream_sanity":   run_sanity();
      "restart_stale":   run_restart();
      "late_mark":       run_late_mark();
      "mark_very_late":  run_mark_very_late();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[%0t] %0d frames, %0d data and %0d zero samples checked, %0d wrong, %0d idle blocks inside frames, %0d frames cut",
             $time, frames_seen, data_checked, zeros_checked, sample_errors, idle_in_frame, frames_cut);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("%s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
