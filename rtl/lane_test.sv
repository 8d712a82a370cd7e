// Lane loopback and PRBS test

module lane_test (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        handshake_rst_n,
  input  logic        loopback,
  input  logic        prbs_mode,
  input  logic [65:0] pin_rx_block,
  input  logic        pin_rx_lock,
  input  logic [65:0] tx_block,
  output logic [65:0] rx_block,
  output logic        rx_lock,
  output logic [63:0] prbs_payload,
  input  logic        prbs_advance,
  input  logic        check_valid,
  input  logic [63:0] check_payload,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        prbs_clear,
  output logic [31:0] prbs_errors,
  output logic        prbs_error_event
);

  logic [63:0] generator;
  logic [63:0] generator_next;
  logic        seeded;
  logic [63:0] expected;
  logic [63:0] expected_next;
  logic [63:0] seed_next;
  logic        compare_valid;
  logic [63:0] difference;
  logic        quarter_valid;
  logic [4:0]  quarter_count [4];
  logic [6:0]  block_errors;
  logic [32:0] pending_sum;
  logic [31:0] pending;
  logic [31:0] delta;
  logic        delta_valid;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_at_lane;
  logic        request_at_core;
  logic [2:0]  core_settle;
  logic        send;
  logic        arrive;
  logic [32:0] errors_sum;

  // Select the receive source. This is the SerDes input register, so the pin must reach it
  // directly for the round-trip delay to hold.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      rx_block <= '0;
      rx_lock  <= 1'b0;
    end else if (loopback) begin
      rx_block <= tx_block;
      rx_lock  <= 1'b1;
    end else begin
      rx_block <= pin_rx_block;
      rx_lock  <= pin_rx_lock;
    end
  end

  // Extend PRBS31 by one block: bit n is bit n-31 xor bit n-28, bit 0 first
  function automatic logic [63:0] prbs_extend(input logic [63:0] last);
    logic [63:0] bits;
    for (int i = 0; i < 64; i++) begin
      if (i < 28) begin
        bits[i] = last[i + 33] ^ last[i + 36];
      end else if (i < 31) begin
        bits[i] = last[i + 33] ^ bits[i - 28];
      end else begin
        bits[i] = bits[i - 31] ^ bits[i - 28];
      end
    end
    return bits;
  endfunction

  // Generate for the transmitter, restarting whenever the test pattern is switched off
  localparam logic [63:0] PRBS_START = prbs_extend('1);

  assign generator_next = prbs_extend(generator);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      generator <= PRBS_START;
    end else if (!prbs_mode) begin
      generator <= PRBS_START;
    end else if (prbs_advance) begin
      generator <= generator_next;
    end
  end

  assign prbs_payload = generator;

  // Seed the checker from the first locked block, then run it on its own
  assign expected_next = prbs_extend(expected);
  assign seed_next = prbs_extend(check_payload);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      seeded        <= 1'b0;
      expected      <= '0;
      compare_valid <= 1'b0;
      difference    <= '0;
    end else begin
      seeded        <= check_valid;
      compare_valid <= check_valid & seeded;
      difference    <= check_payload ^ expected;
      if (check_valid & seeded) begin
        expected <= expected_next;
      end else begin
        expected <= seed_next;
      end
    end
  end

  // Count the differing bits in two steps
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      quarter_valid <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        quarter_count[q] <= '0;
      end
    end else begin
      quarter_valid <= compare_valid;
      for (int q = 0; q < 4; q++) begin
        quarter_count[q] <= $countones(difference[16 * q +: 16]);
      end
    end
  end

  assign block_errors = quarter_valid
                      ? ({2'd0, quarter_count[0]} + {2'd0, quarter_count[1]})
                        + ({2'd0, quarter_count[2]} + {2'd0, quarter_count[3]})
                      : 7'd0;

  // Hand the errors not yet reported to the core domain
  assign send = (pending != 32'd0) & (request == acknowledge_at_lane);
  assign pending_sum = (send ? 33'd0 : {1'b0, pending}) + {26'd0, block_errors};

  // Keep the handshake through a lane reset, so that a delta already handed over stays as the core
  // reads it. Only the core reset clears it, as it clears the core side.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_sum[32] ? 32'hFFFF_FFFF : pending_sum[31:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!handshake_rst_n) begin
      delta       <= '0;
      delta_valid <= 1'b0;
      request     <= 1'b0;
    end else if (send) begin
      delta       <= pending;
      delta_valid <= 1'b1;
      request     <= ~request;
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

  // Take each delta once. After a core reset the synchronizer output is adopted without
  // counting, so that a delta already counted before the reset is not counted again.
  assign arrive = core_settle[2] & (request_at_core != acknowledge);
  assign errors_sum = (prbs_clear ? 33'd0 : {1'b0, prbs_errors}) + {1'b0, delta};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle      <= '0;
      acknowledge      <= 1'b0;
      prbs_errors      <= '0;
      prbs_error_event <= 1'b0;
    end else begin
      core_settle      <= {core_settle[1:0], 1'b1};
      prbs_error_event <= arrive & delta_valid & (delta != 32'd0);
      if (!core_settle[2]) begin
        acknowledge <= request_at_core;
      end else if (arrive) begin
        acknowledge <= request_at_core;
      end
      if (arrive & delta_valid) begin
        prbs_errors <= errors_sum[32] ? 32'hFFFF_FFFF : errors_sum[31:0];
      end else if (prbs_clear) begin
        prbs_errors <= '0;
      end
    end
  end

endmodule
