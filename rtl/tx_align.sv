// Transmit alignment buffer

module tx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [8:0]  wr_pos,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  input  logic        rd_req,
  input  logic        rd_load,
  input  logic [8:0]  rd_pos,
  input  logic        rd_check,
  output logic [63:0] rd_data,
  output logic        align_error
);

  // Write queue
  logic [8:0]  queue_pos  [4];
  logic [63:0] queue_data [4];
  logic [1:0]  queue_wr_ptr;
  logic [1:0]  queue_rd_ptr;
  logic [2:0]  queue_level;
  logic        queue_push;
  logic        queue_pop;
  logic [8:0]  head_pos;

  // Read side
  logic [8:0]  rd_ptr;
  logic [8:0]  rd_addr;
  logic        rd_hit;
  logic        rd_pending;
  logic        rd_check_q;
  logic        rd_hit_q;

  // Word tags: written flag and bit 8 of the position
  logic [255:0] word_valid;
  logic [255:0] word_lap;

  // Macro port
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign wr_ready   = (queue_level != 3'd4);
  assign queue_push = wr_valid && wr_ready;
  assign queue_pop  = (queue_level != 3'd0) && !rd_req;
  assign head_pos   = queue_pos[queue_rd_ptr];

  // Queue the packer's words until the macro is free
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_pos[queue_wr_ptr]  <= wr_pos;
      queue_data[queue_wr_ptr] <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= 2'd0;
      queue_rd_ptr <= 2'd0;
      queue_level  <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_level <= queue_level + 3'd1;
      end else if (!queue_push && queue_pop) begin
        queue_level <= queue_level - 3'd1;
      end
    end
  end

  // Advance the read pointer beside the macro
  assign rd_addr = rd_load ? rd_pos : rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 9'd0;
    end else if (rd_req) begin
      rd_ptr <= rd_addr + 9'd1;
    end
  end

  // Give the fixed-time read the macro, else write the queue head
  assign ram_ce   = rd_req || queue_pop;
  assign ram_we   = !rd_req;
  assign ram_addr = rd_req ? rd_addr[7:0] : head_pos[7:0];

  sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (queue_data[queue_rd_ptr]),
    .rdata (ram_rdata)
  );

  // Check the tag of the word read and clear it once taken
  assign rd_hit = word_valid[rd_addr[7:0]] && (word_lap[rd_addr[7:0]] == rd_addr[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 256'd0;
      word_lap   <= 256'd0;
    end else if (queue_pop) begin
      word_valid[head_pos[7:0]] <= 1'b1;
      word_lap[head_pos[7:0]]   <= head_pos[8];
    end else if (rd_req && rd_hit) begin
      word_valid[rd_addr[7:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
      rd_check_q <= 1'b0;
      rd_hit_q   <= 1'b0;
    end else begin
      rd_pending <= rd_req;
      rd_check_q <= rd_check;
      rd_hit_q   <= rd_hit;
    end
  end

  // Give zeros for a word not written for this frame
  assign rd_data     = (rd_pending && rd_check_q && rd_hit_q) ? ram_rdata : 64'd0;
  assign align_error = rd_pending && rd_check_q && !rd_hit_q;

endmodule
