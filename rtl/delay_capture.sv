// Round-trip delay capture

module delay_capture (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        handshake_rst_n,
  input  logic        tx_framing,
  input  logic        hfs_sent,
  input  logic [7:0]  sent_hfn,
  input  logic [11:0] sent_bfn,
  input  logic        hfs_seen,
  input  logic [7:0]  seen_hfn,
  input  logic [11:0] seen_bfn,
  input  logic [6:0]  bit_slip,
  // The two lowest phase bits lie below the reported resolution of 1/16 UI.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  rx_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  input  logic        tmr_running,
  output logic        rtd_valid,
  output logic [31:0] rtd
);

  localparam logic [19:0] INDEX_MODULUS = 20'd614400;
  localparam logic [15:0] ELAPSED_MAX = 16'hFFFF;
  localparam logic [7:0]  SENT_MAX = 8'hFF;

  // With no line delay the elapsed count reads 4 at the matching received start, one cycle each
  // for the previous word, the two shifter stages and the output register of lane_rx. This holds
  // only while serdes_tx_block is tx_block itself and the pin reaches the input register in
  // lane_test directly.
  localparam logic [15:0] PIPELINE_CYCLES = 16'd4;

  logic [3:0]  fraction;
  logic        block_end;
  logic        frame_end;
  logic        timer_start;
  logic        start_toggle;
  logic        start_at_lane;
  logic        start_last;
  logic        forget;
  logic [19:0] sent_index;
  logic [19:0] next_index;
  logic [19:0] last_index;
  logic [7:0]  sent_count;
  logic [15:0] elapsed;
  logic        capture_valid;
  logic [19:0] capture_sent_index;
  logic [7:0]  capture_count;
  logic [15:0] capture_elapsed;
  logic [7:0]  capture_hfn;
  logic [11:0] capture_bfn;
  logic [6:0]  capture_slip;
  logic [3:0]  capture_fraction;
  logic        index_valid;
  logic [19:0] index_sent;
  logic [19:0] index_seen;
  logic [7:0]  index_count;
  logic [15:0] index_elapsed;
  logic [6:0]  index_slip;
  logic [3:0]  index_fraction;
  logic [20:0] index_difference;
  logic        span_valid;
  logic [19:0] span_hyperframes;
  logic [7:0]  span_count;
  logic [15:0] span_elapsed;
  logic [6:0]  span_slip;
  logic [3:0]  span_fraction;
  logic        words_valid;
  logic [21:0] words_triple;
  logic [15:0] words_elapsed;
  logic [6:0]  words_slip;
  logic [3:0]  words_fraction;
  logic [36:0] word_count;
  logic        bits_valid;
  logic [36:0] bits_words;
  logic [6:0]  bits_slip;
  logic [3:0]  bits_fraction;
  logic [43:0] bit_count;
  logic        result_valid;
  logic [31:0] result;
  logic [31:0] latest;
  logic        latest_new;
  logic [31:0] hold;
  logic        hold_valid;
  logic        request;
  logic        send;
  logic        acknowledge;
  logic        acknowledge_at_lane;
  logic        request_at_core;
  logic [2:0]  core_settle;
  logic        arrive;

  // Register the phase code in sixteenths of a UI
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      fraction <= '0;
    end else begin
      fraction <= rx_phase[5:2];
    end
  end

  // Flag each timer start, seen as a block 0 strobe that does not follow block 95, or a basic
  // frame 0 that does not follow basic frame 255. A start exactly on a hyperframe boundary passes
  // unseen here and breaks the label sequence below instead.
  assign timer_start = tmr_strobe & (tmr_block == 7'd0) & (~block_end | ((tmr_bf == 8'd0) & ~frame_end));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_end    <= 1'b0;
      frame_end    <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      if (!tmr_running) begin
        block_end <= 1'b0;
        frame_end <= 1'b0;
      end else if (tmr_strobe) begin
        block_end <= (tmr_block == 7'd95);
        frame_end <= (tmr_block == 7'd95) & (tmr_bf == 8'd255);
      end
      start_toggle <= start_toggle ^ timer_start;
    end
  end

  sync_bits u_start_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (start_toggle),
    .q     (start_at_lane)
  );

  // Forget every start sent before the port entered FRAME_TX or before a timer start, together
  // with any result still on its way to the core
  assign forget = ~tx_framing | (start_at_lane != start_last);

  // Keep the last start sent, the lane cycles since and how many consecutive starts lead up to it
  assign sent_index = {sent_bfn, 7'd0} + {3'd0, sent_bfn, 4'd0} + {5'd0, sent_bfn, 2'd0}
                    + {6'd0, sent_bfn, 1'b0} + {12'd0, sent_hfn};
  assign next_index = (last_index == INDEX_MODULUS - 20'd1) ? 20'd0 : last_index + 20'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      start_last <= 1'b0;
      last_index <= '0;
      sent_count <= '0;
      elapsed    <= ELAPSED_MAX;
    end else begin
      start_last <= start_at_lane;
      if (forget) begin
        sent_count <= '0;
        elapsed    <= ELAPSED_MAX;
      end else if (hfs_sent) begin
        last_index <= sent_index;
        elapsed    <= '0;
        if (sent_index != next_index) begin
          sent_count <= 8'd1;
        end else if (sent_count != SENT_MAX) begin
          sent_count <= sent_count + 8'd1;
        end
      end else if (elapsed != ELAPSED_MAX) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

  // Capture at a received start. A saturated count means that no start was sent in the last
  // 65535 lane cycles (2.7 hyperframes), so there is nothing to pair with.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      capture_valid      <= 1'b0;
      capture_sent_index <= '0;
      capture_count      <= '0;
      capture_elapsed    <= '0;
      capture_hfn        <= '0;
      capture_bfn        <= '0;
      capture_slip       <= '0;
      capture_fraction   <= '0;
    end else begin
      capture_valid <= hfs_seen & ~forget & (elapsed != ELAPSED_MAX);
      if (hfs_seen) begin
        capture_sent_index <= last_index;
        capture_count      <= sent_count;
        capture_elapsed    <= elapsed;
        capture_hfn        <= seen_hfn;
        capture_bfn        <= seen_bfn;
        capture_slip       <= bit_slip;
        capture_fraction   <= fraction;
      end
    end
  end

  // Form the received index, BFN * 150 + HFN
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      index_valid    <= 1'b0;
      index_sent     <= '0;
      index_seen     <= '0;
      index_count    <= '0;
      index_elapsed  <= '0;
      index_slip     <= '0;
      index_fraction <= '0;
    end else begin
      index_valid    <= capture_valid & ~forget;
      index_sent     <= capture_sent_index;
      index_count    <= capture_count;
      index_seen     <= {capture_bfn, 7'd0} + {3'd0, capture_bfn, 4'd0} + {5'd0, capture_bfn, 2'd0}
                      + {6'd0, capture_bfn, 1'b0} + {12'd0, capture_hfn};
      index_elapsed  <= capture_elapsed;
      index_slip     <= capture_slip;
      index_fraction <= capture_fraction;
    end
  end

  // Count whole hyperframes between the two starts, modulo the BFN range
  assign index_difference = {1'b0, index_sent} - {1'b0, index_seen};

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      span_valid       <= 1'b0;
      span_hyperframes <= '0;
      span_count       <= '0;
      span_elapsed     <= '0;
      span_slip        <= '0;
      span_fraction    <= '0;
    end else begin
      span_valid       <= index_valid & ~forget;
      span_count       <= index_count;
      span_hyperframes <= index_difference[20] ? index_difference[19:0] + INDEX_MODULUS
                                               : index_difference[19:0];
      span_elapsed     <= index_elapsed;
      span_slip        <= index_slip;
      span_fraction    <= index_fraction;
    end
  end

  // Pair only with one of the consecutive starts sent, so that a label later than the last
  // one sent, or sent before the record began, gives no value. Multiply by 3, as 24576 is 3 << 13.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      words_valid    <= 1'b0;
      words_triple   <= '0;
      words_elapsed  <= '0;
      words_slip     <= '0;
      words_fraction <= '0;
    end else begin
      words_valid    <= span_valid & ~forget & (span_hyperframes < {12'd0, span_count});
      words_triple   <= {2'd0, span_hyperframes} + {1'b0, span_hyperframes, 1'b0};
      words_elapsed  <= span_elapsed;
      words_slip     <= span_slip;
      words_fraction <= span_fraction;
    end
  end

  // Whole words of delay, less the fixed pipeline
  assign word_count = {2'd0, words_triple, 13'd0} + {21'd0, words_elapsed} - {21'd0, PIPELINE_CYCLES};

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      bits_valid    <= 1'b0;
      bits_words    <= '0;
      bits_slip     <= '0;
      bits_fraction <= '0;
    end else begin
      bits_valid    <= words_valid & ~forget & ~word_count[36];
      bits_words    <= word_count;
      bits_slip     <= words_slip;
      bits_fraction <= words_fraction;
    end
  end

  // Bits of delay: 66 per word plus the bit slip, then sixteenths of a UI
  assign bit_count = {1'b0, bits_words, 6'd0} + {6'd0, bits_words, 1'b0} + {37'd0, bits_slip};

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      result_valid <= bits_valid & ~forget;
      if (bit_count[43:28] != 16'd0) begin
        result <= 32'hFFFF_FFFF;
      end else begin
        result <= {bit_count[27:0], bits_fraction};
      end
    end
  end

  // Hand each new value to the core domain, holding it until acknowledged
  assign send = latest_new & ~forget & (request == acknowledge_at_lane);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      latest     <= '0;
      latest_new <= 1'b0;
    end else begin
      if (result_valid) begin
        latest <= result;
      end
      latest_new <= ~forget & (result_valid | (latest_new & ~send));
    end
  end

  // Keep the handshake through a lane reset, so that a value already handed over stays as the core
  // reads it. Only the core reset clears it, as it clears the core side.
  always_ff @(posedge lane_clk) begin
    if (!handshake_rst_n) begin
      hold       <= '0;
      hold_valid <= 1'b0;
      request    <= 1'b0;
    end else if (send) begin
      hold       <= latest;
      hold_valid <= 1'b1;
      request    <= ~request;
    end
  end

  sync_bits u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_at_core)
  );

  sync_bits u_acknowledge_sync (
    .clk   (lane_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_lane)
  );

  // Take each value once. After a core reset the synchronizer output is adopted without taking
  // the value, so that a value delivered before the reset does not reappear as new.
  assign arrive = core_settle[2] & (request_at_core != acknowledge);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle <= '0;
      acknowledge <= 1'b0;
      rtd_valid   <= 1'b0;
      rtd         <= '0;
    end else begin
      core_settle <= {core_settle[1:0], 1'b1};
      rtd_valid   <= arrive & hold_valid;
      if (!core_settle[2] | arrive) begin
        acknowledge <= request_at_core;
      end
      if (arrive & hold_valid) begin
        rtd <= hold;
      end
    end
  end

endmodule
