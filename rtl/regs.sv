// Register interface

module regs #(
  parameter int NUM_AXC = 32
) (
  // register clock domain
  input  logic             axil_clk,
  input  logic             axil_rst_n,
  input  logic             axil_rst_in_n,
  input  logic             core_rst_in_n,
  input  logic             test_mode,

  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  // The byte offset within a 32-bit register is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             irq,

  // core clock domain
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             event_tx_underflow,
  input  logic             event_rx_overflow,
  input  logic             event_drop,
  input  logic             event_cm_overflow,
  input  logic             event_vendor_overflow,

  output logic             timer_enable,
  output logic [11:0]      timer_bfn,
  output logic [3:0]       advance_write,
  input  logic [3:0][14:0] tx_advance,
  input  logic             timer_running,
  input  logic [6:0]       timer_block,
  input  logic [7:0]       timer_bf,
  input  logic [7:0]       timer_hfn,

  input  logic [31:0]      drop_count,
  output logic             drop_clear,

  output logic             ctx_valid,
  output logic             ctx_write,
  output logic [9:0]       ctx_addr,
  output logic [31:0]      ctx_wdata,
  input  logic             ctx_rvalid,
  input  logic [31:0]      ctx_rdata,

  output logic [31:0]      write_data,
  output logic [3:0]       vendor_tx_push,
  input  logic [3:0]       vendor_tx_full,
  input  logic [3:0]       vendor_rx_valid,
  input  logic [3:0][31:0] vendor_rx_data,
  output logic [3:0]       vendor_rx_pop,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_irq
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] BUS_IDLE = 2'd0;
  localparam logic [1:0] BUS_WAIT = 2'd1;
  localparam logic [1:0] BUS_BRESP = 2'd2;
  localparam logic [1:0] BUS_RRESP = 2'd3;

  localparam logic [2:0] EXEC_IDLE = 3'd0;
  localparam logic [2:0] EXEC_DECODE = 3'd1;
  localparam logic [2:0] EXEC_ACCESS = 3'd2;
  localparam logic [2:0] EXEC_WAIT_CTX = 3'd3;
  localparam logic [2:0] EXEC_WAIT_PORT = 3'd4;
  localparam logic [2:0] EXEC_DONE = 3'd5;

  localparam logic [1:0] TARGET_NONE = 2'd0;
  localparam logic [1:0] TARGET_ENGINE = 2'd1;
  localparam logic [1:0] TARGET_CTX = 2'd2;
  localparam logic [1:0] TARGET_PORT = 2'd3;

  localparam logic [31:0] ENGINE_ID = 32'h43505249;
  localparam logic [7:0] AXC_COUNT = 8'(NUM_AXC);

  // Reset the toggle pair as a unit from either reset pin, so that neither
  // side sees a stale toggle level after the other side alone was reset.
  logic link_rst_in_n;
  logic link_axil_rst_n;
  logic link_core_rst_n;
  logic link_axil_up;
  logic link_core_up;
  logic [4:0] link_core_hold;
  logic link_core_open;

  assign link_rst_in_n = axil_rst_in_n & core_rst_in_n;

  reset_sync u_link_axil_reset (
    .clk       (axil_clk),
    .rst_n_in  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (link_axil_rst_n)
  );

  reset_sync u_link_core_reset (
    .clk       (core_clk),
    .rst_n_in  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_rst_n)
  );

  // The raw link reset gates only the readies at the pins. Every decision and toggle takes it
  // through two more flops, assertion included, because registers that sample a raw assertion can
  // see it at different edges. The core's toggles then clear only after the register side has seen
  // the link go down.
  sync_bits #(.WIDTH(1)) u_link_axil_sync (
    .clk   (axil_clk),
    .rst_n (1'b1),
    .d     (link_axil_rst_n),
    .q     (link_axil_up)
  );

  sync_bits #(.WIDTH(1)) u_link_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_core_rst_n),
    .q     (link_core_up)
  );

  // Hold the core side down five cycles longer on release. After a link reset pulse of a few
  // nanoseconds the core side would otherwise sample the request toggle before the register side
  // has cleared it, and repeat the last access.
  always_ff @(posedge core_clk) begin
    if (!link_core_up) begin
      link_core_hold <= '0;
    end else begin
      link_core_hold <= {link_core_hold[3:0], 1'b1};
    end
  end

  assign link_core_open = link_core_up & link_core_hold[4];

  // AXI4-Lite side

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:2] ar_addr;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  logic [1:0]  bus_state;
  logic        prefer_write;
  logic        write_waiting;
  logic        read_waiting;
  logic        pick_write;
  logic        pick_read;
  logic        take_write;
  logic        take_read;
  logic        cut_write;
  logic        cut_read;
  logic        bad_strobe;

  logic        req_toggle;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_at_axil;
  logic        bus_write;

  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        b_done;
  logic        r_done;

  logic [31:0] rsp_rdata;
  logic [1:0]  rsp_resp;

  // Gate the readies with the link reset, which follows both reset pins, and
  // the responses with the register reset.
  assign s_axil_awready = awready_q & link_axil_rst_n;
  assign s_axil_wready = wready_q & link_axil_rst_n;
  assign s_axil_arready = arready_q & link_axil_rst_n;
  assign s_axil_bvalid = bvalid_q & axil_rst_n;
  assign s_axil_rvalid = rvalid_q & axil_rst_n;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept = s_axil_wvalid & s_axil_wready;
  assign ar_accept = s_axil_arvalid & s_axil_arready;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  // pick alternately when both kinds wait
  assign write_waiting = aw_held & w_held;
  assign read_waiting = ar_held;
  assign pick_write = write_waiting & (~read_waiting | prefer_write);
  assign pick_read = read_waiting & (~write_waiting | ~prefer_write);
  assign take_write = (bus_state == BUS_IDLE) & link_axil_up & pick_write;
  assign take_read = (bus_state == BUS_IDLE) & link_axil_up & pick_read;

  // An access accepted at the pins but not yet issued when the core is reset is answered SLVERR,
  // rather than carried out once the core comes back.
  assign cut_write = (bus_state == BUS_IDLE) & ~link_axil_up & pick_write;
  assign cut_read = (bus_state == BUS_IDLE) & ~link_axil_up & pick_read;
  assign bad_strobe = (w_strb != 4'b1111);

  assign aw_held_next = (aw_held & ~(take_write | cut_write)) | aw_accept;
  assign w_held_next = (w_held & ~(take_write | cut_write)) | w_accept;
  assign ar_held_next = (ar_held & ~(take_read | cut_read)) | ar_accept;

  // hold one address and one data beat of each kind
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      ar_held   <= ar_held_next;
      awready_q <= ~aw_held_next & link_axil_up;
      wready_q  <= ~w_held_next & link_axil_up;
      arready_q <= ~ar_held_next & link_axil_up;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_accept) begin
      aw_addr <= s_axil_awaddr[15:2];
    end
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_accept) begin
      ar_addr <= s_axil_araddr[15:2];
    end
  end

  // issue, wait and answer one transaction at a time
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      bus_state    <= BUS_IDLE;
      prefer_write <= 1'b0;
      bus_write    <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
      rvalid_q     <= 1'b0;
      rdata_q      <= '0;
      rresp_q      <= RESP_OKAY;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (take_write) begin
            prefer_write <= 1'b0;
            bus_write    <= 1'b1;
            if (bad_strobe) begin
              bus_state <= BUS_BRESP;
              bvalid_q  <= 1'b1;
              bresp_q   <= RESP_SLVERR;
            end else begin
              bus_state <= BUS_WAIT;
            end
          end else if (take_read) begin
            prefer_write <= 1'b1;
            bus_write    <= 1'b0;
            bus_state    <= BUS_WAIT;
          end else if (cut_write) begin
            prefer_write <= 1'b0;
            bus_write    <= 1'b1;
            bus_state    <= BUS_BRESP;
            bvalid_q     <= 1'b1;
            bresp_q      <= RESP_SLVERR;
          end else if (cut_read) begin
            prefer_write <= 1'b1;
            bus_write    <= 1'b0;
            bus_state    <= BUS_RRESP;
            rvalid_q     <= 1'b1;
            rdata_q      <= '0;
            rresp_q      <= RESP_SLVERR;
          end
        end
        BUS_WAIT: begin
          if (!link_axil_up) begin
            // The core was reset with this request in flight, so it will
            // never be answered from there.
            if (bus_write) begin
              bus_state <= BUS_BRESP;
              bvalid_q  <= 1'b1;
              bresp_q   <= RESP_SLVERR;
            end else begin
              bus_state <= BUS_RRESP;
              rvalid_q  <= 1'b1;
              rdata_q   <= '0;
              rresp_q   <= RESP_SLVERR;
            end
          end else if (ack_at_axil == req_toggle) begin
            if (bus_write) begin
              bus_state <= BUS_BRESP;
              bvalid_q  <= 1'b1;
              bresp_q   <= rsp_resp;
            end else begin
              bus_state <= BUS_RRESP;
              rvalid_q  <= 1'b1;
              rdata_q   <= rsp_rdata;
              rresp_q   <= rsp_resp;
            end
          end
        end
        BUS_BRESP: begin
          if (b_done) begin
            bus_state <= BUS_IDLE;
            bvalid_q  <= 1'b0;
          end
        end
        default: begin
          if (r_done) begin
            bus_state <= BUS_IDLE;
            rvalid_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  // toggle a request over to the core
  always_ff @(posedge axil_clk) begin
    if (!link_axil_up) begin
      req_toggle <= 1'b0;
    end else if ((take_write & ~bad_strobe) | take_read) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (take_write) begin
      req_write <= 1'b1;
      req_addr  <= aw_addr;
      req_wdata <= w_data;
    end else if (take_read) begin
      req_write <= 1'b0;
      req_addr  <= ar_addr;
      req_wdata <= '0;
    end
  end

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk   (axil_clk),
    .rst_n (link_axil_up),
    .d     (ack_toggle),
    .q     (ack_at_axil)
  );

  // Core side

  logic             req_at_core;
  logic             req_seen;
  logic [2:0]       exec_state;
  logic             cur_write;
  logic [15:2]      cur_addr;
  logic [31:0]      cur_wdata;
  logic [1:0]       target;
  logic [1:0]       target_port;
  logic [9:0]       word_index;
  logic             port_offset_used;
  logic             ctx_in_range;
  logic             engine_offset_used;

  logic [4:0]       irq_enable;
  logic [4:0]       engine_status;
  logic [4:0]       status_events;
  logic [4:0]       status_clear;
  logic             engine_irq;
  logic [3:0]       cfg_irq_q;
  logic [3:0]       cfg_rvalid_q;
  logic [31:0]      cfg_rdata_q;
  logic [31:0]      cfg_rdata_selected;
  logic             irq_core;
  logic             irq_at_axil;

  logic             engine_write;
  logic             engine_read;
  logic [31:0]      engine_rdata;
  logic [7:0]       engine_index;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (link_core_open),
    .d     (req_toggle),
    .q     (req_at_core)
  );

  // follow the request toggle
  always_ff @(posedge core_clk) begin
    if (!link_core_open) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if ((exec_state == EXEC_IDLE) && (req_at_core != req_seen)) begin
        req_seen <= req_at_core;
      end
      if (exec_state == EXEC_DONE) begin
        ack_toggle <= req_seen;
      end
    end
  end

  // decode the word address
  assign word_index = cur_addr[11:2];
  assign engine_index = cur_addr[9:2];
  assign engine_offset_used = (cur_addr[11:10] == 2'b00)
                            & ((engine_index <= 8'd12)
                             | ((engine_index >= 8'd16) & (engine_index <= 8'd24)));
  assign ctx_in_range = (cur_addr[11:4] < AXC_COUNT);
  assign port_offset_used = (word_index <= 10'd9)
                          | (word_index[9:6] == 4'b0100)
                          | (word_index[9:6] == 4'b1000);

  // execute one request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exec_state  <= EXEC_IDLE;
      cur_write   <= 1'b0;
      cur_addr    <= '0;
      cur_wdata   <= '0;
      target      <= TARGET_NONE;
      target_port <= 2'd0;
      ctx_valid   <= 1'b0;
      cfg_valid   <= 4'd0;
    end else begin
      ctx_valid <= 1'b0;
      cfg_valid <= 4'd0;
      case (exec_state)
        EXEC_IDLE: begin
          if (link_core_open && (req_at_core != req_seen)) begin
            exec_state <= EXEC_DECODE;
            cur_write  <= req_write;
            cur_addr   <= req_addr;
            cur_wdata  <= req_wdata;
          end
        end
        EXEC_DECODE: begin
          exec_state  <= EXEC_ACCESS;
          target_port <= cur_addr[13:12];
          if ((cur_addr[15:12] == 4'h0) && engine_offset_used) begin
            target <= TARGET_ENGINE;
          end else if ((cur_addr[15:12] == 4'h1) && ctx_in_range) begin
            target <= TARGET_CTX;
          end else if ((cur_addr[15:14] == 2'b01) && port_offset_used) begin
            target <= TARGET_PORT;
          end else begin
            target <= TARGET_NONE;
          end
        end
        EXEC_ACCESS: begin
          case (target)
            TARGET_ENGINE: begin
              exec_state <= EXEC_DONE;
            end
            TARGET_CTX: begin
              exec_state <= EXEC_WAIT_CTX;
              ctx_valid  <= 1'b1;
            end
            TARGET_PORT: begin
              exec_state             <= EXEC_WAIT_PORT;
              cfg_valid[target_port] <= 1'b1;
            end
            default: begin
              exec_state <= EXEC_DONE;
            end
          endcase
        end
        EXEC_WAIT_CTX: begin
          if (ctx_rvalid) begin
            exec_state <= EXEC_DONE;
          end
        end
        EXEC_WAIT_PORT: begin
          if (cfg_rvalid_q[target_port]) begin
            exec_state <= EXEC_DONE;
          end
        end
        default: begin
          exec_state <= EXEC_IDLE;
        end
      endcase
    end
  end

  // Keep the answer through a core reset, because an acknowledge already on its way to the
  // register side is answered from it.
  always_ff @(posedge core_clk) begin
    if ((exec_state == EXEC_ACCESS) && (target == TARGET_ENGINE)) begin
      rsp_rdata <= cur_write ? 32'd0 : engine_rdata;
      rsp_resp  <= RESP_OKAY;
    end else if ((exec_state == EXEC_ACCESS) && (target == TARGET_NONE)) begin
      rsp_rdata <= '0;
      rsp_resp  <= RESP_DECERR;
    end else if ((exec_state == EXEC_WAIT_CTX) && ctx_rvalid) begin
      rsp_rdata <= cur_write ? 32'd0 : ctx_rdata;
      rsp_resp  <= RESP_OKAY;
    end else if ((exec_state == EXEC_WAIT_PORT) && cfg_rvalid_q[target_port]) begin
      rsp_rdata <= cur_write ? 32'd0 : cfg_rdata_q;
      rsp_resp  <= RESP_OKAY;
    end
  end

  // drive the context and port register buses
  assign ctx_write = cur_write;
  assign ctx_addr = cur_addr[11:2];
  assign ctx_wdata = cur_wdata;
  assign cfg_write = cur_write;
  assign cfg_addr = cur_addr[11:2];
  assign cfg_wdata = cur_wdata;

  // register the partition outputs at the top edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rvalid_q <= 4'd0;
      cfg_rdata_q  <= '0;
      cfg_irq_q    <= 4'd0;
    end else begin
      cfg_rvalid_q <= cfg_rvalid;
      cfg_rdata_q  <= cfg_rdata_selected;
      cfg_irq_q    <= cfg_irq;
    end
  end

  assign cfg_rdata_selected = cfg_rdata[target_port];

  // engine register access
  assign engine_write = (exec_state == EXEC_ACCESS) & (target == TARGET_ENGINE) & cur_write;
  assign engine_read = (exec_state == EXEC_ACCESS) & (target == TARGET_ENGINE) & ~cur_write;

  always_comb begin
    engine_rdata = 32'd0;
    case (engine_index)
      8'd0: engine_rdata = ENGINE_ID;
      8'd1: engine_rdata = {20'd0, 4'd4, AXC_COUNT};
      8'd2: engine_rdata = {27'd0, engine_irq, cfg_irq_q};
      8'd3: engine_rdata = {27'd0, irq_enable};
      8'd4: engine_rdata = {27'd0, engine_status};
      8'd5: engine_rdata = {30'd0, timer_running, timer_enable};
      8'd6: engine_rdata = {20'd0, timer_bfn};
      8'd7: engine_rdata = {9'd0, timer_hfn, timer_bf, timer_block};
      8'd8: engine_rdata = {17'd0, tx_advance[0]};
      8'd9: engine_rdata = {17'd0, tx_advance[1]};
      8'd10: engine_rdata = {17'd0, tx_advance[2]};
      8'd11: engine_rdata = {17'd0, tx_advance[3]};
      8'd12: engine_rdata = drop_count;
      8'd20: engine_rdata = vendor_rx_valid[0] ? vendor_rx_data[0] : 32'd0;
      8'd21: engine_rdata = vendor_rx_valid[1] ? vendor_rx_data[1] : 32'd0;
      8'd22: engine_rdata = vendor_rx_valid[2] ? vendor_rx_data[2] : 32'd0;
      8'd23: engine_rdata = vendor_rx_valid[3] ? vendor_rx_data[3] : 32'd0;
      8'd24: engine_rdata = {24'd0, vendor_tx_full, vendor_rx_valid};
      default: engine_rdata = 32'd0;
    endcase
  end

  // set status bits by events, clear them by writes of 1
  assign status_events = {event_vendor_overflow, event_cm_overflow, event_drop,
                          event_rx_overflow, event_tx_underflow};
  assign status_clear = (engine_write && (engine_index == 8'd4)) ? cur_wdata[4:0] : 5'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_enable    <= 5'd0;
      engine_status <= 5'd0;
      timer_enable  <= 1'b0;
      timer_bfn     <= 12'd0;
    end else begin
      engine_status <= (engine_status & ~status_clear) | status_events;
      if (engine_write) begin
        case (engine_index)
          8'd3: irq_enable <= cur_wdata[4:0];
          8'd5: timer_enable <= cur_wdata[0];
          8'd6: timer_bfn <= cur_wdata[11:0];
          default: begin
          end
        endcase
      end
    end
  end

  // pulse side effects of engine accesses
  always_comb begin
    drop_clear = engine_write & (engine_index == 8'd12);
    advance_write = 4'd0;
    vendor_tx_push = 4'd0;
    vendor_rx_pop = 4'd0;
    if (engine_write && (engine_index[7:2] == 6'd2)) begin
      advance_write[engine_index[1:0]] = 1'b1;
    end
    if (engine_write && (engine_index[7:2] == 6'd4)) begin
      vendor_tx_push[engine_index[1:0]] = 1'b1;
    end
    if (engine_read && (engine_index[7:2] == 6'd5)) begin
      vendor_rx_pop[engine_index[1:0]] = 1'b1;
    end
  end

  assign write_data = cur_wdata;

  // combine and synchronize the interrupt

  assign engine_irq = |(engine_status & irq_enable);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= engine_irq | (|cfg_irq_q);
    end
  end

  sync_bits #(.WIDTH(1)) u_irq_sync (
    .clk   (axil_clk),
    .rst_n (axil_rst_n),
    .d     (irq_core),
    .q     (irq_at_axil)
  );

  assign irq = irq_at_axil & axil_rst_n;

endmodule
