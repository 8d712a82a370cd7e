// Transmit block FIFO

module tx_fifo (
  input  logic        lane_clk,
  input  logic        core_clk,
  input  logic        lane_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [65:0] wr_data,
  output logic        wr_full,
  output logic        rd_valid,
  output logic [65:0] rd_data,
  output logic [4:0]  rd_level,
  input  logic        rd_pop
);

  localparam int ADDR_BITS = 4;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic              fifo_rst_n;
  logic              wr_rst_n;
  logic              rd_rst_n;
  logic [65:0]       memory [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic              full;
  logic              write;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] wr_bin_at_rd;
  logic              empty;
  logic              read;
  logic              wr_up;

  // Reset both sides together when either domain is reset, so that neither pointer jumps alone.
  assign fifo_rst_n = lane_rst_n & core_rst_n;

  reset_sync u_wr_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (lane_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_rst_n)
  );

  // Cross the pointers
  sync_bits #(.WIDTH(ADDR_BITS + 1)) u_rd_to_wr (
    .clk   (core_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(ADDR_BITS + 1)) u_wr_to_rd (
    .clk   (lane_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // Bring the write side's reset, which a lane reset asserts, through two more flops before the
  // writer sees it as full
  sync_bits #(.WIDTH(1)) u_wr_up_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (wr_up)
  );

  // Write side
  assign full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign write = wr_valid & ~full & wr_up;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      memory[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Report full during reset so that no write is taken
  assign wr_full = full | ~wr_up;

  // Read side
  assign empty = (rd_gray == wr_gray_at_rd);
  assign read = rd_pop & ~empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!rd_rst_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_bin_at_rd <= '0;
    end else begin
      for (int i = 0; i <= ADDR_BITS; i++) begin
        wr_bin_at_rd[i] <= ^(wr_gray_at_rd >> i);
      end
      if (read) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // The reader sees a reset of either domain only through the pointer registers.
  assign rd_valid = ~empty;
  assign rd_data = rd_valid ? memory[rd_bin[ADDR_BITS-1:0]] : '0;

  // Count from the converted pointer, one cycle late, so the level never overstates the content
  assign rd_level = wr_bin_at_rd - rd_bin;

endmodule
