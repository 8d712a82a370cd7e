// Receive block FIFO

module rx_fifo (
  input  logic        lane_clk,
  input  logic        core_clk,
  input  logic        lane_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [65:0] wr_data,
  output logic        wr_overflow,
  output logic        rd_valid,
  output logic [65:0] rd_data,
  input  logic        rd_pop
);

  localparam int ADDR_BITS = 3;
  localparam int DEPTH = 1 << ADDR_BITS;

  logic              fifo_rst_n;
  logic              wr_rst_n;
  logic              rd_rst_n;
  logic [3:0]        rd_hold;
  logic              rd_side_rst_n;
  logic [65:0]       memory [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic              full;
  logic              write;
  logic              overflow;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic              empty;
  logic              load;
  logic              out_valid;
  logic [65:0]       out_data;

  // Reset both sides together when either domain is reset, so that neither pointer jumps alone.
  assign fifo_rst_n = lane_rst_n & core_rst_n;

  reset_sync u_wr_reset (
    .clk       (lane_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_rst_n)
  );

  // Hold the read side four core cycles longer on release. After a reset pulse of a few nanoseconds
  // it would otherwise sample the write pointer before the lane side has cleared it, and read old
  // blocks a second time.
  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      rd_hold <= '0;
    end else begin
      rd_hold <= {rd_hold[2:0], 1'b1};
    end
  end

  assign rd_side_rst_n = rd_rst_n & rd_hold[3];

  // Cross the pointers
  sync_bits #(.WIDTH(ADDR_BITS + 1)) u_rd_to_wr (
    .clk   (lane_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(ADDR_BITS + 1)) u_wr_to_rd (
    .clk   (core_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // Write side
  assign full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign write = wr_valid & ~full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= wr_valid & full;
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write) begin
      memory[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  assign wr_overflow = overflow;

  // Read side with an output register
  assign empty = (rd_gray == wr_gray_at_rd);
  assign load = ~empty & (~out_valid | rd_pop);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rd_side_rst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= rd_bin_next ^ (rd_bin_next >> 1);
      out_valid <= 1'b1;
      out_data  <= memory[rd_bin[ADDR_BITS-1:0]];
    end else if (rd_pop) begin
      out_valid <= 1'b0;
    end
  end

  // The reader sees a reset of either domain only through out_valid.
  assign rd_valid = out_valid;
  assign rd_data = out_data;

endmodule
