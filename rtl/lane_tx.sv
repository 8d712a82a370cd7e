// Lane transmitter

module lane_tx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        tx_on,
  input  logic        tx_frame,
  input  logic        prbs_mode,
  input  logic        core_rst_sync_n,
  input  logic        fifo_valid,
  input  logic [64:0] fifo_data,
  input  logic        fifo_tag,
  input  logic [4:0]  fifo_level,
  output logic        fifo_pop,
  input  logic [63:0] prbs_payload,
  output logic        prbs_advance,
  output logic [65:0] tx_block,
  output logic [1:0]  tx_state,
  output logic        hfs_sent,
  output logic [7:0]  hfs_hfn,
  output logic [11:0] hfs_bfn,
  output logic        underrun,
  output logic        word_sent,
  output logic        word_dropped,
  output logic        report_open
);

  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_IDLE = 2'd1;
  localparam logic [1:0] STATE_FRAME_TX = 2'd2;
  localparam logic [1:0] STATE_FRAME_WAIT = 2'd3;
  localparam logic [7:0] TYPE_HFS = 8'h78;
  localparam logic [7:0] TYPE_BFS = 8'h4B;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;
  localparam logic [4:0] START_LEVEL = 5'd8;

  logic [1:0]  state;
  logic [1:0]  next_state;
  logic        head_frame_start;
  logic        head_hfs;
  logic        keep_head;
  logic        send_fifo;
  logic        send_prbs;
  logic        select_off;
  logic        select_scramble;
  logic        select_hfs;
  logic [1:0]  select_header;
  logic [63:0] select_payload;
  logic [57:0] scrambler;
  logic [63:0] scrambled;
  logic        underrun_seen;

  // Word blocks
  logic        fifo_sent;
  logic        frame_intact;
  logic        word_blank;
  logic [63:0] fifo_payload;
  logic        select_sent;
  logic        select_dropped;

  // Check the FIFO head
  assign head_frame_start = fifo_valid & fifo_data[64]
                          & ((fifo_data[7:0] == TYPE_HFS) | (fifo_data[7:0] == TYPE_BFS));
  assign head_hfs = fifo_data[64] & (fifo_data[7:0] == TYPE_HFS);

  // Choose the next state. While the core is in reset its controls are not trusted, so only
  // FRAME_TX is left.
  always_comb begin
    next_state = state;
    if (!core_rst_sync_n) begin
      if (state[1]) begin
        next_state = STATE_IDLE;
      end
    end else begin
      case (state)
        STATE_OFF: begin
          if (tx_on) begin
            next_state = STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (!tx_on) begin
            next_state = STATE_OFF;
          end else if (tx_frame & head_frame_start & (fifo_level >= START_LEVEL)) begin
            next_state = STATE_FRAME_TX;
          end
        end
        STATE_FRAME_TX: begin
          if (!tx_on) begin
            next_state = STATE_OFF;
          end else if (!tx_frame) begin
            next_state = STATE_IDLE;
          end else if (!fifo_valid) begin
            next_state = STATE_FRAME_WAIT;
          end
        end

        // Start again as from IDLE after running dry, so the latency stays that of the first start
        STATE_FRAME_WAIT: begin
          if (!tx_on) begin
            next_state = STATE_OFF;
          end else if (!tx_frame) begin
            next_state = STATE_IDLE;
          end else if (head_frame_start & (fifo_level >= START_LEVEL)) begin
            next_state = STATE_FRAME_TX;
          end
        end
      endcase
    end
  end

  // Pop one block a cycle in FRAME_TX. Outside it, every block is flushed except a frame start
  // that waits for FRAME_TX.
  assign keep_head = core_rst_sync_n & tx_on & tx_frame & head_frame_start;
  assign send_fifo = (next_state == STATE_FRAME_TX) & fifo_valid;
  assign send_prbs = prbs_mode & (next_state != STATE_OFF);
  assign fifo_pop = send_fifo | (fifo_valid & ~keep_head);
  assign prbs_advance = send_prbs;

  // Select the block. The state is reported from a register of its own, with the wait for a frame
  // start shown as FRAME_TX, because the report crosses into the core through a synchronizer.
  // An underrun is held a cycle and dropped if the core reset arrives, because that reset empties the
  // FIFO two lane cycles before it reaches this unit.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      state           <= STATE_OFF;
      tx_state        <= STATE_OFF;
      select_off      <= 1'b1;
      select_scramble <= 1'b0;
      select_hfs      <= 1'b0;
      select_header   <= '0;
      select_payload  <= '0;
      underrun_seen   <= 1'b0;
      underrun        <= 1'b0;
    end else begin
      state           <= next_state;
      tx_state        <= {next_state[1], next_state[0] & ~next_state[1]};
      select_off      <= (next_state == STATE_OFF);
      select_scramble <= ~send_prbs;
      select_hfs      <= send_fifo & ~send_prbs & head_hfs;
      underrun_seen   <= (state == STATE_FRAME_TX) & (next_state == STATE_FRAME_WAIT) & ~prbs_mode;
      underrun        <= underrun_seen & core_rst_sync_n;
      if (send_prbs) begin
        select_header  <= HEADER_DATA;
        select_payload <= prbs_payload;
      end else if (send_fifo) begin
        select_header  <= fifo_data[64] ? HEADER_CONTROL : HEADER_DATA;
        select_payload <= fifo_payload;
      end else begin
        select_header  <= HEADER_CONTROL;
        select_payload <= {56'd0, TYPE_IDLE};
      end
    end
  end

  // Send a word only in an unbroken frame
  // A C&M or vendor word counts as sent only when its frame start and every block since went out
  // from the FIFO. Otherwise the block goes out without the word, or not at all, and is reported
  // dropped, so that the framer sends the word again. Both reports are registered with the line
  // block, so that a report stands exactly for a block on the pins, which the SerDes takes at the
  // next edge whatever the reset does then.
  assign fifo_sent    = send_fifo & ~send_prbs;
  assign word_blank   = fifo_tag & ~frame_intact;
  assign fifo_payload = {fifo_data[63:33], fifo_data[32:0] & {33{~word_blank}}};

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      frame_intact   <= 1'b0;
      select_sent    <= 1'b0;
      select_dropped <= 1'b0;
    end else begin
      frame_intact   <= fifo_sent & (frame_intact | head_frame_start);
      select_sent    <= fifo_sent & fifo_tag & frame_intact;
      select_dropped <= fifo_pop & fifo_tag & ~(fifo_sent & frame_intact);
    end
  end

  // Scramble the payload, bit 0 first
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (i < 39) begin
        scrambled[i] = select_payload[i] ^ scrambler[i + 19] ^ scrambler[i];
      end else if (i < 58) begin
        scrambled[i] = select_payload[i] ^ scrambled[i - 39] ^ scrambler[i];
      end else begin
        scrambled[i] = select_payload[i] ^ scrambled[i - 39] ^ scrambled[i - 58];
      end
    end
  end

  // Register the line block
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      scrambler    <= '1;
      tx_block     <= '0;
      hfs_sent     <= 1'b0;
      hfs_hfn      <= '0;
      hfs_bfn      <= '0;
      word_sent    <= 1'b0;
      word_dropped <= 1'b0;
      report_open  <= 1'b0;
    end else begin
      if (select_off) begin
        tx_block <= '0;
      end else if (select_scramble) begin
        tx_block  <= {scrambled, select_header};
        scrambler <= scrambled[63:6];
      end else begin
        tx_block <= {select_payload, select_header};
      end
      hfs_sent     <= select_hfs & ~select_off;
      hfs_hfn      <= select_payload[23:16];
      hfs_bfn      <= select_payload[35:24];
      word_sent    <= select_sent;
      word_dropped <= select_dropped;
      report_open  <= 1'b1;
    end
  end


endmodule
