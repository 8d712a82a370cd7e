// Transmit container packer

module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  input  logic [6:0]  axc_limit,
  input  logic        map_valid,
  input  logic        map_write,
  input  logic [5:0]  map_index,
  input  logic [27:0] map_wdata,
  output logic        map_done,
  output logic [27:0] map_rdata,
  output logic        req_valid,
  output logic [5:0]  req_axc,
  output logic [3:0]  req_tag,
  output logic        req_frame0,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_tag,
  input  logic [31:0] rsp_data,
  output logic        wr_valid,
  output logic [8:0]  wr_pos,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  output logic        map_error
);

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [6:0]  STEP_END     = 7'd65;
  localparam logic [13:0] PAYLOAD_BITS = 14'd5760;
  localparam logic [7:0]  MAX_SAMPLES  = 8'd180;
  localparam logic [6:0]  FRAME_WORDS  = 7'd90;

  // Map macro port
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_rdata;

  // Walk control
  logic        walk_busy;
  logic [6:0]  walk_step;
  logic [8:0]  walk_base;
  logic        walk_issue;
  logic        walk_read;
  logic        clear_busy;
  logic [5:0]  clear_index;
  logic [1:0]  walk_kind;
  logic        walk_trigger;
  logic        walk_waiting;
  logic [8:0]  waiting_base;
  logic        waiting_frame0;
  logic        walk_frame0;
  logic [3:0]  next_frame;
  logic [3:0]  base_row;

  // Map access
  logic        map_pending;
  logic        map_pending_write;
  logic [5:0]  map_pending_index;
  logic [27:0] map_pending_wdata;
  logic        map_op;
  logic        map_read_wait;

  // Check pipeline
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic        s2_enable;
  logic [5:0]  s2_axc;
  logic [12:0] s2_first;
  logic [5:0]  s2_count;
  logic [1:0]  s2_code;
  logic        s2_error;
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic        s3_enable;
  logic [5:0]  s3_axc;
  logic [12:0] s3_first;
  logic [5:0]  s3_count;
  logic [1:0]  s3_code;
  logic        s3_error;
  logic [10:0] s3_span;
  logic        s4_valid;
  logic [1:0]  s4_kind;
  logic        s4_enable;
  logic [5:0]  s4_axc;
  logic [12:0] s4_first;
  logic [5:0]  s4_count;
  logic [1:0]  s4_code;
  logic        s4_error;
  logic [13:0] s4_end;
  logic [12:0] prev_end;
  logic [7:0]  room;
  logic        s4_range_error;
  logic        s4_order_error;
  logic        s4_count_error;
  logic        s4_reject;
  logic        s4_push;
  logic [10:0] span_sub;

  // Entry queue
  logic [1:0]  entry_kind  [4];
  logic [5:0]  entry_axc   [4];
  logic [12:0] entry_first [4];
  logic [5:0]  entry_count [4];
  logic [1:0]  entry_code  [4];
  logic [1:0]  entry_wr_ptr;
  logic [1:0]  entry_rd_ptr;
  logic [2:0]  entry_level;
  logic [2:0]  walk_inflight;
  logic        entry_pop;

  // Request issue
  logic [4:0]  issue_ptr;
  logic [4:0]  retire_ptr;
  logic        slot_free;
  logic        issue_go;
  logic [5:0]  issue_left;
  logic [12:0] issue_pos;
  logic        issue_frame0;
  logic        issue_first;
  logic [5:0]  left_now;
  logic [12:0] pos_now;
  logic [5:0]  step_bits;
  logic [1:0]  head_kind;
  logic [12:0] head_first;
  logic [5:0]  head_count;
  logic [1:0]  head_code;
  logic [5:0]  head_axc;

  // Reorder buffer
  logic [1:0]  slot_kind [16];
  logic [12:0] slot_pos  [16];
  logic [1:0]  slot_code [16];
  logic [31:0] slot_data [16];
  logic [15:0] slot_ready;
  logic        retire_go;
  logic        outstanding;

  // Insert pipeline
  logic        stall;
  logic        r1_valid;
  logic [1:0]  r1_kind;
  logic [12:0] r1_pos;
  logic [1:0]  r1_code;
  logic [31:0] r1_data;
  logic [31:0] r1_packed;
  logic [87:0] r1_byte_shift;
  logic        r2_valid;
  logic [1:0]  r2_kind;
  logic [12:0] r2_pos;
  logic [87:0] r2_bytes;
  logic        r3_valid;
  logic [1:0]  r3_kind;
  logic [12:0] r3_pos;
  logic [95:0] r3_bits;

  // Word assembly
  logic [6:0]  cur_word;
  logic [6:0]  cur_word_next;
  logic [63:0] acc_low;
  logic [31:0] acc_high;
  logic [8:0]  word_pos;
  logic [6:0]  sample_word;
  logic        same_word;
  logic        next_word;
  logic        frame_full;
  logic        out_free;
  logic        need_write;
  logic        consume;

  // Container map
  sram_64x28 u_map (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (clear_busy ? 28'd0 : map_pending_wdata),
    .rdata (ram_rdata)
  );

  // Start a walk when the transmit timeline enters a frame
  assign walk_trigger = tmr_strobe && (tmr_block == 7'd0) && enable;
  assign next_frame   = tmr_bf[3:0] + 4'd1;
  assign base_row     = next_frame + {next_frame[2:0], 1'b0};

  // Throttle the walk so the entry queue never overflows
  assign walk_inflight = {2'b00, s1_valid} + {2'b00, s2_valid} + {2'b00, s3_valid} + {2'b00, s4_valid};
  assign walk_issue    = walk_busy && !clear_busy && ((entry_level + walk_inflight) < 3'd4);
  assign walk_read     = walk_issue && (walk_step != 7'd0) && (walk_step != STEP_END);

  always_comb begin
    if (walk_step == 7'd0) begin
      walk_kind = KIND_START;
    end else if (walk_step == STEP_END) begin
      walk_kind = KIND_END;
    end else begin
      walk_kind = KIND_ENTRY;
    end
  end

  // Hold a trigger that finds the previous walk still running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy    <= 1'b0;
      walk_step    <= 7'd0;
      walk_base    <= 9'd0;
      walk_waiting <= 1'b0;
      waiting_base <= 9'd0;
      waiting_frame0 <= 1'b0;
      walk_frame0  <= 1'b0;
    end else begin
      if (walk_trigger) begin
        walk_waiting <= 1'b1;
        waiting_base <= {base_row, 5'd6};
        waiting_frame0 <= tmr_bf == 8'd255;
      end
      if (!walk_busy && walk_waiting) begin
        walk_busy <= 1'b1;
        walk_step <= 7'd0;
        walk_base <= waiting_base;
        walk_frame0 <= waiting_frame0;
        if (!walk_trigger) begin
          walk_waiting <= 1'b0;
        end
      end else if (walk_issue) begin
        walk_step <= walk_step + 7'd1;
        if (walk_step == STEP_END) begin
          walk_busy <= 1'b0;
        end
      end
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

  // Accept a map access and run it when the walk leaves the macro free
  assign map_op = map_pending && !walk_read && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_pending       <= 1'b0;
      map_pending_write <= 1'b0;
      map_pending_index <= 6'd0;
      map_pending_wdata <= 28'd0;
      map_read_wait     <= 1'b0;
      map_done          <= 1'b0;
      map_rdata         <= 28'd0;
    end else begin
      map_done      <= 1'b0;
      map_read_wait <= 1'b0;
      if (map_valid && !map_pending && !map_done && !map_read_wait) begin
        map_pending       <= 1'b1;
        map_pending_write <= map_write;
        map_pending_index <= map_index;
        map_pending_wdata <= map_wdata;
      end
      if (map_op) begin
        map_pending <= 1'b0;
        if (map_pending_write) begin
          map_done <= 1'b1;
        end else begin
          map_read_wait <= 1'b1;
        end
      end
      if (map_read_wait) begin
        map_done  <= 1'b1;
        map_rdata <= ram_rdata;
      end
    end
  end

  assign ram_ce   = clear_busy || walk_read || map_op;
  assign ram_we   = clear_busy || (!walk_read && map_pending_write);
  assign ram_addr = clear_busy ? clear_index : (walk_read ? (walk_step[5:0] - 6'd1) : map_pending_index);

  // Check stage 1: unpack the entry read from the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_kind  <= KIND_ENTRY;
    end else begin
      s1_valid <= walk_issue;
      s1_kind  <= walk_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_kind   <= KIND_ENTRY;
      s2_enable <= 1'b0;
      s2_axc    <= 6'd0;
      s2_first  <= 13'd0;
      s2_count  <= 6'd0;
      s2_code   <= 2'd0;
      s2_error  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_kind  <= s1_kind;
      if (s1_kind == KIND_ENTRY) begin
        s2_enable <= ram_rdata[0];
        s2_axc    <= ram_rdata[6:1];
        s2_first  <= ram_rdata[19:7];
        s2_count  <= ram_rdata[25:20];
        s2_code   <= ram_rdata[27:26];
        s2_error  <= ({1'b0, ram_rdata[6:1]} >= axc_limit) || (ram_rdata[25:20] == 6'd0);
      end else begin
        // A start marker carries the frame-0 flag of its walk in the sample count.
        s2_enable <= 1'b0;
        s2_axc    <= 6'd0;
        s2_first  <= {4'd0, walk_base};
        s2_count  <= {5'd0, walk_frame0};
        s2_code   <= 2'd0;
        s2_error  <= 1'b0;
      end
    end
  end

  // Check stage 2: container span 2Wn as 32n less a width-dependent term
  always_comb begin
    case (s2_code)
      2'd0:    span_sub = 11'd0;
      2'd1:    span_sub = {4'd0, s2_count, 1'b0};
      2'd2:    span_sub = {2'd0, s2_count, 3'd0};
      default: span_sub = {1'd0, s2_count, 4'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_kind   <= KIND_ENTRY;
      s3_enable <= 1'b0;
      s3_axc    <= 6'd0;
      s3_first  <= 13'd0;
      s3_count  <= 6'd0;
      s3_code   <= 2'd0;
      s3_error  <= 1'b0;
      s3_span   <= 11'd0;
    end else begin
      s3_valid  <= s2_valid;
      s3_kind   <= s2_kind;
      s3_enable <= s2_enable;
      s3_axc    <= s2_axc;
      s3_first  <= s2_first;
      s3_count  <= s2_count;
      s3_code   <= s2_code;
      s3_error  <= s2_error;
      s3_span   <= {s2_count, 5'd0} - span_sub;
    end
  end

  // Check stage 3: container end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_kind   <= KIND_ENTRY;
      s4_enable <= 1'b0;
      s4_axc    <= 6'd0;
      s4_first  <= 13'd0;
      s4_count  <= 6'd0;
      s4_code   <= 2'd0;
      s4_error  <= 1'b0;
      s4_end    <= 14'd0;
    end else begin
      s4_valid  <= s3_valid;
      s4_kind   <= s3_kind;
      s4_enable <= s3_enable;
      s4_axc    <= s3_axc;
      s4_first  <= s3_first;
      s4_count  <= s3_count;
      s4_code   <= s3_code;
      s4_error  <= s3_error;
      s4_end    <= {1'b0, s3_first} + {3'd0, s3_span};
    end
  end

  // Check stage 4: range, order and sample budget against the accepted entries
  assign s4_range_error = s4_end > PAYLOAD_BITS;
  assign s4_order_error = s4_first < prev_end;
  assign s4_count_error = {2'b00, s4_count} > room;
  assign s4_reject      = s4_error || s4_range_error || s4_order_error || s4_count_error;
  assign s4_push        = s4_valid && ((s4_kind != KIND_ENTRY) || (s4_enable && !s4_reject));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_end  <= 13'd0;
      room      <= MAX_SAMPLES;
      map_error <= 1'b0;
    end else begin
      map_error <= s4_valid && (s4_kind == KIND_ENTRY) && s4_enable && s4_reject;
      if (s4_valid && (s4_kind == KIND_START)) begin
        prev_end <= 13'd0;
        room     <= MAX_SAMPLES;
      end else if (s4_push && (s4_kind == KIND_ENTRY)) begin
        prev_end <= s4_end[12:0];
        room     <= room - {2'b00, s4_count};
      end
    end
  end

  // Entry queue between the walk and the request issue
  always_ff @(posedge clk) begin
    if (s4_push) begin
      entry_kind[entry_wr_ptr]  <= s4_kind;
      entry_axc[entry_wr_ptr]   <= s4_axc;
      entry_first[entry_wr_ptr] <= s4_first;
      entry_count[entry_wr_ptr] <= s4_count;
      entry_code[entry_wr_ptr]  <= s4_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_wr_ptr <= 2'd0;
      entry_rd_ptr <= 2'd0;
      entry_level  <= 3'd0;
    end else begin
      if (s4_push) begin
        entry_wr_ptr <= entry_wr_ptr + 2'd1;
      end
      if (entry_pop) begin
        entry_rd_ptr <= entry_rd_ptr + 2'd1;
      end
      if (s4_push && !entry_pop) begin
        entry_level <= entry_level + 3'd1;
      end else if (!s4_push && entry_pop) begin
        entry_level <= entry_level - 3'd1;
      end
    end
  end

  // Issue one request or marker a cycle while a reorder slot is free
  assign head_kind  = entry_kind[entry_rd_ptr];
  assign head_axc   = entry_axc[entry_rd_ptr];
  assign head_first = entry_first[entry_rd_ptr];
  assign head_count = entry_count[entry_rd_ptr];
  assign head_code  = entry_code[entry_rd_ptr];

  assign slot_free   = !((issue_ptr[3:0] == retire_ptr[3:0]) && (issue_ptr[4] != retire_ptr[4]));
  assign issue_go    = (entry_level != 3'd0) && slot_free;
  assign issue_first = (issue_left == 6'd0);
  assign left_now    = issue_first ? head_count : issue_left;
  assign pos_now     = issue_first ? head_first : issue_pos;
  assign entry_pop   = issue_go && ((head_kind != KIND_ENTRY) || (left_now == 6'd1));

  always_comb begin
    case (head_code)
      2'd0:    step_bits = 6'd32;
      2'd1:    step_bits = 6'd30;
      2'd2:    step_bits = 6'd24;
      default: step_bits = 6'd16;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr  <= 5'd0;
      issue_left <= 6'd0;
      issue_pos  <= 13'd0;
      issue_frame0 <= 1'b0;
      req_valid  <= 1'b0;
      req_axc    <= 6'd0;
      req_tag    <= 4'd0;
      req_frame0 <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (issue_go) begin
        issue_ptr <= issue_ptr + 5'd1;
        if (head_kind == KIND_START) begin
          issue_frame0 <= head_count[0];
        end
        if (head_kind == KIND_ENTRY) begin
          req_valid  <= 1'b1;
          req_axc    <= head_axc;
          req_tag    <= issue_ptr[3:0];
          req_frame0 <= issue_frame0;
          issue_left <= left_now - 6'd1;
          issue_pos  <= pos_now + {7'd0, step_bits};
        end
      end
    end
  end

  // Record each slot's descriptor at issue
  always_ff @(posedge clk) begin
    if (issue_go) begin
      slot_kind[issue_ptr[3:0]] <= head_kind;
      slot_pos[issue_ptr[3:0]]  <= pos_now;
      slot_code[issue_ptr[3:0]] <= head_code;
    end
    if (rsp_valid) begin
      slot_data[rsp_tag] <= rsp_data;
    end
  end

  // Mark markers ready at issue and samples on their response
  assign outstanding = (issue_ptr != retire_ptr);
  assign retire_go   = !stall && outstanding && slot_ready[retire_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 16'd0;
      retire_ptr <= 5'd0;
    end else begin
      if (retire_go) begin
        slot_ready[retire_ptr[3:0]] <= 1'b0;
        retire_ptr <= retire_ptr + 5'd1;
      end
      if (rsp_valid) begin
        slot_ready[rsp_tag] <= 1'b1;
      end
      if (issue_go) begin
        slot_ready[issue_ptr[3:0]] <= (head_kind != KIND_ENTRY);
      end
    end
  end

  // Insert stage 1: read the retiring slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_kind  <= KIND_ENTRY;
      r1_pos   <= 13'd0;
      r1_code  <= 2'd0;
      r1_data  <= 32'd0;
    end else if (!stall) begin
      r1_valid <= retire_go;
      r1_kind  <= slot_kind[retire_ptr[3:0]];
      r1_pos   <= slot_pos[retire_ptr[3:0]];
      r1_code  <= slot_code[retire_ptr[3:0]];
      r1_data  <= slot_data[retire_ptr[3:0]];
    end
  end

  // Insert stage 2: cut each component to W bits and shift by whole bytes
  always_comb begin
    case (r1_code)
      2'd0:    r1_packed = {r1_data[31:16], r1_data[15:0]};
      2'd1:    r1_packed = {2'd0, r1_data[31:17], r1_data[15:1]};
      2'd2:    r1_packed = {8'd0, r1_data[31:20], r1_data[15:4]};
      default: r1_packed = {16'd0, r1_data[31:24], r1_data[15:8]};
    endcase
    if (r1_kind != KIND_ENTRY) begin
      r1_packed = 32'd0;
    end
  end

  assign r1_byte_shift = {56'd0, r1_packed} << {r1_pos[5:3], 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_kind  <= KIND_ENTRY;
      r2_pos   <= 13'd0;
      r2_bytes <= 88'd0;
    end else if (!stall) begin
      r2_valid <= r1_valid;
      r2_kind  <= r1_kind;
      r2_pos   <= r1_pos;
      r2_bytes <= r1_byte_shift;
    end
  end

  // Insert stage 3: shift by the remaining bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_kind  <= KIND_ENTRY;
      r3_pos   <= 13'd0;
      r3_bits  <= 96'd0;
    end else if (!stall) begin
      r3_valid <= r2_valid;
      r3_kind  <= r2_kind;
      r3_pos   <= r2_pos;
      r3_bits  <= {8'd0, r2_bytes} << r2_pos[2:0];
    end
  end

  // Insert stage 4: merge into the two-word window, writing each finished word
  assign sample_word = r3_pos[12:6];
  assign same_word   = (sample_word == cur_word);
  assign next_word   = (sample_word == cur_word_next);
  assign frame_full  = (cur_word == FRAME_WORDS);
  assign out_free    = !wr_valid || wr_ready;

  always_comb begin
    consume    = 1'b1;
    need_write = 1'b0;
    if (r3_valid) begin
      case (r3_kind)
        KIND_ENTRY: begin
          need_write = !same_word;
          consume    = same_word || next_word;
        end
        KIND_END: begin
          need_write = !frame_full;
          consume    = frame_full;
        end
        default: begin
          need_write = 1'b0;
          consume    = 1'b1;
        end
      endcase
    end
  end

  assign stall = r3_valid && (!consume || (need_write && !out_free));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_word      <= FRAME_WORDS;
      cur_word_next <= FRAME_WORDS + 7'd1;
      acc_low       <= 64'd0;
      acc_high      <= 32'd0;
      word_pos      <= 9'd0;
    end else if (r3_valid && !(need_write && !out_free)) begin
      if (r3_kind == KIND_START) begin
        cur_word      <= 7'd0;
        cur_word_next <= 7'd1;
        acc_low       <= 64'd0;
        acc_high      <= 32'd0;
        word_pos      <= r3_pos[8:0];
      end else if (need_write) begin
        cur_word      <= cur_word_next;
        cur_word_next <= cur_word_next + 7'd1;
        word_pos      <= word_pos + 9'd1;
        if ((r3_kind == KIND_ENTRY) && next_word) begin
          acc_low  <= {32'd0, acc_high} | r3_bits[63:0];
          acc_high <= r3_bits[95:64];
        end else begin
          acc_low  <= {32'd0, acc_high};
          acc_high <= 32'd0;
        end
      end else if (r3_kind == KIND_ENTRY) begin
        acc_low  <= acc_low | r3_bits[63:0];
        acc_high <= acc_high | r3_bits[95:64];
      end
    end
  end

  // Hold each word until the alignment buffer takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_pos   <= 9'd0;
      wr_data  <= 64'd0;
    end else if (out_free) begin
      wr_valid <= r3_valid && need_write;
      wr_pos   <= word_pos;
      wr_data  <= acc_low;
    end
  end

endmodule
