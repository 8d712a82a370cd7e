// Transmit basic frame builder

module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_frame,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  input  logic [7:0]  tmr_hfn,
  input  logic [11:0] tmr_bfn,
  input  logic        cm_valid,
  input  logic [31:0] cm_data,
  output logic        cm_take,
  input  logic        vendor_valid,
  input  logic [31:0] vendor_data,
  output logic        vendor_take,
  input  logic        word_sent,
  input  logic        word_dropped,
  input  logic        fifo_ready,
  output logic        rd_req,
  output logic        rd_load,
  output logic [8:0]  rd_pos,
  output logic        rd_check,
  input  logic [63:0] rd_data,
  output logic        fifo_valid,
  output logic [64:0] fifo_data,
  output logic        fifo_tag,
  input  logic        fifo_full,
  output logic        fifo_overflow
);

  localparam logic [6:0] PAYLOAD_BLOCK = 7'd6;
  localparam logic [6:0] FILL_BLOCK    = 7'd48;
  localparam logic [3:0] HOLDOFF       = 4'd8;

  logic        active;
  logic        sending;
  logic        built_next;
  logic        frame_checked;
  logic [6:0]  cur_block;
  logic [6:0]  expect_block;
  logic [7:0]  expect_bf;
  logic        position_jump;
  logic [3:0]  base_row;

  logic        f1_valid;
  logic        f2_valid;
  logic        f1_control;
  logic        f1_header;
  logic [63:0] f1_word;
  logic [63:0] control_word;

  logic [1:0]  cm_level;
  logic [31:0] cm_head;
  logic [31:0] cm_next;
  logic [3:0]  cm_holdoff;
  logic        cm_fill;
  logic        cm_send;
  logic        vendor_full;
  logic [31:0] vendor_word;
  logic [3:0]  vendor_holdoff;
  logic        vendor_fill;
  logic        vendor_send;
  logic        fill_window;
  logic [1:0]  cm_out;
  logic        vendor_out;
  logic [1:0]  in_flight;
  logic        batch_open;
  logic        batch_ok;
  logic        cm_pick;
  logic        vendor_pick;
  logic [31:0] cm_word;
  logic        cm_confirm;
  logic        vendor_confirm;
  logic        f1_tag;

  // Find a strobe that does not follow the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_block <= 7'd0;
      expect_bf    <= 8'd0;
    end else if (tmr_strobe) begin
      expect_block <= (tmr_block == 7'd95) ? 7'd0 : tmr_block + 7'd1;
      expect_bf    <= (tmr_block == 7'd95) ? tmr_bf + 8'd1 : tmr_bf;
    end
  end

  assign position_jump = (tmr_block != expect_block) || (tmr_bf != expect_bf);

  // Send from the first frame start with tx_frame set until it clears or the position jumps
  assign sending  = tx_frame && ((tmr_block == 7'd0) || (active && !position_jump));
  assign base_row = tmr_bf[3:0] + {tmr_bf[2:0], 1'b0};

  // Read a frame as built only if the packer walked it in this run of tx_frame, with no jump of the
  // position since. The buffer tags a word with bit 8 of its position alone, so a frame that was never
  // walked can hit words left 16 frames earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      built_next    <= 1'b0;
      frame_checked <= 1'b0;
      cur_block     <= 7'd0;
    end else begin
      if (tmr_strobe) begin
        active    <= sending;
        cur_block <= tmr_block;
      end
      if (tmr_strobe && (tmr_block == 7'd0)) begin
        built_next    <= tx_frame;
        frame_checked <= built_next && !position_jump;
      end else if (!tx_frame || (tmr_strobe && position_jump)) begin
        built_next    <= 1'b0;
        frame_checked <= 1'b0;
      end
    end
  end

  // Prefetch queued words in the second half of the frame before they are sent
  assign fill_window = tx_frame && (cur_block >= FILL_BLOCK);
  assign cm_send     = tmr_strobe && sending && ((tmr_block == 7'd1) || (tmr_block == 7'd2));
  assign vendor_send = tmr_strobe && sending && (tmr_block == 7'd3);
  assign cm_fill     = fill_window && cm_valid && (cm_holdoff == 4'd0) && (cm_level != 2'd2);
  assign vendor_fill = fill_window && vendor_valid && (vendor_holdoff == 4'd0) && !vendor_full;

  // Put words into blocks 1 to 3 only while every earlier word block is accounted for
  // A batch opens at a block 1 that directly follows a block 0, with no word block in flight and the
  // lane FIFO out of reset. A held word leaves only when the lane reports its block sent, and a
  // report of a dropped block ends the batch, so the next batch starts again from the oldest word.
  assign batch_ok = fifo_ready && !word_dropped
                  && ((tmr_block == 7'd1) ? ((in_flight == 2'd0) && (cur_block == 7'd0)) : batch_open);
  assign cm_pick     = cm_send && batch_ok && (cm_out < cm_level);
  assign vendor_pick = vendor_send && batch_ok && vendor_full && !vendor_out;
  assign cm_word     = (cm_out == 2'd0) ? cm_head : cm_next;

  // Confirm words in the order of their blocks, C&M blocks first
  assign cm_confirm     = word_sent && (cm_out != 2'd0);
  assign vendor_confirm = word_sent && (cm_out == 2'd0) && vendor_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      cm_out     <= 2'd0;
      vendor_out <= 1'b0;
      in_flight  <= 2'd0;
    end else begin
      if (!fifo_ready || word_dropped) begin
        batch_open <= 1'b0;
      end else if (tmr_strobe) begin
        batch_open <= sending && batch_ok && ((tmr_block == 7'd1) || (tmr_block == 7'd2));
      end

      if (!fifo_ready || word_dropped) begin
        cm_out     <= 2'd0;
        vendor_out <= 1'b0;
      end else begin
        cm_out     <= cm_out + {1'b0, cm_pick} - {1'b0, cm_confirm};
        vendor_out <= (vendor_out && !vendor_confirm) || vendor_pick;
      end

      if (!fifo_ready) begin
        in_flight <= 2'd0;
      end else if ((cm_pick || vendor_pick) && !(word_sent || word_dropped)) begin
        in_flight <= in_flight + 2'd1;
      end else if (!(cm_pick || vendor_pick) && (word_sent || word_dropped) && (in_flight != 2'd0)) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // Wait 8 cycles after each take, because the queue head refreshes only after the round trip through the edge registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_take        <= 1'b0;
      cm_holdoff     <= 4'd0;
      cm_level       <= 2'd0;
      cm_head        <= 32'd0;
      cm_next        <= 32'd0;
      vendor_take    <= 1'b0;
      vendor_holdoff <= 4'd0;
      vendor_full    <= 1'b0;
      vendor_word    <= 32'd0;
    end else begin
      cm_take     <= cm_fill;
      vendor_take <= vendor_fill;

      if (cm_fill) begin
        cm_holdoff <= HOLDOFF;
      end else if (cm_holdoff != 4'd0) begin
        cm_holdoff <= cm_holdoff - 4'd1;
      end
      if (cm_fill) begin
        cm_level <= cm_level + 2'd1 - {1'b0, cm_confirm};
        if ((cm_level == 2'd0) || cm_confirm) begin
          cm_head <= cm_data;
        end else begin
          cm_next <= cm_data;
        end
      end else if (cm_confirm) begin
        cm_level <= cm_level - 2'd1;
        cm_head  <= cm_next;
      end

      if (vendor_fill) begin
        vendor_holdoff <= HOLDOFF;
      end else if (vendor_holdoff != 4'd0) begin
        vendor_holdoff <= vendor_holdoff - 4'd1;
      end
      if (vendor_fill) begin
        vendor_full <= 1'b1;
        vendor_word <= vendor_data;
      end else if (vendor_confirm) begin
        vendor_full <= 1'b0;
      end
    end
  end

  // Build the control word blocks
  always_comb begin
    control_word = 64'd0;
    case (tmr_block)
      7'd0: begin
        control_word[7:0]   = (tmr_bf == 8'd0) ? 8'h78 : 8'h4B;
        control_word[15:8]  = tmr_bf;
        control_word[23:16] = tmr_hfn;
        control_word[35:24] = tmr_bfn;
      end
      7'd1, 7'd2: begin
        control_word[31:0] = cm_pick ? cm_word : 32'd0;
        control_word[32]   = cm_pick;
      end
      7'd3: begin
        control_word[31:0] = vendor_pick ? vendor_word : 32'd0;
        control_word[32]   = vendor_pick;
      end
      default: begin
        control_word = 64'd0;
      end
    endcase
  end

  // Issue the payload read or hold the control word for one stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid   <= 1'b0;
      f1_control <= 1'b0;
      f1_header  <= 1'b0;
      f1_word    <= 64'd0;
      rd_req     <= 1'b0;
      rd_load    <= 1'b0;
      rd_pos     <= 9'd0;
      rd_check   <= 1'b0;
    end else begin
      f1_valid <= tmr_strobe && sending;
      rd_req   <= tmr_strobe && sending && (tmr_block >= PAYLOAD_BLOCK);
      if (tmr_strobe && sending) begin
        f1_control <= (tmr_block < PAYLOAD_BLOCK);
        f1_header  <= (tmr_block == 7'd0);
        f1_word    <= control_word;
        rd_load    <= (tmr_block == PAYLOAD_BLOCK);
        rd_pos     <= {base_row, 5'd6};
        rd_check   <= frame_checked;
      end
    end
  end

  // Mark the blocks that carry a word for the lane transmitter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_tag   <= 1'b0;
      fifo_tag <= 1'b0;
    end else begin
      if (tmr_strobe && sending) begin
        f1_tag <= cm_pick || vendor_pick;
      end
      fifo_tag <= f1_tag;
    end
  end

  // Push each block two cycles after its strobe
  // The control word in f1_word is still held then, because block strobes are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid      <= 1'b0;
      fifo_valid    <= 1'b0;
      fifo_data     <= 65'd0;
      fifo_overflow <= 1'b0;
    end else begin
      f2_valid      <= f1_valid;
      fifo_valid    <= f2_valid;
      fifo_data     <= {f1_header, f1_control ? f1_word : rd_data};
      fifo_overflow <= fifo_valid && fifo_full;
    end
  end

endmodule
