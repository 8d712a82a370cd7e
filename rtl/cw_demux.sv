// Receive control word queues

module cw_demux (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       cwrx_valid,
  input  logic [3:0][1:0]  cwrx_kind,
  input  logic [3:0][31:0] cwrx_data,

  output logic             cm_rx_valid,
  input  logic             cm_rx_ready,
  output logic [31:0]      cm_rx_data,
  output logic [1:0]       cm_rx_port,
  output logic             cm_overflow,

  output logic [3:0]       vendor_rx_valid,
  output logic [3:0][31:0] vendor_rx_data,
  input  logic [3:0]       vendor_rx_pop,
  output logic             vendor_overflow
);

  localparam logic [1:0] KIND_CM = 2'd1;
  localparam logic [1:0] KIND_VENDOR = 2'd2;

  // register the partition outputs
  logic [3:0]       item_cm;
  logic [3:0]       item_vendor;
  logic [3:0][31:0] item_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_cm     <= '0;
      item_vendor <= '0;
      item_data   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        item_cm[p]     <= cwrx_valid[p] & (cwrx_kind[p] == KIND_CM);
        item_vendor[p] <= cwrx_valid[p] & (cwrx_kind[p] == KIND_VENDOR);
        item_data[p]   <= cwrx_data[p];
      end
    end
  end

  // queue C&M words per port, head in entry 0
  logic        stage_valid;
  logic [1:0]  stage_port;
  logic [31:0] stage_data;
  logic        out_valid;
  logic [3:0]            cm_full;
  logic [3:0]            cm_store;
  logic [3:0]            cm_take;
  logic [3:0][2:0]       cm_count;
  logic [3:0][3:0][31:0] cm_entry;

  // Count the words of each port in the staging and output registers too, so that a port never
  // holds more than four received words in all. A word that leaves in the same cycle does not make
  // room yet, which keeps cm_rx_ready off the queue's write enables.
  logic [3:0][2:0]       cm_held;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cm_held[p] = cm_count[p] + {2'd0, stage_valid & (stage_port == 2'(p))} + {2'd0, out_valid & (cm_rx_port == 2'(p))};
      cm_full[p] = (cm_held[p] >= 3'd4);
      cm_store[p] = item_cm[p] & ~cm_full[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_count    <= '0;
      cm_entry    <= '0;
      cm_overflow <= 1'b0;
    end else begin
      cm_overflow <= |(item_cm & ~cm_store);
      for (int p = 0; p < 4; p++) begin
        cm_count[p] <= cm_count[p] + {2'd0, cm_store[p]} - {2'd0, cm_take[p]};
        for (int i = 0; i < 4; i++) begin
          if (cm_store[p] && ({1'b0, 2'(i)} == cm_count[p] - {2'd0, cm_take[p]})) begin
            cm_entry[p][i] <= item_data[p];
          end else if (cm_take[p] && (i < 3)) begin
            cm_entry[p][i] <= cm_entry[p][(i + 1) % 4];
          end
        end
      end
    end
  end

  // pick the next port round robin into the staging register
  logic [1:0]  last_port;
  logic        pick_valid;
  logic [1:0]  pick_port;
  logic        out_move;

  always_comb begin
    pick_valid = 1'b0;
    pick_port = last_port;
    for (int step = 4; step >= 1; step--) begin
      if (cm_count[last_port + 2'(step)] != 3'd0) begin
        pick_valid = 1'b1;
        pick_port = last_port + 2'(step);
      end
    end
  end

  always_comb begin
    cm_take = '0;
    if (!stage_valid && pick_valid) begin
      cm_take[pick_port] = 1'b1;
    end
  end

  assign out_move = stage_valid & (~out_valid | cm_rx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port   <= 2'd3;
      stage_valid <= 1'b0;
      stage_port  <= '0;
      stage_data  <= '0;
    end else if (!stage_valid) begin
      if (pick_valid) begin
        last_port   <= pick_port;
        stage_valid <= 1'b1;
        stage_port  <= pick_port;
        stage_data  <= cm_entry[pick_port][0];
      end
    end else if (out_move) begin
      stage_valid <= 1'b0;
    end
  end

  // offer the word on the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      cm_rx_port <= '0;
      cm_rx_data <= '0;
    end else if (out_move) begin
      out_valid  <= 1'b1;
      cm_rx_port <= stage_port;
      cm_rx_data <= stage_data;
    end else if (cm_rx_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign cm_rx_valid = out_valid;

  // queue vendor words per port, head in entry 0
  logic [3:0]            vendor_full;
  logic [3:0]            vendor_store;
  logic [3:0]            vendor_take;
  logic [3:0][2:0]       vendor_count;
  logic [3:0][3:0][31:0] vendor_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      vendor_full[p] = (vendor_count[p] == 3'd4);
      vendor_take[p] = vendor_rx_pop[p] & (vendor_count[p] != 3'd0);
      vendor_store[p] = item_vendor[p] & (~vendor_full[p] | vendor_take[p]);
      vendor_rx_valid[p] = (vendor_count[p] != 3'd0);
      vendor_rx_data[p] = vendor_entry[p][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vendor_count    <= '0;
      vendor_entry    <= '0;
      vendor_overflow <= 1'b0;
    end else begin
      vendor_overflow <= |(item_vendor & ~vendor_store);
      for (int p = 0; p < 4; p++) begin
        vendor_count[p] <= vendor_count[p] + {2'd0, vendor_store[p]} - {2'd0, vendor_take[p]};
        for (int i = 0; i < 4; i++) begin
          if (vendor_store[p] && ({1'b0, 2'(i)} == vendor_count[p] - {2'd0, vendor_take[p]})) begin
            vendor_entry[p][i] <= item_data[p];
          end else if (vendor_take[p] && (i < 3)) begin
            vendor_entry[p][i] <= vendor_entry[p][(i + 1) % 4];
          end
        end
      end
    end
  end

endmodule
