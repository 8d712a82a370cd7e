// Receive alignment buffer

module rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [14:0] word_pos,
  input  logic [7:0]  word_hfn,
  input  logic [63:0] word_data,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  input  logic        tmr_running,
  input  logic [8:0]  align_delay,
  input  logic        rx_sync,
  output logic        out_valid,
  output logic [6:0]  out_block,
  output logic        out_frame0,
  output logic [63:0] out_data,
  output logic        out_restart,
  output logic        align_error,
  output logic [31:0] align_pos
);

  localparam logic [14:0] LAST_POSITION  = 15'd24575;
  localparam logic [15:0] HYPERFRAME     = 16'd24576;
  localparam logic [9:0]  BUFFER_WORDS   = 10'd512;
  localparam logic [7:0]  FRAME_BLOCKS   = 8'd96;

  // Delay split into basic frames and blocks
  logic [8:0]  delay_reg;
  logic [8:0]  delay_linear;
  logic [14:0] delay_wrap;
  logic [2:0]  delay_frames;
  logic [6:0]  delay_blocks;
  logic [2:0]  delay_frames_next;
  logic [8:0]  delay_offset_next;

  // Read start at a hyperframe of the read position
  logic        sync_last;
  logic        armed;
  logic        reading;
  logic        start_here;

  // Timer position stage
  logic        time_valid;
  logic        time_hfs;
  logic        time_read;
  logic [14:0] time_position;
  logic [7:0]  time_block_diff;
  logic [7:0]  time_bf;

  // Read position stage, the address register of both macros
  logic        issue_valid;
  logic        issue_hfs;
  logic        issue_read;
  logic [14:0] issue_position;
  logic [6:0]  issue_block;
  logic [7:0]  issue_bf;
  logic [15:0] issue_diff;
  logic [14:0] issue_wrapped;

  // Macro read stage
  logic        read_hfs;
  logic        read_done;
  logic        read_odd;
  logic [15:0] read_distance;
  logic [9:0]  read_fill;
  logic [15:0] read_fill_wrap;
  logic [6:0]  read_block;
  logic [7:0]  read_bf;
  logic [7:0]  read_hfn_current;
  logic [7:0]  read_hfn_previous;
  logic        read_ok;

  // Arrival register
  logic        arrival_valid;
  logic [14:0] arrival_pos;
  logic [7:0]  arrival_hfn;
  logic [63:0] arrival_data;

  // Holding registers, one per macro
  logic        hold_valid [2];
  logic [7:0]  hold_addr  [2];
  logic [63:0] hold_data  [2];

  // Written window
  logic [14:0] head;
  logic [9:0]  fill;
  logic [7:0]  hfn_current;
  logic [7:0]  hfn_previous;
  logic [14:0] head_next;
  logic [15:0] head_distance;

  // Macro ports
  logic        ram_ce    [2];
  logic        ram_we    [2];
  logic [7:0]  ram_addr  [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];
  logic        issue_on  [2];
  logic        arrival_on[2];

  // Split the delay into frames and blocks
  always_comb begin
    delay_frames_next = 3'd0;
    delay_offset_next = 9'd0;
    if (delay_reg >= 9'd480) begin
      delay_frames_next = 3'd5;
      delay_offset_next = 9'd480;
    end else if (delay_reg >= 9'd384) begin
      delay_frames_next = 3'd4;
      delay_offset_next = 9'd384;
    end else if (delay_reg >= 9'd288) begin
      delay_frames_next = 3'd3;
      delay_offset_next = 9'd288;
    end else if (delay_reg >= 9'd192) begin
      delay_frames_next = 3'd2;
      delay_offset_next = 9'd192;
    end else if (delay_reg >= 9'd96) begin
      delay_frames_next = 3'd1;
      delay_offset_next = 9'd96;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_reg    <= 9'd0;
      delay_linear <= 9'd0;
      delay_wrap   <= 15'd0;
      delay_frames <= 3'd0;
      delay_blocks <= 7'd0;
    end else begin
      delay_reg    <= align_delay;
      delay_linear <= delay_reg;
      delay_wrap   <= 15'(HYPERFRAME - {7'd0, delay_reg});
      delay_frames <= delay_frames_next;
      delay_blocks <= 7'(delay_reg - delay_offset_next);
    end
  end

  // Start reading at block 0 of basic frame 0 of the read position, once such a block has arrived in
  // FRAME_SYNC. The hyperframe start that brings the port into FRAME_SYNC is written and arms the
  // start, so reading can begin with it.
  assign start_here = tmr_strobe && tmr_running && tmr_block == delay_blocks
                      && tmr_bf == {5'd0, delay_frames} && armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_last   <= 1'b0;
      armed       <= 1'b0;
      reading     <= 1'b0;
      out_restart <= 1'b0;
    end else begin
      sync_last   <= rx_sync;
      out_restart <= rx_sync && !sync_last;
      if (!rx_sync) begin
        armed <= 1'b0;
      end else if (word_valid && word_pos == 15'd0) begin
        armed <= 1'b1;
      end
      if (!rx_sync) begin
        reading <= 1'b0;
      end else if (start_here) begin
        reading <= 1'b1;
      end
    end
  end

  // Take the timer position at each strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_valid      <= 1'b0;
      time_hfs        <= 1'b0;
      time_read       <= 1'b0;
      time_position   <= 15'd0;
      time_block_diff <= 8'd0;
      time_bf         <= 8'd0;
    end else begin
      time_valid <= tmr_strobe && tmr_running;
      time_hfs   <= tmr_strobe && tmr_running && tmr_bf == 8'd0 && tmr_block == 7'd0;
      time_read  <= tmr_strobe && tmr_running && rx_sync && (reading || start_here);
      if (tmr_strobe) begin
        time_position   <= {1'b0, tmr_bf, 6'd0} + {2'b0, tmr_bf, 5'd0} + {8'd0, tmr_block};
        time_block_diff <= {1'b0, tmr_block} - {1'b0, delay_blocks};
        time_bf         <= tmr_bf - {5'd0, delay_frames};
      end
    end
  end

  // Subtract the delay modulo the hyperframe
  assign issue_diff    = {1'b0, time_position} - {7'd0, delay_linear};
  assign issue_wrapped = time_position + delay_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_hfs      <= 1'b0;
      issue_read     <= 1'b0;
      issue_position <= 15'd0;
      issue_block    <= 7'd0;
      issue_bf       <= 8'd0;
    end else begin
      issue_valid <= time_valid;
      issue_hfs   <= time_hfs;
      issue_read  <= time_read;
      if (time_valid) begin
        if (issue_diff[15]) begin
          issue_position <= issue_wrapped;
        end else begin
          issue_position <= issue_diff[14:0];
        end
        if (time_block_diff[7]) begin
          issue_block <= 7'(time_block_diff + FRAME_BLOCKS);
          issue_bf    <= time_bf - 8'd1;
        end else begin
          issue_block <= time_block_diff[6:0];
          issue_bf    <= time_bf;
        end
      end
    end
  end

  // Register each arriving word beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_pos   <= 15'd0;
      arrival_hfn   <= 8'd0;
      arrival_data  <= 64'd0;
    end else begin
      arrival_valid <= word_valid;
      if (word_valid) begin
        arrival_pos  <= word_pos;
        arrival_hfn  <= word_hfn;
        arrival_data <= word_data;
      end
    end
  end

  // Arbitrate each macro: read, then held write, then new write
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      issue_on[m]   = issue_read && issue_position[0] == m[0];
      arrival_on[m] = arrival_valid && arrival_pos[0] == m[0];
      ram_ce[m]     = 1'b0;
      ram_we[m]     = 1'b0;
      ram_addr[m]   = issue_position[8:1];
      ram_wdata[m]  = arrival_data;
      if (issue_on[m]) begin
        ram_ce[m] = 1'b1;
      end else if (hold_valid[m]) begin
        ram_ce[m]    = 1'b1;
        ram_we[m]    = 1'b1;
        ram_addr[m]  = hold_addr[m];
        ram_wdata[m] = hold_data[m];
      end else if (arrival_on[m]) begin
        ram_ce[m]   = 1'b1;
        ram_we[m]   = 1'b1;
        ram_addr[m] = arrival_pos[8:1];
      end
    end
  end

  // Park a write that meets the read or a held write
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n) begin
        hold_valid[m] <= 1'b0;
        hold_addr[m]  <= 8'd0;
        hold_data[m]  <= 64'd0;
      end else if (arrival_on[m] && (issue_on[m] || hold_valid[m])) begin
        hold_valid[m] <= 1'b1;
        hold_addr[m]  <= arrival_pos[8:1];
        hold_data[m]  <= arrival_data;
      end else if (!issue_on[m]) begin
        hold_valid[m] <= 1'b0;
      end
    end
  end

  sram_256x64 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_256x64 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // Track the newest word and the unbroken run behind it
  assign head_next = (head == LAST_POSITION) ? 15'd0 : head + 15'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= 15'd0;
      fill         <= 10'd0;
      hfn_current  <= 8'd0;
      hfn_previous <= 8'd0;
    end else if (arrival_valid) begin
      head        <= arrival_pos;
      hfn_current <= arrival_hfn;
      if (arrival_pos < head) begin
        hfn_previous <= hfn_current;
      end
      if (fill != 10'd0 && arrival_pos == head_next) begin
        if (fill != BUFFER_WORDS) begin
          fill <= fill + 10'd1;
        end
      end else begin
        fill <= 10'd1;
      end
    end
  end

  // Measure the read position behind the newest word
  assign head_distance = {1'b0, head} - {1'b0, issue_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hfs      <= 1'b0;
      read_done     <= 1'b0;
      read_odd      <= 1'b0;
      read_distance <= 16'd0;
      read_fill     <= 10'd0;
      read_fill_wrap <= 16'd0;
      read_block    <= 7'd0;
      read_bf       <= 8'd0;
      read_hfn_current  <= 8'd0;
      read_hfn_previous <= 8'd0;
    end else begin
      read_hfs   <= issue_hfs;
      read_done  <= issue_read;
      if (issue_valid) begin
        read_odd      <= issue_position[0];
        read_distance <= head_distance;
        read_fill     <= fill;
        read_fill_wrap <= {6'd0, fill} - HYPERFRAME;
        read_block    <= issue_block;
        read_bf       <= issue_bf;
        read_hfn_current  <= hfn_current;
        read_hfn_previous <= hfn_previous;
      end
    end
  end

  // Keep the word only if it is inside the written window. A negative distance is a read
  // across the hyperframe wrap, so it is compared with the fill less one hyperframe.
  assign read_ok = read_distance[15] ? $signed(read_distance) < $signed(read_fill_wrap)
                                     : read_distance < {6'd0, read_fill};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_block   <= 7'd0;
      out_frame0  <= 1'b0;
      out_data    <= 64'd0;
      align_error <= 1'b0;
      align_pos   <= 32'd0;
    end else begin
      out_valid   <= read_done;
      align_error <= read_done && !read_ok;
      if (read_done) begin
        out_block  <= read_block;
        out_frame0 <= read_bf == 8'd0;
        out_data   <= read_ok ? ram_rdata[read_odd] : 64'd0;
      end
      if (read_hfs) begin
        align_pos <= {read_done && read_ok, 7'd0,
                      read_distance[15] ? read_hfn_previous : read_hfn_current,
                      read_bf, 1'b0, read_block};
      end
    end
  end

endmodule
