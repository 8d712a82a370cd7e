// CPRI link engine

module cpri_engine #(
  parameter int NUM_AXC = 24
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,

  // SerDes
  input  logic [65:0]  serdes0_rx_block,
  input  logic         serdes0_rx_lock,
  input  logic [5:0]   serdes0_rx_phase,
  output logic [65:0]  serdes0_tx_block,
  input  logic [65:0]  serdes1_rx_block,
  input  logic         serdes1_rx_lock,
  input  logic [5:0]   serdes1_rx_phase,
  output logic [65:0]  serdes1_tx_block,
  input  logic [65:0]  serdes2_rx_block,
  input  logic         serdes2_rx_lock,
  input  logic [5:0]   serdes2_rx_phase,
  output logic [65:0]  serdes2_tx_block,
  input  logic [65:0]  serdes3_rx_block,
  input  logic         serdes3_rx_lock,
  input  logic [5:0]   serdes3_rx_phase,
  output logic [65:0]  serdes3_tx_block,

  // baseband streams
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [5:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [5:0]   m_axis_tdest,

  // C&M and frame pulse
  input  logic         cm_tx_valid,
  output logic         cm_tx_ready,
  input  logic [31:0]  cm_tx_data,
  input  logic [1:0]   cm_tx_port,
  output logic         cm_rx_valid,
  input  logic         cm_rx_ready,
  output logic [31:0]  cm_rx_data,
  output logic [1:0]   cm_rx_port,
  input  logic         frame_pulse,

  // register interface
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains, bits 5:0, are stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  localparam logic [6:0] AXC_LIMIT = 7'(NUM_AXC);

  // synchronize the reset releases
  logic core_rst_sync_n;
  logic axil_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axil_rst_sync_n)
  );

  // partition buses
  logic [3:0]       xrx_valid;
  logic [3:0][5:0]  xrx_axc;
  logic [3:0][31:0] xrx_data;
  logic [3:0]       xrx_frame0;
  logic [3:0]       xtx_req_valid;
  logic [3:0][5:0]  xtx_req_axc;
  logic [3:0][3:0]  xtx_req_tag;
  logic [3:0]       xtx_req_frame0;
  logic [3:0]       xtx_rsp_valid;
  logic [3:0][3:0]  xtx_rsp_tag;
  logic [3:0][31:0] xtx_rsp_data;
  logic [3:0]       cwrx_valid;
  logic [3:0][1:0]  cwrx_kind;
  logic [3:0][31:0] cwrx_data;
  logic [3:0]       cwtx_cm_valid;
  logic [3:0][31:0] cwtx_cm_data;
  logic [3:0]       cwtx_cm_take;
  logic [3:0]       cwtx_vendor_valid;
  logic [3:0][31:0] cwtx_vendor_data;
  logic [3:0]       cwtx_vendor_take;
  logic             tmr_strobe;
  logic [6:0]       tmr_block;
  logic [7:0]       tmr_bf;
  logic [7:0]       tmr_hfn;
  logic [11:0]      tmr_bfn;
  logic             tmr_running;
  logic [3:0]       tmr_tx_strobe;
  logic [3:0][6:0]  tmr_tx_block;
  logic [3:0][7:0]  tmr_tx_bf;
  logic [3:0][7:0]  tmr_tx_hfn;
  logic [3:0][11:0] tmr_tx_bfn;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_irq;
  logic [3:0]       cfg_tx_frame_state;

  // engine internals
  logic             ctx_valid;
  logic             ctx_write;
  logic [9:0]       ctx_addr;
  logic [31:0]      ctx_wdata;
  logic             ctx_rvalid;
  logic [31:0]      ctx_rdata;
  logic             tx_underflow_event;
  logic             rx_overflow_event;
  logic             drop_event;
  logic [31:0]      drop_count;
  logic             drop_clear;
  logic             cm_overflow;
  logic             vendor_tx_overflow;
  logic             vendor_rx_overflow;
  logic             timer_enable;
  logic [11:0]      timer_bfn;
  logic [3:0]       advance_write;
  logic [3:0][14:0] tx_advance;
  logic             timer_running;
  logic [6:0]       timer_block;
  logic [7:0]       timer_bf;
  logic [7:0]       timer_hfn;
  logic [31:0]      write_data;
  logic [3:0]       vendor_tx_push;
  logic [3:0]       vendor_tx_full;
  logic [3:0]       vendor_rx_valid;
  logic [3:0][31:0] vendor_rx_data;
  logic [3:0]       vendor_rx_pop;
  logic             cm_tx_ready_q;
  logic             cm_rx_valid_q;

  // move samples between ports and streams
  axc_path #(
    .NUM_AXC (NUM_AXC)
  ) u_axc_path (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .xrx_valid          (xrx_valid),
    .xrx_axc            (xrx_axc),
    .xrx_data           (xrx_data),
    .xrx_frame0         (xrx_frame0),
    .xtx_req_valid      (xtx_req_valid),
    .xtx_req_axc        (xtx_req_axc),
    .xtx_req_tag        (xtx_req_tag),
    .xtx_req_frame0     (xtx_req_frame0),
    .xtx_rsp_valid      (xtx_rsp_valid),
    .xtx_rsp_tag        (xtx_rsp_tag),
    .xtx_rsp_data       (xtx_rsp_data),
    .tmr_running        (tmr_running),
    .tmr_tx_bf          (tmr_tx_bf),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tuser       (s_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tdest       (m_axis_tdest),
    .ctx_valid          (ctx_valid),
    .ctx_write          (ctx_write),
    .ctx_addr           (ctx_addr),
    .ctx_wdata          (ctx_wdata),
    .ctx_rvalid         (ctx_rvalid),
    .ctx_rdata          (ctx_rdata),
    .tx_underflow_event (tx_underflow_event),
    .rx_overflow_event  (rx_overflow_event),
    .drop_event         (drop_event),
    .drop_count         (drop_count),
    .drop_count_clear   (drop_clear)
  );

  // serve the register interface
  regs #(
    .NUM_AXC (NUM_AXC)
  ) u_regs (
    .axil_clk              (axil_clk),
    .axil_rst_n            (axil_rst_sync_n),
    .axil_rst_in_n         (axil_rst_n),
    .core_rst_in_n         (core_rst_n),
    .test_mode             (test_mode),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .irq                   (irq),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_sync_n),
    .event_tx_underflow    (tx_underflow_event),
    .event_rx_overflow     (rx_overflow_event),
    .event_drop            (drop_event),
    .event_cm_overflow     (cm_overflow),
    .event_vendor_overflow (vendor_tx_overflow | vendor_rx_overflow),
    .timer_enable          (timer_enable),
    .timer_bfn             (timer_bfn),
    .advance_write         (advance_write),
    .tx_advance            (tx_advance),
    .timer_running         (timer_running),
    .timer_block           (timer_block),
    .timer_bf              (timer_bf),
    .timer_hfn             (timer_hfn),
    .drop_count            (drop_count),
    .drop_clear            (drop_clear),
    .ctx_valid             (ctx_valid),
    .ctx_write             (ctx_write),
    .ctx_addr              (ctx_addr),
    .ctx_wdata             (ctx_wdata),
    .ctx_rvalid            (ctx_rvalid),
    .ctx_rdata             (ctx_rdata),
    .write_data            (write_data),
    .vendor_tx_push        (vendor_tx_push),
    .vendor_tx_full        (vendor_tx_full),
    .vendor_rx_valid       (vendor_rx_valid),
    .vendor_rx_data        (vendor_rx_data),
    .vendor_rx_pop         (vendor_rx_pop),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_rvalid            (cfg_rvalid),
    .cfg_rdata             (cfg_rdata),
    .cfg_irq               (cfg_irq)
  );

  // time the radio frame
  frame_timer u_frame_timer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .frame_pulse    (frame_pulse),
    .enable         (timer_enable),
    .bfn_start      (timer_bfn),
    .advance_write  (advance_write),
    .advance_wdata  (write_data[14:0]),
    .tx_frame_state (cfg_tx_frame_state),
    .tx_advance     (tx_advance),
    .running        (timer_running),
    .pos_block      (timer_block),
    .pos_bf         (timer_bf),
    .pos_hfn        (timer_hfn),
    .tmr_strobe     (tmr_strobe),
    .tmr_block      (tmr_block),
    .tmr_bf         (tmr_bf),
    .tmr_hfn        (tmr_hfn),
    .tmr_bfn        (tmr_bfn),
    .tmr_running    (tmr_running),
    .tmr_tx_strobe  (tmr_tx_strobe),
    .tmr_tx_block   (tmr_tx_block),
    .tmr_tx_bf      (tmr_tx_bf),
    .tmr_tx_hfn     (tmr_tx_hfn),
    .tmr_tx_bfn     (tmr_tx_bfn)
  );

  // queue control words
  cw_mux u_cw_mux (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cm_tx_valid       (cm_tx_valid),
    .cm_tx_ready       (cm_tx_ready_q),
    .cm_tx_data        (cm_tx_data),
    .cm_tx_port        (cm_tx_port),
    .vendor_push       (vendor_tx_push),
    .vendor_data       (write_data),
    .vendor_full       (vendor_tx_full),
    .vendor_overflow   (vendor_tx_overflow),
    .cwtx_cm_valid     (cwtx_cm_valid),
    .cwtx_cm_data      (cwtx_cm_data),
    .cwtx_cm_take      (cwtx_cm_take),
    .cwtx_vendor_valid (cwtx_vendor_valid),
    .cwtx_vendor_data  (cwtx_vendor_data),
    .cwtx_vendor_take  (cwtx_vendor_take)
  );

  cw_demux u_cw_demux (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cwrx_valid      (cwrx_valid),
    .cwrx_kind       (cwrx_kind),
    .cwrx_data       (cwrx_data),
    .cm_rx_valid     (cm_rx_valid_q),
    .cm_rx_ready     (cm_rx_ready),
    .cm_rx_data      (cm_rx_data),
    .cm_rx_port      (cm_rx_port),
    .cm_overflow     (cm_overflow),
    .vendor_rx_valid (vendor_rx_valid),
    .vendor_rx_data  (vendor_rx_data),
    .vendor_rx_pop   (vendor_rx_pop),
    .vendor_overflow (vendor_rx_overflow)
  );

  // gate the C&M handshakes with the asserting core reset
  assign cm_tx_ready = cm_tx_ready_q & core_rst_sync_n;
  assign cm_rx_valid = cm_rx_valid_q & core_rst_sync_n;

  // tie off the top's own scan outputs until stitching
  assign scan_out[5:0] = 6'd0;

  // place the link ports
  cpri_port u_port0 (
    .lane_clk           (lane0_clk),
    .lane_rst_n         (lane0_rst_n),
    .serdes_rx_block    (serdes0_rx_block),
    .serdes_rx_lock     (serdes0_rx_lock),
    .serdes_rx_phase    (serdes0_rx_phase),
    .serdes_tx_block    (serdes0_tx_block),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .xrx_valid          (xrx_valid[0]),
    .xrx_axc            (xrx_axc[0]),
    .xrx_data           (xrx_data[0]),
    .xrx_frame0         (xrx_frame0[0]),
    .xtx_req_valid      (xtx_req_valid[0]),
    .xtx_req_axc        (xtx_req_axc[0]),
    .xtx_req_tag        (xtx_req_tag[0]),
    .xtx_req_frame0     (xtx_req_frame0[0]),
    .xtx_rsp_valid      (xtx_rsp_valid[0]),
    .xtx_rsp_tag        (xtx_rsp_tag[0]),
    .xtx_rsp_data       (xtx_rsp_data[0]),
    .cwrx_valid         (cwrx_valid[0]),
    .cwrx_kind          (cwrx_kind[0]),
    .cwrx_data          (cwrx_data[0]),
    .cwtx_cm_valid      (cwtx_cm_valid[0]),
    .cwtx_cm_data       (cwtx_cm_data[0]),
    .cwtx_cm_take       (cwtx_cm_take[0]),
    .cwtx_vendor_valid  (cwtx_vendor_valid[0]),
    .cwtx_vendor_data   (cwtx_vendor_data[0]),
    .cwtx_vendor_take   (cwtx_vendor_take[0]),
    .tmr_strobe         (tmr_strobe),
    .tmr_block          (tmr_block),
    .tmr_bf             (tmr_bf),
    .tmr_hfn            (tmr_hfn),
    .tmr_bfn            (tmr_bfn),
    .tmr_running        (tmr_running),
    .tmr_tx_strobe      (tmr_tx_strobe[0]),
    .tmr_tx_block       (tmr_tx_block[0]),
    .tmr_tx_bf          (tmr_tx_bf[0]),
    .tmr_tx_hfn         (tmr_tx_hfn[0]),
    .tmr_tx_bfn         (tmr_tx_bfn[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .cfg_irq            (cfg_irq[0]),
    .cfg_tx_frame_state (cfg_tx_frame_state[0]),
    .axc_limit          (AXC_LIMIT),
    .scan_in            (scan_in[13:6]),
    .scan_out           (scan_out[13:6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  cpri_port u_port1 (
    .lane_clk           (lane1_clk),
    .lane_rst_n         (lane1_rst_n),
    .serdes_rx_block    (serdes1_rx_block),
    .serdes_rx_lock     (serdes1_rx_lock),
    .serdes_rx_phase    (serdes1_rx_phase),
    .serdes_tx_block    (serdes1_tx_block),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .xrx_valid          (xrx_valid[1]),
    .xrx_axc            (xrx_axc[1]),
    .xrx_data           (xrx_data[1]),
    .xrx_frame0         (xrx_frame0[1]),
    .xtx_req_valid      (xtx_req_valid[1]),
    .xtx_req_axc        (xtx_req_axc[1]),
    .xtx_req_tag        (xtx_req_tag[1]),
    .xtx_req_frame0     (xtx_req_frame0[1]),
    .xtx_rsp_valid      (xtx_rsp_valid[1]),
    .xtx_rsp_tag        (xtx_rsp_tag[1]),
    .xtx_rsp_data       (xtx_rsp_data[1]),
    .cwrx_valid         (cwrx_valid[1]),
    .cwrx_kind          (cwrx_kind[1]),
    .cwrx_data          (cwrx_data[1]),
    .cwtx_cm_valid      (cwtx_cm_valid[1]),
    .cwtx_cm_data       (cwtx_cm_data[1]),
    .cwtx_cm_take       (cwtx_cm_take[1]),
    .cwtx_vendor_valid  (cwtx_vendor_valid[1]),
    .cwtx_vendor_data   (cwtx_vendor_data[1]),
    .cwtx_vendor_take   (cwtx_vendor_take[1]),
    .tmr_strobe         (tmr_strobe),
    .tmr_block          (tmr_block),
    .tmr_bf             (tmr_bf),
    .tmr_hfn            (tmr_hfn),
    .tmr_bfn            (tmr_bfn),
    .tmr_running        (tmr_running),
    .tmr_tx_strobe      (tmr_tx_strobe[1]),
    .tmr_tx_block       (tmr_tx_block[1]),
    .tmr_tx_bf          (tmr_tx_bf[1]),
    .tmr_tx_hfn         (tmr_tx_hfn[1]),
    .tmr_tx_bfn         (tmr_tx_bfn[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .cfg_irq            (cfg_irq[1]),
    .cfg_tx_frame_state (cfg_tx_frame_state[1]),
    .axc_limit          (AXC_LIMIT),
    .scan_in            (scan_in[21:14]),
    .scan_out           (scan_out[21:14]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  cpri_port u_port2 (
    .lane_clk           (lane2_clk),
    .lane_rst_n         (lane2_rst_n),
    .serdes_rx_block    (serdes2_rx_block),
    .serdes_rx_lock     (serdes2_rx_lock),
    .serdes_rx_phase    (serdes2_rx_phase),
    .serdes_tx_block    (serdes2_tx_block),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .xrx_valid          (xrx_valid[2]),
    .xrx_axc            (xrx_axc[2]),
    .xrx_data           (xrx_data[2]),
    .xrx_frame0         (xrx_frame0[2]),
    .xtx_req_valid      (xtx_req_valid[2]),
    .xtx_req_axc        (xtx_req_axc[2]),
    .xtx_req_tag        (xtx_req_tag[2]),
    .xtx_req_frame0     (xtx_req_frame0[2]),
    .xtx_rsp_valid      (xtx_rsp_valid[2]),
    .xtx_rsp_tag        (xtx_rsp_tag[2]),
    .xtx_rsp_data       (xtx_rsp_data[2]),
    .cwrx_valid         (cwrx_valid[2]),
    .cwrx_kind          (cwrx_kind[2]),
    .cwrx_data          (cwrx_data[2]),
    .cwtx_cm_valid      (cwtx_cm_valid[2]),
    .cwtx_cm_data       (cwtx_cm_data[2]),
    .cwtx_cm_take       (cwtx_cm_take[2]),
    .cwtx_vendor_valid  (cwtx_vendor_valid[2]),
    .cwtx_vendor_data   (cwtx_vendor_data[2]),
    .cwtx_vendor_take   (cwtx_vendor_take[2]),
    .tmr_strobe         (tmr_strobe),
    .tmr_block          (tmr_block),
    .tmr_bf             (tmr_bf),
    .tmr_hfn            (tmr_hfn),
    .tmr_bfn            (tmr_bfn),
    .tmr_running        (tmr_running),
    .tmr_tx_strobe      (tmr_tx_strobe[2]),
    .tmr_tx_block       (tmr_tx_block[2]),
    .tmr_tx_bf          (tmr_tx_bf[2]),
    .tmr_tx_hfn         (tmr_tx_hfn[2]),
    .tmr_tx_bfn         (tmr_tx_bfn[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .cfg_irq            (cfg_irq[2]),
    .cfg_tx_frame_state (cfg_tx_frame_state[2]),
    .axc_limit          (AXC_LIMIT),
    .scan_in            (scan_in[29:22]),
    .scan_out           (scan_out[29:22]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  cpri_port u_port3 (
    .lane_clk           (lane3_clk),
    .lane_rst_n         (lane3_rst_n),
    .serdes_rx_block    (serdes3_rx_block),
    .serdes_rx_lock     (serdes3_rx_lock),
    .serdes_rx_phase    (serdes3_rx_phase),
    .serdes_tx_block    (serdes3_tx_block),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .xrx_valid          (xrx_valid[3]),
    .xrx_axc            (xrx_axc[3]),
    .xrx_data           (xrx_data[3]),
    .xrx_frame0         (xrx_frame0[3]),
    .xtx_req_valid      (xtx_req_valid[3]),
    .xtx_req_axc        (xtx_req_axc[3]),
    .xtx_req_tag        (xtx_req_tag[3]),
    .xtx_req_frame0     (xtx_req_frame0[3]),
    .xtx_rsp_valid      (xtx_rsp_valid[3]),
    .xtx_rsp_tag        (xtx_rsp_tag[3]),
    .xtx_rsp_data       (xtx_rsp_data[3]),
    .cwrx_valid         (cwrx_valid[3]),
    .cwrx_kind          (cwrx_kind[3]),
    .cwrx_data          (cwrx_data[3]),
    .cwtx_cm_valid      (cwtx_cm_valid[3]),
    .cwtx_cm_data       (cwtx_cm_data[3]),
    .cwtx_cm_take       (cwtx_cm_take[3]),
    .cwtx_vendor_valid  (cwtx_vendor_valid[3]),
    .cwtx_vendor_data   (cwtx_vendor_data[3]),
    .cwtx_vendor_take   (cwtx_vendor_take[3]),
    .tmr_strobe         (tmr_strobe),
    .tmr_block          (tmr_block),
    .tmr_bf             (tmr_bf),
    .tmr_hfn            (tmr_hfn),
    .tmr_bfn            (tmr_bfn),
    .tmr_running        (tmr_running),
    .tmr_tx_strobe      (tmr_tx_strobe[3]),
    .tmr_tx_block       (tmr_tx_block[3]),
    .tmr_tx_bf          (tmr_tx_bf[3]),
    .tmr_tx_hfn         (tmr_tx_hfn[3]),
    .tmr_tx_bfn         (tmr_tx_bfn[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .cfg_irq            (cfg_irq[3]),
    .cfg_tx_frame_state (cfg_tx_frame_state[3]),
    .axc_limit          (AXC_LIMIT),
    .scan_in            (scan_in[37:30]),
    .scan_out           (scan_out[37:30]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

endmodule
