// Delay capture against its mutant

module delay_capture_miter (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        tx_framing,
  input  logic        hfs_sent,
  input  logic [7:0]  sent_hfn,
  input  logic [11:0] sent_bfn,
  input  logic        hfs_seen,
  input  logic [7:0]  seen_hfn,
  input  logic [11:0] seen_bfn,
  input  logic [6:0]  bit_slip,
  input  logic [5:0]  rx_phase,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  input  logic        tmr_running
);

  logic        gold_valid;
  logic [31:0] gold_rtd;
  logic        gate_valid;
  logic [31:0] gate_rtd;

  delay_capture gold (
    .lane_clk, .lane_rst_n, .tx_framing, .hfs_sent, .sent_hfn, .sent_bfn, .hfs_seen, .seen_hfn, .seen_bfn, .bit_slip,
    .rx_phase, .core_clk, .core_rst_n, .tmr_strobe, .tmr_block, .tmr_bf, .tmr_running, .rtd_valid (gold_valid), .rtd (gold_rtd)
  );

  delay_capture_mutant gate (
    .lane_clk, .lane_rst_n, .tx_framing, .hfs_sent, .sent_hfn, .sent_bfn, .hfs_seen, .seen_hfn, .seen_bfn, .bit_slip,
    .rx_phase, .core_clk, .core_rst_n, .tmr_strobe, .tmr_block, .tmr_bf, .tmr_running, .rtd_valid (gate_valid), .rtd (gate_rtd)
  );

  // outputs
  always_comb begin
    assert (gold_valid == gate_valid);
    assert (gold_rtd == gate_rtd);
  end

  // Every register but the fraction stages is equal, and each fraction stage is equal while its
  // valid is set, which makes the output check inductive.
  always_comb begin
    assert (gold.fraction == gate.fraction);
    assert (gold.block_end == gate.block_end && gold.frame_end == gate.frame_end
            && gold.start_toggle == gate.start_toggle && gold.start_last == gate.start_last);
    assert (gold.u_start_sync.sync_stage1 == gate.u_start_sync.sync_stage1
            && gold.u_start_sync.sync_stage2 == gate.u_start_sync.sync_stage2);
    assert (gold.last_index == gate.last_index && gold.sent_count == gate.sent_count);
    assert (gold.elapsed == gate.elapsed);
    assert (gold.capture_valid == gate.capture_valid && gold.capture_sent_index == gate.capture_sent_index
            && gold.capture_elapsed == gate.capture_elapsed && gold.capture_hfn == gate.capture_hfn
            && gold.capture_bfn == gate.capture_bfn && gold.capture_slip == gate.capture_slip
            && gold.capture_count == gate.capture_count);
    assert (gold.index_valid == gate.index_valid && gold.index_sent == gate.index_sent
            && gold.index_seen == gate.index_seen && gold.index_elapsed == gate.index_elapsed
            && gold.index_slip == gate.index_slip && gold.index_count == gate.index_count);
    assert (gold.span_valid == gate.span_valid && gold.span_hyperframes == gate.span_hyperframes
            && gold.span_elapsed == gate.span_elapsed && gold.span_slip == gate.span_slip
            && gold.span_count == gate.span_count);
    assert (gold.words_valid == gate.words_valid && gold.words_triple == gate.words_triple
            && gold.words_elapsed == gate.words_elapsed && gold.words_slip == gate.words_slip);
    assert (gold.bits_valid == gate.bits_valid && gold.bits_words == gate.bits_words
            && gold.bits_slip == gate.bits_slip);
    assert (gold.result_valid == gate.result_valid);
    assert (gold.latest == gate.latest && gold.latest_new == gate.latest_new);
    assert (gold.hold == gate.hold && gold.hold_valid == gate.hold_valid && gold.request == gate.request);
    assert (gold.u_request_sync.sync_stage1 == gate.u_request_sync.sync_stage1
            && gold.u_request_sync.sync_stage2 == gate.u_request_sync.sync_stage2);
    assert (gold.u_acknowledge_sync.sync_stage1 == gate.u_acknowledge_sync.sync_stage1
            && gold.u_acknowledge_sync.sync_stage2 == gate.u_acknowledge_sync.sync_stage2);
    assert (gold.core_settle == gate.core_settle && gold.acknowledge == gate.acknowledge);
    assert (!gold.capture_valid || gold.capture_fraction == gate.capture_fraction);
    assert (!gold.index_valid || gold.index_fraction == gate.index_fraction);
    assert (!gold.span_valid || gold.span_fraction == gate.span_fraction);
    assert (!gold.words_valid || gold.words_fraction == gate.words_fraction);
    assert (!gold.bits_valid || gold.bits_fraction == gate.bits_fraction);
    assert (!gold.result_valid || gold.result == gate.result);
  end

endmodule
