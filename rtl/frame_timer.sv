// Radio frame timer

module frame_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_pulse,

  input  logic             enable,
  input  logic [11:0]      bfn_start,
  input  logic [3:0]       advance_write,
  input  logic [14:0]      advance_wdata,
  input  logic [3:0]       tx_frame_state,
  output logic [3:0][14:0] tx_advance,

  output logic             running,
  output logic [6:0]       pos_block,
  output logic [7:0]       pos_bf,
  output logic [7:0]       pos_hfn,

  output logic             tmr_strobe,
  output logic [6:0]       tmr_block,
  output logic [7:0]       tmr_bf,
  output logic [7:0]       tmr_hfn,
  output logic [11:0]      tmr_bfn,
  output logic             tmr_running,
  output logic [3:0]       tmr_tx_strobe,
  output logic [3:0][6:0]  tmr_tx_block,
  output logic [3:0][7:0]  tmr_tx_bf,
  output logic [3:0][7:0]  tmr_tx_hfn,
  output logic [3:0][11:0] tmr_tx_bfn
);

  localparam logic [11:0] STEP = 12'd1152;
  localparam logic [11:0] WRAP_AT = 12'd1973;
  localparam logic [14:0] BLOCKS_PER_FRAME = 15'd96;

  // find the frame pulse edge
  logic pulse_q;
  logic pulse_prev;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q    <= 1'b0;
      pulse_prev <= 1'b0;
    end else begin
      pulse_q    <= frame_pulse;
      pulse_prev <= pulse_q;
    end
  end

  assign start = enable & pulse_q & ~pulse_prev;

  // count the block strobe and position
  logic [11:0] phase;
  logic        wrap;
  logic        strobe;
  logic [6:0]  block;
  logic [7:0]  bf;
  logic [7:0]  hfn;
  logic [11:0] bfn;
  logic        last_block;
  logic        last_bf;
  logic        last_hfn;

  // Adding 1152 passes 3125 exactly when the phase is at least 1973, and
  // the compare is shallower than the sum.
  assign wrap = (phase >= WRAP_AT);
  assign last_block = (block == 7'd95);
  assign last_bf = (bf == 8'd255);
  assign last_hfn = (hfn == 8'd149);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= '0;
      strobe  <= 1'b0;
      block   <= '0;
      bf      <= '0;
      hfn     <= '0;
      bfn     <= '0;
    end else if (start) begin
      running <= 1'b1;
      phase   <= '0;
      strobe  <= 1'b1;
      block   <= '0;
      bf      <= '0;
      hfn     <= '0;
      bfn     <= bfn_start;
    end else if (!enable || !running) begin
      running <= 1'b0;
      strobe  <= 1'b0;
    end else begin
      strobe <= wrap;
      if (wrap) begin
        phase <= phase - WRAP_AT;
      end else begin
        phase <= phase + STEP;
      end
      if (wrap) begin
        block <= last_block ? 7'd0 : block + 7'd1;
        if (last_block) begin
          bf <= bf + 8'd1;
          if (last_bf) begin
            hfn <= last_hfn ? 8'd0 : hfn + 8'd1;
            if (last_hfn) begin
              bfn <= bfn + 12'd1;
            end
          end
        end
      end
    end
  end

  assign pos_block = block;
  assign pos_bf = bf;
  assign pos_hfn = hfn;

  // hold the transmit advances
  logic [3:0] frame_state_q;
  logic [3:0] advance_dirty;
  logic [3:0] advance_accept;

  assign advance_accept = advance_write & ~frame_state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state_q <= '0;
      tx_advance    <= '0;
    end else begin
      frame_state_q <= tx_frame_state;
      for (int p = 0; p < 4; p++) begin
        if (advance_accept[p]) begin
          tx_advance[p] <= advance_wdata;
        end
      end
    end
  end

  // split each advance into basic frames and blocks
  logic [1:0]       div_port;
  logic             div_busy;
  logic [3:0]       div_steps;
  logic [14:0]      div_rem;
  logic [14:0]      div_sub;
  logic [7:0]       div_quot;
  logic             div_fits;
  logic             div_last;
  logic [3:0][8:0]  advance_frames;
  logic [3:0][6:0]  advance_blocks;
  logic [1:0]       dirty_port;

  always_comb begin
    dirty_port = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (advance_dirty[p]) begin
        dirty_port = 2'(p);
      end
    end
  end

  assign div_fits = (div_rem >= div_sub);
  assign div_last = (div_steps == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_dirty  <= '0;
      div_busy       <= 1'b0;
      div_port       <= '0;
      div_steps      <= '0;
      div_rem        <= '0;
      div_sub        <= '0;
      div_quot       <= '0;
      advance_frames <= '0;
      advance_blocks <= '0;
    end else begin
      if (!div_busy && (advance_dirty != 4'd0)) begin
        div_busy  <= 1'b1;
        div_port  <= dirty_port;
        div_steps <= 4'd9;
        div_rem   <= tx_advance[dirty_port];
        div_sub   <= BLOCKS_PER_FRAME << 8;
        div_quot  <= '0;
        advance_dirty <= (advance_dirty & ~(4'd1 << dirty_port)) | advance_accept;
      end else begin
        advance_dirty <= advance_dirty | advance_accept;
      end
      if (div_busy) begin
        div_sub   <= div_sub >> 1;
        div_quot  <= {div_quot[6:0], div_fits};
        div_steps <= div_steps - 4'd1;
        if (div_fits) begin
          div_rem <= div_rem - div_sub;
        end
        if (div_last) begin
          div_busy <= 1'b0;
          advance_frames[div_port] <= {div_quot, div_fits};
          advance_blocks[div_port] <= div_fits ? 7'(div_rem - div_sub) : div_rem[6:0];
        end
      end
    end
  end

  // add the advances to the position
  logic        strobe_a;
  logic        running_a;
  logic [6:0]  block_a;
  logic [7:0]  bf_a;
  logic [7:0]  hfn_a;
  logic [11:0] bfn_a;
  logic [7:0]  hfn_plus1_a;
  logic [7:0]  hfn_plus2_a;
  logic        bfn_carry1_a;
  logic        bfn_carry2_a;
  logic [11:0] bfn_plus1_a;
  logic [3:0][7:0] tx_block_sum_a;
  logic [3:0][9:0] tx_bf_sum_a;
  logic [3:0][9:0] tx_bf_sum_plus1_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_a          <= 1'b0;
      running_a         <= 1'b0;
      block_a           <= '0;
      bf_a              <= '0;
      hfn_a             <= '0;
      bfn_a             <= '0;
      hfn_plus1_a       <= '0;
      hfn_plus2_a       <= '0;
      bfn_carry1_a      <= 1'b0;
      bfn_carry2_a      <= 1'b0;
      bfn_plus1_a       <= '0;
      tx_block_sum_a    <= '0;
      tx_bf_sum_a       <= '0;
      tx_bf_sum_plus1_a <= '0;
    end else begin
      strobe_a     <= strobe;
      running_a    <= running;
      block_a      <= block;
      bf_a         <= bf;
      hfn_a        <= hfn;
      bfn_a        <= bfn;
      hfn_plus1_a  <= (hfn >= 8'd149) ? hfn - 8'd149 : hfn + 8'd1;
      hfn_plus2_a  <= (hfn >= 8'd148) ? hfn - 8'd148 : hfn + 8'd2;
      bfn_carry1_a <= (hfn >= 8'd149);
      bfn_carry2_a <= (hfn >= 8'd148);
      bfn_plus1_a  <= bfn + 12'd1;
      for (int p = 0; p < 4; p++) begin
        tx_block_sum_a[p]    <= {1'b0, block} + {1'b0, advance_blocks[p]};
        tx_bf_sum_a[p]       <= {2'b00, bf} + {1'b0, advance_frames[p]};
        tx_bf_sum_plus1_a[p] <= {2'b00, bf} + {1'b0, advance_frames[p]} + 10'd1;
      end
    end
  end

  // carry into HFN and BFN and register the outputs
  logic [3:0]      tx_block_wrap;
  logic [3:0][9:0] tx_bf_sum;
  logic [3:0][1:0] tx_hyper_carry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tx_block_wrap[p] = (tx_block_sum_a[p] >= 8'd96);
      tx_bf_sum[p] = tx_block_wrap[p] ? tx_bf_sum_plus1_a[p] : tx_bf_sum_a[p];
      tx_hyper_carry[p] = tx_bf_sum[p][9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmr_strobe    <= 1'b0;
      tmr_running   <= 1'b0;
      tmr_block     <= '0;
      tmr_bf        <= '0;
      tmr_hfn       <= '0;
      tmr_bfn       <= '0;
      tmr_tx_strobe <= '0;
      tmr_tx_block  <= '0;
      tmr_tx_bf     <= '0;
      tmr_tx_hfn    <= '0;
      tmr_tx_bfn    <= '0;
    end else begin
      tmr_strobe  <= strobe_a;
      tmr_running <= running_a;
      tmr_block   <= block_a;
      tmr_bf      <= bf_a;
      tmr_hfn     <= hfn_a;
      tmr_bfn     <= bfn_a;
      for (int p = 0; p < 4; p++) begin
        tmr_tx_strobe[p] <= strobe_a;
        tmr_tx_block[p]  <= tx_block_wrap[p] ? 7'(tx_block_sum_a[p] - 8'd96) : tx_block_sum_a[p][6:0];
        tmr_tx_bf[p]     <= tx_bf_sum[p][7:0];
        case (tx_hyper_carry[p])
          2'd0: begin
            tmr_tx_hfn[p] <= hfn_a;
            tmr_tx_bfn[p] <= bfn_a;
          end
          2'd1: begin
            tmr_tx_hfn[p] <= hfn_plus1_a;
            tmr_tx_bfn[p] <= bfn_carry1_a ? bfn_plus1_a : bfn_a;
          end
          default: begin
            tmr_tx_hfn[p] <= hfn_plus2_a;
            tmr_tx_bfn[p] <= bfn_carry2_a ? bfn_plus1_a : bfn_a;
          end
        endcase
      end
    end
  end

endmodule
