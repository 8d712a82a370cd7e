// Control word queues against their mutant

module cw_demux_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cwrx_valid,
  input  logic [3:0][1:0]  cwrx_kind,
  input  logic [3:0][31:0] cwrx_data,
  input  logic             cm_rx_ready,
  input  logic [3:0]       vendor_rx_pop
);

  logic             gold_cm_valid;
  logic [31:0]      gold_cm_data;
  logic [1:0]       gold_cm_port;
  logic             gold_cm_overflow;
  logic [3:0]       gold_vendor_valid;
  logic [3:0][31:0] gold_vendor_data;
  logic             gold_vendor_overflow;
  logic             gate_cm_valid;
  logic [31:0]      gate_cm_data;
  logic [1:0]       gate_cm_port;
  logic             gate_cm_overflow;
  logic [3:0]       gate_vendor_valid;
  logic [3:0][31:0] gate_vendor_data;
  logic             gate_vendor_overflow;

  cw_demux gold (
    .clk, .rst_n, .cwrx_valid, .cwrx_kind, .cwrx_data,
    .cm_rx_valid (gold_cm_valid), .cm_rx_ready, .cm_rx_data (gold_cm_data), .cm_rx_port (gold_cm_port),
    .cm_overflow (gold_cm_overflow), .vendor_rx_valid (gold_vendor_valid), .vendor_rx_data (gold_vendor_data),
    .vendor_rx_pop, .vendor_overflow (gold_vendor_overflow)
  );

  cw_demux_mutant gate (
    .clk, .rst_n, .cwrx_valid, .cwrx_kind, .cwrx_data,
    .cm_rx_valid (gate_cm_valid), .cm_rx_ready, .cm_rx_data (gate_cm_data), .cm_rx_port (gate_cm_port),
    .cm_overflow (gate_cm_overflow), .vendor_rx_valid (gate_vendor_valid), .vendor_rx_data (gate_vendor_data),
    .vendor_rx_pop, .vendor_overflow (gate_vendor_overflow)
  );

  // outputs
  always_comb begin
    assert (gold_cm_valid == gate_cm_valid && gold_cm_data == gate_cm_data && gold_cm_port == gate_cm_port);
    assert (gold_cm_overflow == gate_cm_overflow);
    assert (gold_vendor_valid == gate_vendor_valid && gold_vendor_data == gate_vendor_data);
    assert (gold_vendor_overflow == gate_vendor_overflow);
  end

  // Both copies hold the same state, and no vendor queue counts past four, so the mutant's compare
  // never sees a count of six.
  always_comb begin
    assert (gold.item_cm == gate.item_cm && gold.item_vendor == gate.item_vendor && gold.item_data == gate.item_data);
    assert (gold.cm_count == gate.cm_count && gold.cm_entry == gate.cm_entry);
    assert (gold.last_port == gate.last_port && gold.stage_valid == gate.stage_valid
            && gold.stage_port == gate.stage_port && gold.stage_data == gate.stage_data);
    assert (gold.out_valid == gate.out_valid);
    assert (gold.vendor_count == gate.vendor_count && gold.vendor_entry == gate.vendor_entry);
    for (int p = 0; p < 4; p++) begin
      assert (gold.vendor_count[p] <= 3'd4);
    end
  end

endmodule
