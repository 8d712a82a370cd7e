// Receive container unpacker

module unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [6:0]  in_block,
  input  logic        in_frame0,
  input  logic [63:0] in_data,
  input  logic        in_restart,
  input  logic [6:0]  axc_limit,
  input  logic        map_valid,
  input  logic        map_write,
  input  logic [5:0]  map_index,
  input  logic [27:0] map_wdata,
  output logic        map_done,
  output logic [27:0] map_rdata,
  output logic        xrx_valid,
  output logic [5:0]  xrx_axc,
  output logic [31:0] xrx_data,
  output logic        xrx_frame0,
  output logic        map_error
);

  localparam logic [6:0]  LAST_BLOCK    = 7'd95;
  localparam logic [6:0]  FIRST_PAYLOAD = 7'd6;
  localparam logic [7:0]  FRAME_WORDS   = 8'd90;
  localparam logic [13:0] PAYLOAD_BITS  = 14'd5760;
  localparam logic [7:0]  MAX_SAMPLES   = 8'd180;
  localparam logic [6:0]  WALK_END      = 7'd64;
  localparam int          QUEUE_DEPTH   = 8;
  localparam int          BANK_WORDS    = 16;
  localparam logic [7:0]  RING_WORDS    = 8'd32;

  // Stream framing
  logic        started;
  logic        framed;
  logic [6:0]  expected_block;
  logic        in_continues;
  logic        in_starts;
  logic        flush;
  logic        frame_token;
  logic        ring_write;

  // Payload word ring, even and odd slots in separate banks
  logic [63:0] ring_even [BANK_WORDS];
  logic [63:0] ring_odd  [BANK_WORDS];
  logic [4:0]  write_slot;
  logic [4:0]  frame_slot;
  logic [7:0]  frame_words;

  // Frame-0 flag of each frame in the ring, oldest first
  logic [3:0]  flag_frame0;
  logic [1:0]  flag_write;
  logic [1:0]  flag_read;
  logic        sample_frame0;

  // Map macro port
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  // Register bus access
  logic        access_pending;
  logic        access_write;
  logic [5:0]  access_index;
  logic [27:0] access_wdata;
  logic        access_op;
  logic        clear_busy;
  logic [5:0]  clear_index;
  logic        access_read_wait;

  // Walk issue
  logic [1:0]  walk_credit;
  logic        walk_busy;
  logic [6:0]  walk_index;
  logic        walk_issue;
  logic        walk_read;
  logic [3:0]  queue_count;
  logic [3:0]  walk_in_flight;

  // Check pipeline
  logic        check1_valid;
  logic        check1_end;
  logic        check2_valid;
  logic        check2_end;
  logic [27:0] check2_entry;
  logic        check3_valid;
  logic        check3_end;
  logic        check3_enable;
  logic        check3_error;
  logic [5:0]  check3_axc;
  logic [12:0] check3_first;
  logic [5:0]  check3_count;
  logic [1:0]  check3_code;
  logic [10:0] check3_span;
  logic        check4_valid;
  logic        check4_end;
  logic        check4_enable;
  logic        check4_error;
  logic [5:0]  check4_axc;
  logic [12:0] check4_first;
  logic [5:0]  check4_count;
  logic [1:0]  check4_code;
  logic [13:0] check4_last;
  logic [13:0] previous_end;
  logic [7:0]  room;
  logic        check_accept;
  logic        check_reject;
  logic [10:0] span_next;
  logic [5:0]  entry_count;
  logic [1:0]  entry_code;

  // Entry queue: end marker, AxC, first bit, samples, width code
  logic [27:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_push;
  logic        queue_pop;
  logic [27:0] queue_head;
  logic        head_end;
  logic [5:0]  head_axc;
  logic [12:0] head_first;
  logic [5:0]  head_count;
  logic [1:0]  head_code;
  logic [5:0]  head_step;

  // Sample sequencer
  logic        sample_active;
  logic [5:0]  sample_axc;
  logic [1:0]  sample_code;
  logic [5:0]  sample_step;
  logic [5:0]  sample_left;
  logic [12:0] sample_first;
  logic [12:0] sample_last;
  logic        sample_ready;
  logic        sample_issue;
  logic        entry_load;
  logic        frame_close;
  logic [7:0]  sample_age;
  logic [4:0]  sample_slot;

  // Ring read
  logic        fetch_valid;
  logic        fetch_overrun;
  logic        fetch_frame0;
  logic [5:0]  fetch_axc;
  logic [1:0]  fetch_code;
  logic [5:0]  fetch_offset;
  logic        fetch_swap;
  logic [3:0]  fetch_even;
  logic [3:0]  fetch_odd;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  // Funnel shifter
  logic        shift1_valid;
  logic        shift1_overrun;
  logic        shift1_frame0;
  logic [5:0]  shift1_axc;
  logic [1:0]  shift1_code;
  logic [5:0]  shift1_offset;
  logic [127:0] shift1_window;
  logic        shift2_valid;
  logic        shift2_overrun;
  logic        shift2_frame0;
  logic [5:0]  shift2_axc;
  logic [1:0]  shift2_code;
  logic [2:0]  shift2_offset;
  logic [38:0] shift2_bits;
  logic [38:0] byte_shifted;
  logic [31:0] raw;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  // Restart on the first word and on every break in the block numbers. The frame of that
  // word is dropped, because its walk could not start a frame ahead. The alignment buffer
  // announces a new run of words before its first word, which is block 0, so that run
  // loses no frame.
  assign in_continues = started && in_block == expected_block;
  assign in_starts    = in_block == 7'd0;
  assign flush        = in_restart || (in_valid && !in_continues);
  assign frame_token  = in_valid && in_continues && in_starts;
  assign ring_write   = in_valid && in_continues && (framed || in_starts) && in_block >= FIRST_PAYLOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started        <= 1'b0;
      framed         <= 1'b0;
      expected_block <= 7'd0;
    end else if (in_restart) begin
      started        <= 1'b1;
      framed         <= 1'b0;
      expected_block <= 7'd0;
    end else if (in_valid) begin
      started        <= 1'b1;
      framed         <= in_continues && (framed || in_starts);
      expected_block <= (in_block == LAST_BLOCK) ? 7'd0 : in_block + 7'd1;
    end
  end

  // Queue each frame's flag at its first payload word and drop it when the frame closes
  always_ff @(posedge clk) begin
    if (ring_write && in_block == FIRST_PAYLOAD) begin
      flag_frame0[flag_write] <= in_frame0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      flag_write <= 2'd0;
      flag_read  <= 2'd0;
    end else begin
      if (ring_write && in_block == FIRST_PAYLOAD) begin
        flag_write <= flag_write + 2'd1;
      end
      if (frame_close) begin
        flag_read <= flag_read + 2'd1;
      end
    end
  end

  assign sample_frame0 = flag_frame0[flag_read];

  // Store payload words
  always_ff @(posedge clk) begin
    if (ring_write && !write_slot[0]) begin
      ring_even[write_slot[4:1]] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write && write_slot[0]) begin
      ring_odd[write_slot[4:1]] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= 5'd0;
    end else if (ring_write) begin
      write_slot <= write_slot + 5'd1;
    end
  end

  // Count words of the current frame, released at its end marker
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_slot  <= 5'd0;
      frame_words <= 8'd0;
    end else begin
      if (frame_close) begin
        frame_slot <= frame_slot + 5'(FRAME_WORDS);
      end
      case ({ring_write, frame_close})
        2'b10:   frame_words <= frame_words + 8'd1;
        2'b01:   frame_words <= frame_words - FRAME_WORDS;
        2'b11:   frame_words <= frame_words - FRAME_WORDS + 8'd1;
        default: frame_words <= frame_words;
      endcase
    end
  end

  // Clear every map entry after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy  <= 1'b1;
      clear_index <= 6'd0;
    end else if (clear_busy) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Accept one register bus access at a time
  assign access_op = access_pending && !walk_read && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending   <= 1'b0;
      access_write     <= 1'b0;
      access_index     <= 6'd0;
      access_wdata     <= 28'd0;
      access_read_wait <= 1'b0;
      map_done         <= 1'b0;
      map_rdata        <= 28'd0;
    end else begin
      map_done         <= 1'b0;
      access_read_wait <= 1'b0;
      if (map_valid && !access_pending && !access_read_wait && !map_done) begin
        access_pending <= 1'b1;
        access_write   <= map_write;
        access_index   <= map_index;
        access_wdata   <= map_wdata;
      end
      if (access_op) begin
        access_pending <= 1'b0;
        if (access_write) begin
          map_done <= 1'b1;
        end else begin
          access_read_wait <= 1'b1;
        end
      end
      if (access_read_wait) begin
        map_done  <= 1'b1;
        map_rdata <= ram_rdata;
      end
    end
  end

  // Issue walk reads while the queue has room for them
  assign walk_in_flight = {3'd0, check1_valid} + {3'd0, check2_valid} + {3'd0, check3_valid}
                          + {3'd0, check4_valid};
  assign walk_issue     = walk_busy && !clear_busy && (queue_count + walk_in_flight < 4'(QUEUE_DEPTH));
  assign walk_read      = walk_issue && walk_index != WALK_END;

  // Walk each frame once the frame before it has begun, so that a map with its first
  // containers in the last entries still reaches the sequencer in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_credit <= 2'd0;
      walk_busy   <= 1'b0;
      walk_index  <= 7'd0;
    end else if (flush) begin
      walk_credit <= 2'd1;
      walk_busy   <= 1'b0;
      walk_index  <= 7'd0;
    end else begin
      if (!walk_busy && walk_credit != 2'd0) begin
        walk_busy   <= 1'b1;
        walk_index  <= 7'd0;
        walk_credit <= walk_credit - 2'd1 + {1'b0, frame_token};
      end else if (frame_token && walk_credit != 2'd3) begin
        walk_credit <= walk_credit + 2'd1;
      end
      if (walk_issue) begin
        walk_index <= walk_index + 7'd1;
        if (walk_index == WALK_END) begin
          walk_busy <= 1'b0;
        end
      end
    end
  end

  assign ram_ce    = clear_busy || walk_read || access_op;
  assign ram_we    = clear_busy || (!walk_read && access_write);
  assign ram_addr  = clear_busy ? clear_index : (walk_read ? walk_index[5:0] : access_index);
  assign ram_wdata = clear_busy ? 28'd0 : access_wdata;

  sram_64x28 u_map (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Capture map entries
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check1_valid <= 1'b0;
      check1_end   <= 1'b0;
      check2_valid <= 1'b0;
      check2_end   <= 1'b0;
      check2_entry <= 28'd0;
    end else begin
      check1_valid <= walk_issue;
      check1_end   <= walk_index == WALK_END;
      check2_valid <= check1_valid;
      check2_end   <= check1_end;
      if (check1_valid) begin
        check2_entry <= ram_rdata;
      end
    end
  end

  // Size each entry
  assign entry_count = check2_entry[25:20];
  assign entry_code  = check2_entry[27:26];

  always_comb begin
    case (entry_code)
      2'd0:    span_next = {entry_count, 5'd0};
      2'd1:    span_next = {entry_count, 5'd0} - {4'd0, entry_count, 1'b0};
      2'd2:    span_next = {1'b0, entry_count, 4'd0} + {2'd0, entry_count, 3'd0};
      default: span_next = {1'b0, entry_count, 4'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check3_valid  <= 1'b0;
      check3_end    <= 1'b0;
      check3_enable <= 1'b0;
      check3_error  <= 1'b0;
      check3_axc    <= 6'd0;
      check3_first  <= 13'd0;
      check3_count  <= 6'd0;
      check3_code   <= 2'd0;
      check3_span   <= 11'd0;
    end else begin
      check3_valid <= check2_valid;
      check3_end   <= check2_end;
      if (check2_valid) begin
        check3_enable <= check2_entry[0] && !check2_end;
        check3_error  <= {1'b0, check2_entry[6:1]} >= axc_limit || entry_count == 6'd0;
        check3_axc    <= check2_entry[6:1];
        check3_first  <= check2_entry[19:7];
        check3_count  <= entry_count;
        check3_code   <= entry_code;
        check3_span   <= span_next;
      end
    end
  end

  // Find the end of each entry
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      check4_valid  <= 1'b0;
      check4_end    <= 1'b0;
      check4_enable <= 1'b0;
      check4_error  <= 1'b0;
      check4_axc    <= 6'd0;
      check4_first  <= 13'd0;
      check4_count  <= 6'd0;
      check4_code   <= 2'd0;
      check4_last   <= 14'd0;
    end else begin
      check4_valid <= check3_valid;
      check4_end   <= check3_end;
      if (check3_valid) begin
        check4_enable <= check3_enable;
        check4_error  <= check3_error;
        check4_axc    <= check3_axc;
        check4_first  <= check3_first;
        check4_count  <= check3_count;
        check4_code   <= check3_code;
        check4_last   <= {1'b0, check3_first} + {3'd0, check3_span};
      end
    end
  end

  // Accept entries in index order against the frame's running totals
  assign check_accept = check4_valid && check4_enable && !check4_error
                        && check4_last <= PAYLOAD_BITS
                        && {1'b0, check4_first} >= previous_end
                        && {2'd0, check4_count} <= room;
  assign check_reject = check4_valid && check4_enable && !check_accept;
  assign queue_push   = check_accept || (check4_valid && check4_end);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      previous_end <= 14'd0;
      room         <= MAX_SAMPLES;
      map_error    <= 1'b0;
    end else begin
      map_error <= check_reject || (shift1_valid && shift1_overrun);
      if (check4_valid && check4_end) begin
        previous_end <= 14'd0;
        room         <= MAX_SAMPLES;
      end else if (check_accept) begin
        previous_end <= check4_last;
        room         <= room - {2'd0, check4_count};
      end
    end
  end

  // Queue accepted entries
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {check4_end, check4_code, check4_count, check4_first, check4_axc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  assign queue_head = queue[queue_read];
  assign head_end   = queue_head[27];
  assign head_code  = queue_head[26:25];
  assign head_count = queue_head[24:19];
  assign head_first = queue_head[18:6];
  assign head_axc   = queue_head[5:0];

  always_comb begin
    case (head_code)
      2'd0:    head_step = 6'd32;
      2'd1:    head_step = 6'd30;
      2'd2:    head_step = 6'd24;
      default: head_step = 6'd16;
    endcase
  end

  // Issue one sample a cycle once its last payload word has arrived
  assign sample_ready = sample_active && {1'b0, sample_last[12:6]} < frame_words;
  assign sample_issue = sample_ready;
  assign entry_load   = queue_count != 4'd0 && !head_end
                        && (!sample_active || (sample_issue && sample_left == 6'd1));
  assign frame_close  = queue_count != 4'd0 && head_end && !sample_active
                        && frame_words >= FRAME_WORDS;
  assign queue_pop    = entry_load || frame_close;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sample_active <= 1'b0;
      sample_axc    <= 6'd0;
      sample_code   <= 2'd0;
      sample_step   <= 6'd0;
      sample_left   <= 6'd0;
      sample_first  <= 13'd0;
      sample_last   <= 13'd0;
    end else if (entry_load) begin
      sample_active <= 1'b1;
      sample_axc    <= head_axc;
      sample_code   <= head_code;
      sample_step   <= head_step;
      sample_left   <= head_count;
      sample_first  <= head_first;
      sample_last   <= head_first + {7'd0, head_step} - 13'd1;
    end else if (sample_issue) begin
      sample_left  <= sample_left - 6'd1;
      sample_first <= sample_first + {7'd0, sample_step};
      sample_last  <= sample_last + {7'd0, sample_step};
      if (sample_left == 6'd1) begin
        sample_active <= 1'b0;
      end
    end
  end

  // Find the two slots under the sample
  assign sample_age  = frame_words - {1'b0, sample_first[12:6]};
  assign sample_slot = frame_slot + sample_first[10:6];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_valid   <= 1'b0;
      fetch_overrun <= 1'b0;
      fetch_frame0  <= 1'b0;
      fetch_axc     <= 6'd0;
      fetch_code    <= 2'd0;
      fetch_offset  <= 6'd0;
      fetch_swap    <= 1'b0;
      fetch_even    <= 4'd0;
      fetch_odd     <= 4'd0;
    end else begin
      fetch_valid <= sample_issue;
      if (sample_issue) begin
        fetch_overrun <= sample_age >= RING_WORDS;
        fetch_frame0  <= sample_frame0;
        fetch_axc     <= sample_axc;
        fetch_code    <= sample_code;
        fetch_offset  <= sample_first[5:0];
        fetch_swap    <= sample_slot[0];
        fetch_even    <= sample_slot[4:1] + {3'd0, sample_slot[0]};
        fetch_odd     <= sample_slot[4:1];
      end
    end
  end

  // Read the two words under the sample
  assign even_word = ring_even[fetch_even];
  assign odd_word  = ring_odd[fetch_odd];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      shift1_valid   <= 1'b0;
      shift1_overrun <= 1'b0;
      shift1_frame0  <= 1'b0;
      shift1_axc     <= 6'd0;
      shift1_code    <= 2'd0;
      shift1_offset  <= 6'd0;
      shift1_window  <= 128'd0;
    end else begin
      shift1_valid <= fetch_valid;
      if (fetch_valid) begin
        shift1_overrun <= fetch_overrun;
        shift1_frame0  <= fetch_frame0;
        shift1_axc     <= fetch_axc;
        shift1_code    <= fetch_code;
        shift1_offset  <= fetch_offset;
        if (fetch_swap) begin
          shift1_window <= {even_word, odd_word};
        end else begin
          shift1_window <= {odd_word, even_word};
        end
      end
    end
  end

  // Shift by whole bytes
  assign byte_shifted = 39'(shift1_window >> {shift1_offset[5:3], 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift2_valid   <= 1'b0;
      shift2_overrun <= 1'b0;
      shift2_frame0  <= 1'b0;
      shift2_axc     <= 6'd0;
      shift2_code    <= 2'd0;
      shift2_offset  <= 3'd0;
      shift2_bits    <= 39'd0;
    end else begin
      shift2_valid <= shift1_valid;
      if (shift1_valid) begin
        shift2_overrun <= shift1_overrun;
        shift2_frame0  <= shift1_frame0;
        shift2_axc     <= shift1_axc;
        shift2_code    <= shift1_code;
        shift2_offset  <= shift1_offset[2:0];
        shift2_bits    <= byte_shifted;
      end
    end
  end

  // Shift by bits and widen both components to 16 bits
  assign raw = 32'(shift2_bits >> shift2_offset);

  always_comb begin
    case (shift2_code)
      2'd0: begin
        sample_i = raw[15:0];
        sample_q = raw[31:16];
      end
      2'd1: begin
        sample_i = {raw[14:0], 1'b0};
        sample_q = {raw[29:15], 1'b0};
      end
      2'd2: begin
        sample_i = {raw[11:0], 4'd0};
        sample_q = {raw[23:12], 4'd0};
      end
      default: begin
        sample_i = {raw[7:0], 8'd0};
        sample_q = {raw[15:8], 8'd0};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrx_valid  <= 1'b0;
      xrx_axc    <= 6'd0;
      xrx_data   <= 32'd0;
      xrx_frame0 <= 1'b0;
    end else begin
      xrx_valid <= shift2_valid;
      if (shift2_valid) begin
        xrx_axc    <= shift2_axc;
        xrx_frame0 <= shift2_frame0;
        xrx_data <= shift2_overrun ? 32'd0 : {sample_q, sample_i};
      end
    end
  end

endmodule
