// CPRI link port

module cpri_port (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [65:0] serdes_rx_block,
  input  logic        serdes_rx_lock,
  input  logic [5:0]  serdes_rx_phase,
  output logic [65:0] serdes_tx_block,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        xrx_valid,
  output logic [5:0]  xrx_axc,
  output logic [31:0] xrx_data,
  output logic        xrx_frame0,
  output logic        xtx_req_valid,
  output logic [5:0]  xtx_req_axc,
  output logic [3:0]  xtx_req_tag,
  output logic        xtx_req_frame0,
  input  logic        xtx_rsp_valid,
  input  logic [3:0]  xtx_rsp_tag,
  input  logic [31:0] xtx_rsp_data,
  output logic        cwrx_valid,
  output logic [1:0]  cwrx_kind,
  output logic [31:0] cwrx_data,
  input  logic        cwtx_cm_valid,
  input  logic [31:0] cwtx_cm_data,
  output logic        cwtx_cm_take,
  input  logic        cwtx_vendor_valid,
  input  logic [31:0] cwtx_vendor_data,
  output logic        cwtx_vendor_take,
  input  logic        tmr_strobe,
  input  logic [6:0]  tmr_block,
  input  logic [7:0]  tmr_bf,
  // The receive alignment takes its position from block and X alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  tmr_hfn,
  input  logic [11:0] tmr_bfn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tmr_running,
  input  logic        tmr_tx_strobe,
  input  logic [6:0]  tmr_tx_block,
  input  logic [7:0]  tmr_tx_bf,
  input  logic [7:0]  tmr_tx_hfn,
  input  logic [11:0] tmr_tx_bfn,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic        cfg_tx_frame_state,
  input  logic [6:0]  axc_limit,
  // Scan chains are stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode
);

  localparam logic [1:0] RX_FRAME_SYNC = 2'd3;
  localparam logic [1:0] TX_FRAME_TX = 2'd2;

  // Resets
  logic        core_rst_sync_n;
  logic        lane_rst_sync_n;
  logic        core_rst_lane_raw_n;
  logic        core_rst_lane_n;
  logic        core_rst_lane_late_n;

  // Core edge input registers
  logic        in_rsp_valid;
  logic [3:0]  in_rsp_tag;
  logic [31:0] in_rsp_data;
  logic        in_cm_valid;
  logic [31:0] in_cm_data;
  logic        in_vendor_valid;
  logic [31:0] in_vendor_data;
  logic        in_strobe;
  logic [6:0]  in_block;
  logic [7:0]  in_bf;
  logic        in_running;
  logic        in_tx_strobe;
  logic [6:0]  in_tx_block;
  logic [7:0]  in_tx_bf;
  logic [7:0]  in_tx_hfn;
  logic [11:0] in_tx_bfn;
  logic        in_cfg_valid;
  logic        in_cfg_write;
  logic [9:0]  in_cfg_addr;
  logic [31:0] in_cfg_wdata;
  logic [6:0]  in_axc_limit;

  // Core edge output registers
  logic        out_xrx_valid;
  logic        out_req_valid;
  logic        out_cwrx_valid;
  logic        out_cm_take;
  logic        out_vendor_take;
  logic        out_cfg_rvalid;

  // Lane side
  logic        lane_rx_lock_pin;
  logic [3:0]  lane_ctrl;
  logic [65:0] rx_block;
  logic        rx_lock;
  logic [63:0] prbs_payload;
  logic        prbs_advance;
  logic        check_valid;
  logic [63:0] check_payload;
  logic        block_lock;
  logic [6:0]  bit_slip;
  logic        blk_valid;
  logic [65:0] blk_data;
  logic        hfs_seen;
  logic [7:0]  seen_hfn;
  logic [11:0] seen_bfn;
  logic        hfs_sent;
  logic [7:0]  sent_hfn;
  logic [11:0] sent_bfn;
  logic [1:0]  tx_state_lane;
  logic        underrun;
  logic        rx_overflow;
  logic        lane_fifo_toggle;
  logic        txf_valid;
  logic [64:0] txf_data;
  logic [4:0]  txf_level;
  logic        txf_pop;
  logic        txf_tag;
  logic        lane_word_sent;
  logic        lane_word_dropped;
  logic        lane_report_open;
  logic [1:0]  report_hold;
  logic [1:0]  report_toggle;

  // Status crossed into the core
  logic [11:0] status_sync;
  logic [11:0] status_last;
  logic [11:0] status_stable;
  logic        core_block_lock;
  logic        core_rx_lock;
  logic        core_pin_lock;
  logic [6:0]  core_bit_slip;
  logic [1:0]  core_tx_state;

  // Core units
  logic        tx_on;
  logic        tx_frame;
  logic        loopback;
  logic        prbs;
  logic [7:0]  sync_t;
  logic [3:0]  frame_sync_t;
  logic [3:0]  k_mg;
  logic [8:0]  align_delay;
  logic        rxf_valid;
  logic [65:0] rxf_data;
  logic        rxf_pop;
  logic [1:0]  rx_state;
  logic        rx_synced;
  logic        rx_state_change;
  logic        word_valid;
  logic [14:0] word_pos;
  logic [7:0]  word_hfn;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] word_bfn;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] word_data;
  logic        cw_valid;
  logic [1:0]  cw_kind;
  logic [31:0] cw_data;
  logic        aligned_valid;
  logic [6:0]  aligned_block;
  logic        aligned_frame0;
  logic [63:0] aligned_data;
  logic        aligned_restart;
  logic        rx_align_error;
  logic [31:0] align_pos;
  logic        xrx_valid_int;
  logic [5:0]  xrx_axc_int;
  logic [31:0] xrx_data_int;
  logic        xrx_frame0_int;
  logic        rx_map_error;
  logic        tx_map_error;
  logic        rx_map_valid;
  logic        tx_map_valid;
  logic        map_write;
  logic [5:0]  map_index;
  logic [27:0] map_wdata;
  logic        rx_map_done;
  logic [27:0] rx_map_rdata;
  logic        tx_map_done;
  logic [27:0] tx_map_rdata;
  logic        req_valid;
  logic [5:0]  req_axc;
  logic [3:0]  req_tag;
  logic        req_frame0;
  logic        pack_wr_valid;
  logic [8:0]  pack_wr_pos;
  logic [63:0] pack_wr_data;
  logic        pack_wr_ready;
  logic        rd_req;
  logic        rd_load;
  logic [8:0]  rd_pos;
  logic        rd_check;
  logic [63:0] rd_data;
  logic        tx_align_error;
  logic        cm_take;
  logic        vendor_take;
  logic        framer_valid;
  logic [64:0] framer_data;
  logic        framer_tag;
  logic        framer_full;
  logic        framer_overflow;
  logic [3:0]  report_sync;
  logic [3:0]  report_core;
  logic [2:0]  report_last;
  logic        word_sent;
  logic        word_dropped;
  logic        lane_fifo_error;
  logic        txf_ready;
  logic        fifo_error;
  logic        prbs_clear;
  logic [31:0] prbs_errors;
  logic        prbs_error_event;
  logic        rtd_valid;
  logic [31:0] rtd;
  logic        cfg_rvalid_int;
  logic [31:0] cfg_rdata_int;
  logic        cfg_irq_int;
  logic        tx_frame_state;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n)
  );

  reset_sync u_core_reset_lane (
    .clk       (lane_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_lane_raw_n)
  );

  // The lane transmitter takes the core reset as data, so it is synchronized on assertion too.
  sync_bits #(.WIDTH(1)) u_core_reset_lane_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (core_rst_lane_raw_n),
    .q     (core_rst_lane_n)
  );

  // Capture the core inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      in_rsp_valid    <= 1'b0;
      in_cm_valid     <= 1'b0;
      in_vendor_valid <= 1'b0;
      in_strobe       <= 1'b0;
      in_running      <= 1'b0;
      in_tx_strobe    <= 1'b0;
      in_cfg_valid    <= 1'b0;
      in_axc_limit    <= 7'd0;
    end else begin
      in_rsp_valid    <= xtx_rsp_valid;
      in_cm_valid     <= cwtx_cm_valid;
      in_vendor_valid <= cwtx_vendor_valid;
      in_strobe       <= tmr_strobe;
      in_running      <= tmr_running;
      in_tx_strobe    <= tmr_tx_strobe;
      in_cfg_valid    <= cfg_valid;
      in_axc_limit    <= axc_limit;
    end
  end

  always_ff @(posedge core_clk) begin
    in_rsp_tag     <= xtx_rsp_tag;
    in_rsp_data    <= xtx_rsp_data;
    in_cm_data     <= cwtx_cm_data;
    in_vendor_data <= cwtx_vendor_data;
    in_block       <= tmr_block;
    in_bf          <= tmr_bf;
    in_tx_block    <= tmr_tx_block;
    in_tx_bf       <= tmr_tx_bf;
    in_tx_hfn      <= tmr_tx_hfn;
    in_tx_bfn      <= tmr_tx_bfn;
    in_cfg_write   <= cfg_write;
    in_cfg_addr    <= cfg_addr;
    in_cfg_wdata   <= cfg_wdata;
  end

  // Register the core outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      out_xrx_valid      <= 1'b0;
      xrx_axc            <= 6'd0;
      xrx_data           <= 32'd0;
      xrx_frame0         <= 1'b0;
      out_req_valid      <= 1'b0;
      xtx_req_axc        <= 6'd0;
      xtx_req_tag        <= 4'd0;
      xtx_req_frame0     <= 1'b0;
      out_cwrx_valid     <= 1'b0;
      cwrx_kind          <= 2'd0;
      cwrx_data          <= 32'd0;
      out_cm_take        <= 1'b0;
      out_vendor_take    <= 1'b0;
      out_cfg_rvalid     <= 1'b0;
      cfg_rdata          <= 32'd0;
      cfg_irq            <= 1'b0;
      cfg_tx_frame_state <= 1'b0;
    end else begin
      out_xrx_valid      <= xrx_valid_int;
      xrx_axc            <= xrx_axc_int;
      xrx_data           <= xrx_data_int;
      xrx_frame0         <= xrx_frame0_int;
      out_req_valid      <= req_valid;
      xtx_req_axc        <= req_axc;
      xtx_req_tag        <= req_tag;
      xtx_req_frame0     <= req_frame0;
      out_cwrx_valid     <= cw_valid;
      cwrx_kind          <= cw_kind;
      cwrx_data          <= cw_data;
      out_cm_take        <= cm_take;
      out_vendor_take    <= vendor_take;
      out_cfg_rvalid     <= cfg_rvalid_int;
      cfg_rdata          <= cfg_rdata_int;
      cfg_irq            <= cfg_irq_int;
      cfg_tx_frame_state <= tx_frame_state;
    end
  end

  // Gate every outgoing valid with the raw reset so that no transfer completes once it is asserted
  assign xrx_valid        = out_xrx_valid & core_rst_n;
  assign xtx_req_valid    = out_req_valid & core_rst_n;
  assign cwrx_valid       = out_cwrx_valid & core_rst_n;
  assign cwtx_cm_take     = out_cm_take & core_rst_n;
  assign cwtx_vendor_take = out_vendor_take & core_rst_n;
  assign cfg_rvalid       = out_cfg_rvalid & core_rst_n;

  assign scan_out = 8'd0;

  // Cross the port controls into the lane domain
  sync_bits #(.WIDTH(4)) u_ctrl_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_sync_n),
    .d     ({prbs, loopback, tx_frame, tx_on}),
    .q     (lane_ctrl)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_sync_n) begin
      lane_rx_lock_pin <= 1'b0;
    end else begin
      lane_rx_lock_pin <= serdes_rx_lock;
    end
  end

  // Lane units
  lane_test u_lane_test (
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_sync_n),
    .handshake_rst_n  (core_rst_lane_n),
    .loopback         (lane_ctrl[2]),
    .prbs_mode        (lane_ctrl[3]),
    .pin_rx_block     (serdes_rx_block),
    .pin_rx_lock      (serdes_rx_lock),
    .tx_block         (serdes_tx_block),
    .rx_block         (rx_block),
    .rx_lock          (rx_lock),
    .prbs_payload     (prbs_payload),
    .prbs_advance     (prbs_advance),
    .check_valid      (check_valid),
    .check_payload    (check_payload),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .prbs_clear       (prbs_clear),
    .prbs_errors      (prbs_errors),
    .prbs_error_event (prbs_error_event)
  );

  lane_rx u_lane_rx (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_sync_n),
    .rx_block      (rx_block),
    .rx_lock       (rx_lock),
    .prbs_mode     (lane_ctrl[3]),
    .block_lock    (block_lock),
    .bit_slip      (bit_slip),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .hfs_seen      (hfs_seen),
    .hfs_hfn       (seen_hfn),
    .hfs_bfn       (seen_bfn),
    .check_valid   (check_valid),
    .check_payload (check_payload)
  );

  lane_tx u_lane_tx (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_sync_n),
    .tx_on           (lane_ctrl[0]),
    .tx_frame        (lane_ctrl[1]),
    .prbs_mode       (lane_ctrl[3]),
    .core_rst_sync_n (core_rst_lane_n),
    .fifo_valid      (txf_valid),
    .fifo_data       (txf_data),
    .fifo_tag        (txf_tag),
    .fifo_level      (txf_level),
    .fifo_pop        (txf_pop),
    .prbs_payload    (prbs_payload),
    .prbs_advance    (prbs_advance),
    .tx_block        (serdes_tx_block),
    .tx_state        (tx_state_lane),
    .hfs_sent        (hfs_sent),
    .hfs_hfn         (sent_hfn),
    .hfs_bfn         (sent_bfn),
    .underrun        (underrun),
    .word_sent       (lane_word_sent),
    .word_dropped    (lane_word_dropped),
    .report_open     (lane_report_open)
  );

  delay_capture u_delay_capture (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_sync_n),
    .handshake_rst_n (core_rst_lane_n),
    .tx_framing (tx_state_lane == TX_FRAME_TX),
    .hfs_sent   (hfs_sent),
    .sent_hfn   (sent_hfn),
    .sent_bfn   (sent_bfn),
    .hfs_seen   (hfs_seen),
    .seen_hfn   (seen_hfn),
    .seen_bfn   (seen_bfn),
    .bit_slip   (bit_slip),
    .rx_phase   (serdes_rx_phase),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .tmr_strobe (in_strobe),
    .tmr_block  (in_block),
    .tmr_bf     (in_bf),
    .tmr_running (in_running),
    .rtd_valid  (rtd_valid),
    .rtd        (rtd)
  );

  // The FIFOs take the raw resets and synchronize them on each side
  rx_fifo u_rx_fifo (
    .lane_clk    (lane_clk),
    .core_clk    (core_clk),
    .lane_rst_n  (lane_rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .wr_valid    (blk_valid),
    .wr_data     (blk_data),
    .wr_overflow (rx_overflow),
    .rd_valid    (rxf_valid),
    .rd_data     (rxf_data),
    .rd_pop      (rxf_pop)
  );

  tx_fifo u_tx_fifo (
    .lane_clk   (lane_clk),
    .core_clk   (core_clk),
    .lane_rst_n (lane_rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .wr_valid   (framer_valid),
    .wr_data    ({framer_tag, framer_data}),
    .wr_full    (framer_full),
    .rd_valid   (txf_valid),
    .rd_data    ({txf_tag, txf_data}),
    .rd_level   (txf_level),
    .rd_pop     (txf_pop)
  );

  // Report word blocks sent and dropped, and the lane FIFO errors, by toggles
  // The toggles are cleared by the core reset alone, so that a lane reset loses no report of a block
  // that the SerDes took. The core takes them only while report_hold[1] is set. That flag falls two
  // lane cycles after a lane reset stops the reports, and a lane cycle before a core reset clears the
  // toggles, so the core sees the last report before the flag and never sees the clearing.
  always_ff @(posedge lane_clk) begin
    core_rst_lane_late_n <= core_rst_lane_n;
  end

  always_ff @(posedge lane_clk) begin
    if (!core_rst_lane_n) begin
      report_hold <= 2'd0;
    end else begin
      report_hold <= {report_hold[0], lane_report_open};
    end
  end

  // Drop FIFO errors once the core reset arrives. The lane transmitter drops an underrun a cycle
  // earlier, and the two together cover an underrun caused by the core reset emptying the FIFO two
  // lane cycles before it arrives.
  always_ff @(posedge lane_clk) begin
    if (!core_rst_lane_late_n) begin
      report_toggle    <= 2'd0;
      lane_fifo_toggle <= 1'b0;
    end else begin
      report_toggle <= report_toggle ^ {lane_word_dropped, lane_word_sent};
      if (core_rst_lane_n && (rx_overflow || underrun)) begin
        lane_fifo_toggle <= !lane_fifo_toggle;
      end
    end
  end

  // Follow the toggles through either reset. The synchronizer and its followers are never cleared,
  // so that a toggle left odd by earlier events never reads as a new one.
  sync_bits #(.WIDTH(4)) u_report_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({report_hold[1], lane_fifo_toggle, report_toggle}),
    .q     (report_sync)
  );

  always_ff @(posedge core_clk) begin
    report_core <= report_sync;
    report_last <= report_core[2:0];
  end

  assign txf_ready       = report_core[3];
  assign word_sent       = txf_ready && (report_core[0] != report_last[0]);
  assign word_dropped    = txf_ready && (report_core[1] != report_last[1]);
  assign lane_fifo_error = txf_ready && (report_core[2] != report_last[2]);

  // Cross the lane status into the core domain
  sync_bits #(.WIDTH(12)) u_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({lane_rx_lock_pin, rx_lock, block_lock, bit_slip, tx_state_lane}),
    .q     (status_sync)
  );

  // Accept a status value only once two samples agree
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      status_last   <= 12'd0;
      status_stable <= 12'd0;
    end else begin
      status_last <= status_sync;
      if (status_sync == status_last) begin
        status_stable <= status_sync;
      end
    end
  end

  assign {core_pin_lock, core_rx_lock, core_block_lock, core_bit_slip, core_tx_state} = status_stable;
  assign fifo_error = lane_fifo_error || framer_overflow;

  // Receive core units
  deframer u_deframer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .fifo_valid   (rxf_valid),
    .fifo_data    (rxf_data),
    .fifo_pop     (rxf_pop),
    .block_lock   (core_block_lock),
    .serdes_lock  (core_rx_lock),
    .sync_t       (sync_t),
    .frame_sync_t (frame_sync_t),
    .k_mg         (k_mg),
    .rx_state     (rx_state),
    .state_change (rx_state_change),
    .word_valid   (word_valid),
    .word_pos     (word_pos),
    .word_hfn     (word_hfn),
    .word_bfn     (word_bfn),
    .word_data    (word_data),
    .cw_valid     (cw_valid),
    .cw_kind      (cw_kind),
    .cw_data      (cw_data)
  );

  assign rx_synced = (rx_state == RX_FRAME_SYNC);

  rx_align u_rx_align (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .word_valid  (word_valid),
    .word_pos    (word_pos),
    .word_hfn    (word_hfn),
    .word_data   (word_data),
    .tmr_strobe  (in_strobe),
    .tmr_block   (in_block),
    .tmr_bf      (in_bf),
    .tmr_running (in_running),
    .align_delay (align_delay),
    .rx_sync     (rx_synced),
    .out_valid   (aligned_valid),
    .out_block   (aligned_block),
    .out_frame0  (aligned_frame0),
    .out_data    (aligned_data),
    .out_restart (aligned_restart),
    .align_error (rx_align_error),
    .align_pos   (align_pos)
  );

  unpacker u_unpacker (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .in_valid   (aligned_valid),
    .in_block   (aligned_block),
    .in_frame0  (aligned_frame0),
    .in_data    (aligned_data),
    .in_restart (aligned_restart),
    .axc_limit  (in_axc_limit),
    .map_valid  (rx_map_valid),
    .map_write  (map_write),
    .map_index  (map_index),
    .map_wdata  (map_wdata),
    .map_done   (rx_map_done),
    .map_rdata  (rx_map_rdata),
    .xrx_valid  (xrx_valid_int),
    .xrx_axc    (xrx_axc_int),
    .xrx_data   (xrx_data_int),
    .xrx_frame0 (xrx_frame0_int),
    .map_error  (rx_map_error)
  );

  // Transmit core units
  packer u_packer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .enable     (tx_frame),
    .tmr_strobe (in_tx_strobe),
    .tmr_block  (in_tx_block),
    .tmr_bf     (in_tx_bf),
    .axc_limit  (in_axc_limit),
    .map_valid  (tx_map_valid),
    .map_write  (map_write),
    .map_index  (map_index),
    .map_wdata  (map_wdata),
    .map_done   (tx_map_done),
    .map_rdata  (tx_map_rdata),
    .req_valid  (req_valid),
    .req_axc    (req_axc),
    .req_tag    (req_tag),
    .req_frame0 (req_frame0),
    .rsp_valid  (in_rsp_valid),
    .rsp_tag    (in_rsp_tag),
    .rsp_data   (in_rsp_data),
    .wr_valid   (pack_wr_valid),
    .wr_pos     (pack_wr_pos),
    .wr_data    (pack_wr_data),
    .wr_ready   (pack_wr_ready),
    .map_error  (tx_map_error)
  );

  tx_align u_tx_align (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .wr_valid    (pack_wr_valid),
    .wr_pos      (pack_wr_pos),
    .wr_data     (pack_wr_data),
    .wr_ready    (pack_wr_ready),
    .rd_req      (rd_req),
    .rd_load     (rd_load),
    .rd_pos      (rd_pos),
    .rd_check    (rd_check),
    .rd_data     (rd_data),
    .align_error (tx_align_error)
  );

  framer u_framer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tx_frame      (tx_frame),
    .tmr_strobe    (in_tx_strobe),
    .tmr_block     (in_tx_block),
    .tmr_bf        (in_tx_bf),
    .tmr_hfn       (in_tx_hfn),
    .tmr_bfn       (in_tx_bfn),
    .cm_valid      (in_cm_valid),
    .cm_data       (in_cm_data),
    .cm_take       (cm_take),
    .vendor_valid  (in_vendor_valid),
    .vendor_data   (in_vendor_data),
    .vendor_take   (vendor_take),
    .word_sent     (word_sent),
    .word_dropped  (word_dropped),
    .fifo_ready    (txf_ready),
    .rd_req        (rd_req),
    .rd_load       (rd_load),
    .rd_pos        (rd_pos),
    .rd_check      (rd_check),
    .rd_data       (rd_data),
    .fifo_valid    (framer_valid),
    .fifo_data     (framer_data),
    .fifo_tag      (framer_tag),
    .fifo_full     (framer_full),
    .fifo_overflow (framer_overflow)
  );

  port_regs u_port_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg_valid       (in_cfg_valid),
    .cfg_write       (in_cfg_write),
    .cfg_addr        (in_cfg_addr),
    .cfg_wdata       (in_cfg_wdata),
    .cfg_rvalid      (cfg_rvalid_int),
    .cfg_rdata       (cfg_rdata_int),
    .cfg_irq         (cfg_irq_int),
    .tx_on           (tx_on),
    .tx_frame        (tx_frame),
    .loopback        (loopback),
    .prbs            (prbs),
    .sync_t          (sync_t),
    .frame_sync_t    (frame_sync_t),
    .k_mg            (k_mg),
    .align_delay     (align_delay),
    .rx_state        (rx_state),
    .tx_state        (core_tx_state),
    .block_lock      (core_block_lock),
    .serdes_lock     (core_pin_lock),
    .bit_slip        (core_bit_slip),
    .rx_state_change (rx_state_change),
    .tx_map_error    (tx_map_error),
    .rx_map_error    (rx_map_error),
    .rx_align_error  (rx_align_error),
    .tx_align_error  (tx_align_error),
    .fifo_error      (fifo_error),
    .prbs_error      (prbs_error_event),
    .rtd_valid       (rtd_valid),
    .rtd             (rtd),
    .align_pos       (align_pos),
    .prbs_errors     (prbs_errors),
    .prbs_clear      (prbs_clear),
    .rx_map_valid    (rx_map_valid),
    .tx_map_valid    (tx_map_valid),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_wdata       (map_wdata),
    .rx_map_done     (rx_map_done),
    .rx_map_rdata    (rx_map_rdata),
    .tx_map_done     (tx_map_done),
    .tx_map_rdata    (tx_map_rdata),
    .tx_frame_state  (tx_frame_state)
  );

endmodule
