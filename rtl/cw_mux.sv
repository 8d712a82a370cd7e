// Transmit control word queues

module cw_mux (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cm_tx_valid,
  output logic             cm_tx_ready,
  input  logic [31:0]      cm_tx_data,
  input  logic [1:0]       cm_tx_port,

  input  logic [3:0]       vendor_push,
  input  logic [31:0]      vendor_data,
  output logic [3:0]       vendor_full,
  output logic             vendor_overflow,

  output logic [3:0]       cwtx_cm_valid,
  output logic [3:0][31:0] cwtx_cm_data,
  input  logic [3:0]       cwtx_cm_take,
  output logic [3:0]       cwtx_vendor_valid,
  output logic [3:0][31:0] cwtx_vendor_data,
  input  logic [3:0]       cwtx_vendor_take
);

  // Register one C&M word at the pins. Ready is computed from the port on the
  // pins in the cycle before, so a word whose port changed while valid was low
  // can be taken for a full queue. It then waits here until that queue has room.
  logic        ready_q;
  logic        in_valid;
  logic [1:0]  in_port;
  logic [31:0] in_data;
  logic        in_drain;
  logic [3:0]  cm_push;
  logic [3:0]  cm_pop;
  logic [3:0][2:0] cm_count;
  logic [3:0][2:0] cm_count_next;
  logic [3:0]  cm_room_next;
  logic [3:0][3:0][31:0] cm_entry;

  assign in_drain = in_valid & (cm_count[in_port] != 3'd4);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cm_push[p] = in_drain & (in_port == 2'(p));
      cm_pop[p] = cwtx_cm_take[p] & (cm_count[p] != 3'd0);
      cm_count_next[p] = cm_count[p] + {2'd0, cm_push[p]} - {2'd0, cm_pop[p]};
      cm_room_next[p] = (cm_count_next[p] != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      in_valid <= 1'b0;
      in_port  <= '0;
      in_data  <= '0;
    end else begin
      ready_q <= ~ready_q & ~(in_valid & ~in_drain) & cm_room_next[cm_tx_port];
      if (cm_tx_valid && ready_q) begin
        in_valid <= 1'b1;
        in_port  <= cm_tx_port;
        in_data  <= cm_tx_data;
      end else if (in_drain) begin
        in_valid <= 1'b0;
      end
    end
  end

  assign cm_tx_ready = ready_q;

  // queue C&M words per port, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_count      <= '0;
      cwtx_cm_valid <= '0;
      cm_entry      <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cm_count[p]      <= cm_count_next[p];
        cwtx_cm_valid[p] <= (cm_count_next[p] != 3'd0);
        for (int i = 0; i < 4; i++) begin
          if (cm_push[p] && ({1'b0, 2'(i)} == cm_count[p] - {2'd0, cm_pop[p]})) begin
            cm_entry[p][i] <= in_data;
          end else if (cm_pop[p] && (i < 3)) begin
            cm_entry[p][i] <= cm_entry[p][(i + 1) % 4];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cwtx_cm_data[p] = cm_entry[p][0];
    end
  end

  // queue vendor words per port, head in entry 0
  logic [3:0]  vendor_take;
  logic [3:0]  vendor_store;
  logic [3:0][2:0] vendor_count;
  logic [3:0][2:0] vendor_count_next;
  logic [3:0][3:0][31:0] vendor_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      vendor_full[p] = (vendor_count[p] == 3'd4);
      vendor_take[p] = cwtx_vendor_take[p] & (vendor_count[p] != 3'd0);
      vendor_store[p] = vendor_push[p] & (~vendor_full[p] | vendor_take[p]);
      vendor_count_next[p] = vendor_count[p] + {2'd0, vendor_store[p]} - {2'd0, vendor_take[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vendor_count      <= '0;
      cwtx_vendor_valid <= '0;
      vendor_entry      <= '0;
      vendor_overflow   <= 1'b0;
    end else begin
      vendor_overflow <= |(vendor_push & ~vendor_store);
      for (int p = 0; p < 4; p++) begin
        vendor_count[p]      <= vendor_count_next[p];
        cwtx_vendor_valid[p] <= (vendor_count_next[p] != 3'd0);
        for (int i = 0; i < 4; i++) begin
          if (vendor_store[p] && ({1'b0, 2'(i)} == vendor_count[p] - {2'd0, vendor_take[p]})) begin
            vendor_entry[p][i] <= vendor_data;
          end else if (vendor_take[p] && (i < 3)) begin
            vendor_entry[p][i] <= vendor_entry[p][(i + 1) % 4];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cwtx_vendor_data[p] = vendor_entry[p][0];
    end
  end

endmodule
