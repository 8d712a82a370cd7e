// Receive deframer

module deframer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  output logic        fifo_pop,
  input  logic        block_lock,
  input  logic        serdes_lock,
  input  logic [7:0]  sync_t,
  input  logic [3:0]  frame_sync_t,
  input  logic [3:0]  k_mg,
  output logic [1:0]  rx_state,
  output logic        state_change,
  output logic        word_valid,
  output logic [14:0] word_pos,
  output logic [7:0]  word_hfn,
  output logic [11:0] word_bfn,
  output logic [63:0] word_data,
  output logic        cw_valid,
  output logic [1:0]  cw_kind,
  output logic [31:0] cw_data
);

  localparam logic [1:0] UNSYNC                = 2'd0;
  localparam logic [1:0] WAIT_FOR_HFS          = 2'd1;
  localparam logic [1:0] WAIT_FOR_FRAME_SYNC_T = 2'd2;
  localparam logic [1:0] FRAME_SYNC            = 2'd3;

  localparam logic [7:0]  TYPE_HYPERFRAME = 8'h78;
  localparam logic [7:0]  TYPE_FRAME      = 8'h4B;
  localparam logic [6:0]  LAST_BLOCK      = 7'd95;
  localparam logic [14:0] LAST_POSITION   = 15'd24575;
  localparam logic [7:0]  LAST_HFN        = 8'd149;

  localparam logic [1:0] KIND_TIMING = 2'd0;
  localparam logic [1:0] KIND_CM     = 2'd1;
  localparam logic [1:0] KIND_VENDOR = 2'd2;

  // Input block register
  logic        block_valid;
  logic        block_bad;
  logic        block_control;
  logic [63:0] block_payload;

  // Receive state and counters
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [7:0]  sync_count;
  logic [3:0]  frame_count;
  logic [3:0]  miss_count;

  // Counts less one, registered off the state loop
  logic [7:0]  sync_last;
  logic [3:0]  frame_last;
  logic [3:0]  miss_last;

  // Position of the next block
  logic [6:0]  next_block;
  logic [14:0] next_position;
  logic [7:0]  next_x;
  logic [7:0]  next_hfn;
  logic [11:0] next_bfn;

  // Frame start decode
  logic        locked;
  logic [7:0]  rx_type;
  logic [7:0]  rx_x;
  logic [7:0]  rx_hfn;
  logic [11:0] rx_bfn;
  logic        is_start;
  logic [7:0]  expected_type;
  logic        start_good;
  logic        at_frame_start;
  logic [14:0] start_position;

  // Label of the current block
  logic [6:0]  label_block;
  logic [14:0] label_position;
  logic [7:0]  label_x;
  logic [7:0]  label_hfn;
  logic [11:0] label_bfn;
  logic        label_load;
  logic        label_advance;
  logic        pass_block;
  logic        frame_good;

  // Label advance
  logic [6:0]  advance_block;
  logic [14:0] advance_position;
  logic [7:0]  advance_x;
  logic [7:0]  advance_hfn;
  logic [11:0] advance_bfn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_last  <= 8'd0;
      frame_last <= 4'd0;
      miss_last  <= 4'd0;
    end else begin
      sync_last  <= sync_t - 8'd1;
      frame_last <= frame_sync_t - 4'd1;
      miss_last  <= (k_mg == 4'd0) ? 4'd0 : k_mg - 4'd1;
    end
  end

  // Pop every block the FIFO offers
  assign fifo_pop = fifo_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid   <= 1'b0;
      block_bad     <= 1'b0;
      block_control <= 1'b0;
      block_payload <= 64'd0;
    end else begin
      block_valid <= fifo_valid;
      if (fifo_valid) begin
        block_bad     <= fifo_data[65];
        block_control <= fifo_data[64];
        block_payload <= fifo_data[63:0];
      end
    end
  end

  // Decode frame start fields
  assign locked        = block_lock && serdes_lock;
  assign rx_type       = block_payload[7:0];
  assign rx_x          = block_payload[15:8];
  assign rx_hfn        = block_payload[23:16];
  assign rx_bfn        = block_payload[35:24];
  assign is_start      = !block_bad && block_control
                         && (rx_type == TYPE_HYPERFRAME || rx_type == TYPE_FRAME);
  assign expected_type = (next_x == 8'd0) ? TYPE_HYPERFRAME : TYPE_FRAME;
  assign start_good    = is_start && rx_type == expected_type && rx_x == next_x
                         && rx_hfn == next_hfn && rx_bfn == next_bfn;
  assign at_frame_start = next_block == 7'd0;
  assign start_position = {1'b0, rx_x, 6'd0} + {2'b0, rx_x, 5'd0};

  // Step the position of the next block
  always_comb begin
    advance_block    = next_block + 7'd1;
    advance_position = next_position + 15'd1;
    advance_x        = next_x;
    advance_hfn      = next_hfn;
    advance_bfn      = next_bfn;
    if (next_position == LAST_POSITION) begin
      advance_position = 15'd0;
    end
    if (next_block == LAST_BLOCK) begin
      advance_block = 7'd0;
      advance_x     = next_x + 8'd1;
      if (next_x == 8'hFF) begin
        advance_hfn = next_hfn + 8'd1;
        if (next_hfn == LAST_HFN) begin
          advance_hfn = 8'd0;
          advance_bfn = next_bfn + 12'd1;
        end
      end
    end
  end

  // Select the next receive state
  always_comb begin
    state_next    = state;
    label_load    = 1'b0;
    label_advance = 1'b0;
    frame_good    = 1'b0;
    if (state != UNSYNC && !locked) begin
      state_next = UNSYNC;
    end else begin
      case (state)
        UNSYNC: begin
          if (locked && sync_t == 8'd0) begin
            state_next = WAIT_FOR_HFS;
          end else if (locked && block_valid && !block_bad && sync_count >= sync_last) begin
            state_next = WAIT_FOR_HFS;
          end
        end
        WAIT_FOR_HFS: begin
          if (block_valid && is_start) begin
            label_load = 1'b1;
            frame_good = 1'b1;
            if (frame_sync_t == 4'd0) begin
              state_next = FRAME_SYNC;
            end else begin
              state_next = WAIT_FOR_FRAME_SYNC_T;
            end
          end
        end
        WAIT_FOR_FRAME_SYNC_T: begin
          if (block_valid) begin
            label_advance = 1'b1;
            if (at_frame_start) begin
              if (!start_good) begin
                state_next = WAIT_FOR_HFS;
              end else begin
                frame_good = 1'b1;
                if (frame_count >= frame_last) begin
                  state_next = FRAME_SYNC;
                end
              end
            end
          end
        end
        default: begin
          if (block_valid) begin
            label_advance = 1'b1;
            if (at_frame_start) begin
              if (start_good) begin
                frame_good = 1'b1;
              end else if (miss_count >= miss_last) begin
                state_next = UNSYNC;
              end
            end
          end
        end
      endcase
    end
  end

  // Label the current block
  always_comb begin
    if (label_load) begin
      label_block    = 7'd0;
      label_position = start_position;
      label_x        = rx_x;
      label_hfn      = rx_hfn;
      label_bfn      = rx_bfn;
    end else begin
      label_block    = next_block;
      label_position = next_position;
      label_x        = next_x;
      label_hfn      = next_hfn;
      label_bfn      = next_bfn;
    end
  end

  assign pass_block = block_valid && state_next == FRAME_SYNC;

  // Update state and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= UNSYNC;
      state_change <= 1'b0;
      sync_count   <= 8'd0;
      frame_count  <= 4'd0;
      miss_count   <= 4'd0;
    end else begin
      state        <= state_next;
      state_change <= state_next != state;

      if (state != UNSYNC || !locked || (block_valid && block_bad)) begin
        sync_count <= 8'd0;
      end else if (block_valid && sync_count != 8'hFF) begin
        sync_count <= sync_count + 8'd1;
      end

      if (state != WAIT_FOR_FRAME_SYNC_T) begin
        frame_count <= 4'd0;
      end else if (block_valid && at_frame_start && start_good && frame_count != 4'hF) begin
        frame_count <= frame_count + 4'd1;
      end

      if (state != FRAME_SYNC) begin
        miss_count <= 4'd0;
      end else if (block_valid && at_frame_start) begin
        if (start_good) begin
          miss_count <= 4'd0;
        end else if (miss_count != 4'hF) begin
          miss_count <= miss_count + 4'd1;
        end
      end
    end
  end

  assign rx_state = state;

  // Track the position of the next block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block    <= 7'd0;
      next_position <= 15'd0;
      next_x        <= 8'd0;
      next_hfn      <= 8'd0;
      next_bfn      <= 12'd0;
    end else if (label_load) begin
      next_block    <= 7'd1;
      next_position <= start_position + 15'd1;
      next_x        <= rx_x;
      next_hfn      <= rx_hfn;
      next_bfn      <= rx_bfn;
    end else if (label_advance) begin
      next_block    <= advance_block;
      next_position <= advance_position;
      next_x        <= advance_x;
      next_hfn      <= advance_hfn;
      next_bfn      <= advance_bfn;
    end
  end

  // Pass words in FRAME_SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_pos   <= 15'd0;
      word_hfn   <= 8'd0;
      word_bfn   <= 12'd0;
      word_data  <= 64'd0;
    end else begin
      word_valid <= pass_block;
      if (pass_block) begin
        word_pos  <= label_position;
        word_hfn  <= label_hfn;
        word_bfn  <= label_bfn;
        word_data <= block_payload;
      end
    end
  end

  // Extract control word items
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_kind  <= KIND_TIMING;
      cw_data  <= 32'd0;
    end else begin
      cw_valid <= 1'b0;
      if (pass_block) begin
        if (label_block == 7'd0 && frame_good) begin
          cw_valid <= 1'b1;
          cw_kind  <= KIND_TIMING;
          cw_data  <= {4'd0, label_bfn, label_hfn, label_x};
        end else if ((label_block == 7'd1 || label_block == 7'd2) && !block_bad && !block_control
                     && block_payload[32]) begin
          cw_valid <= 1'b1;
          cw_kind  <= KIND_CM;
          cw_data  <= block_payload[31:0];
        end else if (label_block == 7'd3 && !block_bad && !block_control && block_payload[32]) begin
          cw_valid <= 1'b1;
          cw_kind  <= KIND_VENDOR;
          cw_data  <= block_payload[31:0];
        end
      end
    end
  end

endmodule
