// Sample path between ports and streams

module axc_path #(
  parameter int NUM_AXC = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // partition samples and requests
  input  logic [3:0]       xrx_valid,
  input  logic [3:0][5:0]  xrx_axc,
  input  logic [3:0][31:0] xrx_data,
  input  logic [3:0]       xrx_frame0,
  input  logic [3:0]       xtx_req_valid,
  input  logic [3:0][5:0]  xtx_req_axc,
  input  logic [3:0][3:0]  xtx_req_tag,
  input  logic [3:0]       xtx_req_frame0,
  output logic [3:0]       xtx_rsp_valid,
  output logic [3:0][3:0]  xtx_rsp_tag,
  output logic [3:0][31:0] xtx_rsp_data,

  // streams
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [127:0]     s_axis_tdata,
  input  logic [5:0]       s_axis_tdest,
  input  logic             s_axis_tuser,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [127:0]     m_axis_tdata,
  output logic [5:0]       m_axis_tdest,

  // transmit timeline of each port
  input  logic             tmr_running,
  input  logic [3:0][7:0]  tmr_tx_bf,

  // context registers
  input  logic             ctx_valid,
  input  logic             ctx_write,
  input  logic [9:0]       ctx_addr,
  input  logic [31:0]      ctx_wdata,
  output logic             ctx_rvalid,
  output logic [31:0]      ctx_rdata,

  // status
  output logic             tx_underflow_event,
  output logic             rx_overflow_event,
  output logic             drop_event,
  output logic [31:0]      drop_count,
  input  logic             drop_count_clear
);

  // receive samples
  logic [3:0]       sample_valid;
  logic [3:0][5:0]  sample_axc;
  logic [3:0][31:0] sample_data;
  logic [3:0]       sample_frame0;
  logic [3:0]       word_valid;
  logic [3:0][1:0]  word_bank;
  logic [3:0][7:0]  word_row;
  logic [3:0][63:0] word_data;
  logic [3:0]       bank_busy;

  // receive beats
  logic [NUM_AXC-1:0] ctx_ready;
  logic             claim_valid;
  logic [NUM_AXC-1:0] claim_select;
  logic [3:0]       claim_slot;
  logic             fetch_valid;
  logic             fetch_cancel;
  logic [3:0]       fetch_slot;
  logic [5:0]       fetch_axc;
  logic             fetch_epoch;
  logic             fetch_pair;
  logic [7:0]       fetch_row;
  logic             read_valid;
  logic             read_pair;
  logic [7:0]       read_row;
  logic [3:0]       read_slot;
  logic [3:0]       rdata_valid;
  logic [3:0][3:0]  rdata_slot;
  logic [3:0][63:0] rdata_word;
  logic             free_valid;
  logic [5:0]       free_axc;
  logic             free_epoch;

  // transmit requests
  logic [3:0]       request_valid;
  logic [3:0][5:0]  request_axc;
  logic [3:0][3:0]  request_tag;
  logic [3:0]       request_frame0;
  logic [3:0]       job_valid;
  logic [3:0][1:0]  job_kind;
  logic [3:0][1:0]  job_bank;
  logic [3:0][7:0]  job_row;
  logic [3:0]       job_half;
  logic [3:0][3:0]  job_tag;
  logic [3:0]       job_release;
  logic [3:0][5:0]  job_axc;
  logic [3:0]       job_epoch;
  logic [3:0]       release_valid;
  logic [3:0][5:0]  release_axc;
  logic [3:0]       release_epoch;

  // transmit beats
  logic             beat_valid;
  logic [5:0]       beat_axc;
  logic [127:0]     beat_data;
  logic             beat_mark;
  logic             store_valid;
  logic             store_drop;
  logic [9:0]       store_discard;
  logic [5:0]       store_axc;
  logic             store_epoch;
  logic             store_pair;
  logic [7:0]       store_row;
  logic [127:0]     store_data;
  logic             write_valid;
  logic             write_pair;
  logic [7:0]       write_row;
  logic [3:0]       write_slot;
  logic [127:0]     write_data;
  logic             write_space;
  logic [3:0]       written_valid;
  logic [3:0][3:0]  written_slot;
  logic             commit_valid;
  logic [5:0]       commit_axc;
  logic             commit_epoch;

  xbar_rx u_xbar_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .xrx_valid     (xrx_valid),
    .xrx_axc       (xrx_axc),
    .xrx_data      (xrx_data),
    .xrx_frame0    (xrx_frame0),
    .sample_valid  (sample_valid),
    .sample_axc    (sample_axc),
    .sample_data   (sample_data),
    .sample_frame0 (sample_frame0),
    .word_valid    (word_valid),
    .word_bank     (word_bank),
    .word_row      (word_row),
    .word_data     (word_data),
    .bank_busy     (bank_busy),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .rdata_valid   (rdata_valid),
    .rdata_slot    (rdata_slot),
    .rdata_word    (rdata_word)
  );

  axc_ctx #(
    .NUM_AXC (NUM_AXC)
  ) u_axc_ctx (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctx_valid          (ctx_valid),
    .ctx_write          (ctx_write),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_rvalid         (ctx_rvalid),
    .ctx_rdata          (ctx_rdata),
    .sample_valid       (sample_valid),
    .sample_axc         (sample_axc),
    .sample_data        (sample_data),
    .sample_frame0      (sample_frame0),
    .word_valid         (word_valid),
    .word_bank          (word_bank),
    .word_row           (word_row),
    .word_data          (word_data),
    .bank_busy          (bank_busy),
    .ctx_ready          (ctx_ready),
    .claim_valid        (claim_valid),
    .claim_select       (claim_select),
    .claim_slot         (claim_slot),
    .fetch_valid        (fetch_valid),
    .fetch_cancel       (fetch_cancel),
    .fetch_slot         (fetch_slot),
    .fetch_axc          (fetch_axc),
    .fetch_epoch        (fetch_epoch),
    .fetch_pair         (fetch_pair),
    .fetch_row          (fetch_row),
    .free_valid         (free_valid),
    .free_axc           (free_axc),
    .free_epoch         (free_epoch),
    .request_valid      (request_valid),
    .request_axc        (request_axc),
    .request_tag        (request_tag),
    .request_frame0     (request_frame0),
    .job_valid          (job_valid),
    .job_kind           (job_kind),
    .job_bank           (job_bank),
    .job_row            (job_row),
    .job_half           (job_half),
    .job_tag            (job_tag),
    .job_release        (job_release),
    .job_axc            (job_axc),
    .job_epoch          (job_epoch),
    .release_valid      (release_valid),
    .release_axc        (release_axc),
    .release_epoch      (release_epoch),
    .beat_valid         (beat_valid),
    .beat_axc           (beat_axc),
    .beat_data          (beat_data),
    .beat_mark          (beat_mark),
    .store_valid        (store_valid),
    .store_drop         (store_drop),
    .store_discard      (store_discard),
    .store_axc          (store_axc),
    .store_epoch        (store_epoch),
    .store_pair         (store_pair),
    .store_row          (store_row),
    .store_data         (store_data),
    .commit_valid       (commit_valid),
    .commit_axc         (commit_axc),
    .commit_epoch       (commit_epoch),
    .tmr_running        (tmr_running),
    .tmr_tx_bf          (tmr_tx_bf),
    .tx_underflow_event (tx_underflow_event),
    .rx_overflow_event  (rx_overflow_event)
  );

  axis_rx #(
    .NUM_AXC (NUM_AXC)
  ) u_axis_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctx_ready     (ctx_ready),
    .claim_valid   (claim_valid),
    .claim_select  (claim_select),
    .claim_slot    (claim_slot),
    .fetch_valid   (fetch_valid),
    .fetch_cancel  (fetch_cancel),
    .fetch_slot    (fetch_slot),
    .fetch_axc     (fetch_axc),
    .fetch_epoch   (fetch_epoch),
    .fetch_pair    (fetch_pair),
    .fetch_row     (fetch_row),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_row      (read_row),
    .read_slot     (read_slot),
    .rdata_valid   (rdata_valid),
    .rdata_slot    (rdata_slot),
    .rdata_word    (rdata_word),
    .free_valid    (free_valid),
    .free_axc      (free_axc),
    .free_epoch    (free_epoch),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest)
  );

  axis_tx u_axis_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .beat_valid       (beat_valid),
    .beat_axc         (beat_axc),
    .beat_data        (beat_data),
    .beat_mark        (beat_mark),
    .store_valid      (store_valid),
    .store_drop       (store_drop),
    .store_discard    (store_discard),
    .store_axc        (store_axc),
    .store_epoch      (store_epoch),
    .store_pair       (store_pair),
    .store_row        (store_row),
    .store_data       (store_data),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_row        (write_row),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .write_space      (write_space),
    .written_valid    (written_valid),
    .written_slot     (written_slot),
    .commit_valid     (commit_valid),
    .commit_axc       (commit_axc),
    .commit_epoch     (commit_epoch),
    .drop_event       (drop_event),
    .drop_count       (drop_count),
    .drop_count_clear (drop_count_clear)
  );

  xbar_tx u_xbar_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .xtx_req_valid  (xtx_req_valid),
    .xtx_req_axc    (xtx_req_axc),
    .xtx_req_tag    (xtx_req_tag),
    .xtx_req_frame0 (xtx_req_frame0),
    .request_valid  (request_valid),
    .request_axc    (request_axc),
    .request_tag    (request_tag),
    .request_frame0 (request_frame0),
    .job_valid      (job_valid),
    .job_kind       (job_kind),
    .job_bank       (job_bank),
    .job_row        (job_row),
    .job_half       (job_half),
    .job_tag        (job_tag),
    .job_release    (job_release),
    .job_axc        (job_axc),
    .job_epoch      (job_epoch),
    .release_valid  (release_valid),
    .release_axc    (release_axc),
    .release_epoch  (release_epoch),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_row      (write_row),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .write_space    (write_space),
    .written_valid  (written_valid),
    .written_slot   (written_slot),
    .xtx_rsp_valid  (xtx_rsp_valid),
    .xtx_rsp_tag    (xtx_rsp_tag),
    .xtx_rsp_data   (xtx_rsp_data)
  );

endmodule
