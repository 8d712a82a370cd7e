// Lane receiver

module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [65:0] rx_block,
  input  logic        rx_lock,
  input  logic        prbs_mode,
  output logic        block_lock,
  output logic [6:0]  bit_slip,
  output logic        blk_valid,
  output logic [65:0] blk_data,
  output logic        hfs_seen,
  output logic [7:0]  hfs_hfn,
  output logic [11:0] hfs_bfn,
  output logic        check_valid,
  output logic [63:0] check_payload
);

  localparam logic [7:0] TYPE_HFS = 8'h78;

  logic [65:0]  previous;
  logic [131:0] window;
  logic [6:0]   slip;
  logic [72:0]  coarse;
  logic [6:0]   coarse_slip;
  logic         coarse_lock;
  logic [65:0]  aligned;
  logic [6:0]   aligned_slip;
  logic         aligned_lock;
  logic [1:0]   header;
  logic [63:0]  payload;
  logic         header_valid;
  logic         header_tested;
  logic [6:0]   header_count;
  logic [4:0]   invalid_count;
  logic         locked;
  logic         do_slip;
  logic [57:0]  descrambler;
  logic [63:0]  descrambled;
  logic [63:0]  output_payload;
  logic         frame_start;

  // Keep the previous word
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      previous <= '0;
    end else begin
      previous <= rx_block;
    end
  end

  assign window = {rx_block, previous};

  // Shift by whole bytes first
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      coarse      <= '0;
      coarse_slip <= '0;
      coarse_lock <= 1'b0;
    end else begin
      coarse      <= 73'(window >> {slip[6:3], 3'b000});
      coarse_slip <= slip;
      coarse_lock <= rx_lock;
    end
  end

  // Shift by the remaining bits
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      aligned      <= '0;
      aligned_slip <= '0;
      aligned_lock <= 1'b0;
    end else begin
      aligned      <= 66'(coarse >> coarse_slip[2:0]);
      aligned_slip <= coarse_slip;
      aligned_lock <= coarse_lock & rx_lock;
    end
  end

  assign header = aligned[1:0];
  assign payload = aligned[65:2];
  assign header_valid = header[0] ^ header[1];

  // Test only blocks taken at the present offset, because blocks still in the shifter after a
  // slip would otherwise slip again before the new offset is ever tested.
  assign header_tested = aligned_lock & (aligned_slip == slip);

  // Lock to the sync headers
  always_comb begin
    do_slip = 1'b0;
    if (header_tested & ~header_valid) begin
      do_slip = ~locked | (invalid_count == 5'd15);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      slip          <= '0;
      header_count  <= '0;
      invalid_count <= '0;
      locked        <= 1'b0;
    end else if (!rx_lock) begin
      header_count  <= '0;
      invalid_count <= '0;
      locked        <= 1'b0;
    end else if (do_slip) begin
      slip          <= (slip == 7'd65) ? 7'd0 : slip + 7'd1;
      header_count  <= '0;
      invalid_count <= '0;
      locked        <= 1'b0;
    end else if (header_tested) begin
      if (header_count == 7'd63) begin
        header_count  <= '0;
        invalid_count <= '0;
        if (header_valid & (invalid_count == 5'd0)) begin
          locked <= 1'b1;
        end
      end else begin
        header_count <= header_count + 7'd1;
        if (!header_valid) begin
          invalid_count <= invalid_count + 5'd1;
        end
      end
    end
  end

  // Descramble the payload, bit 0 first
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (i < 39) begin
        descrambled[i] = payload[i] ^ descrambler[i + 19] ^ descrambler[i];
      end else if (i < 58) begin
        descrambled[i] = payload[i] ^ payload[i - 39] ^ descrambler[i];
      end else begin
        descrambled[i] = payload[i] ^ payload[i - 39] ^ payload[i - 58];
      end
    end
  end

  assign output_payload = prbs_mode ? payload : descrambled;
  assign frame_start = ~prbs_mode & locked & (header == 2'b01) & (descrambled[7:0] == TYPE_HFS);

  // Register the outputs
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      descrambler   <= '1;
      blk_valid     <= 1'b0;
      blk_data      <= '0;
      hfs_seen      <= 1'b0;
      hfs_hfn       <= '0;
      hfs_bfn       <= '0;
      check_valid   <= 1'b0;
      check_payload <= '0;
    end else begin
      descrambler   <= payload[63:6];
      blk_valid     <= locked & rx_lock;
      blk_data      <= {~header_valid, header == 2'b01, output_payload};
      hfs_seen      <= frame_start & rx_lock;
      hfs_hfn       <= descrambled[23:16];
      hfs_bfn       <= descrambled[35:24];
      check_valid   <= locked & rx_lock & prbs_mode;
      check_payload <= payload;
    end
  end

  assign block_lock = locked;
  assign bit_slip = slip;

endmodule
