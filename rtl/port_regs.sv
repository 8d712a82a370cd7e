// Port registers

module port_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  // No port register has a field above bit 27.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic        tx_on,
  output logic        tx_frame,
  output logic        loopback,
  output logic        prbs,
  output logic [7:0]  sync_t,
  output logic [3:0]  frame_sync_t,
  output logic [3:0]  k_mg,
  output logic [8:0]  align_delay,
  input  logic [1:0]  rx_state,
  input  logic [1:0]  tx_state,
  input  logic        block_lock,
  input  logic        serdes_lock,
  input  logic [6:0]  bit_slip,
  input  logic        rx_state_change,
  input  logic        tx_map_error,
  input  logic        rx_map_error,
  input  logic        rx_align_error,
  input  logic        tx_align_error,
  input  logic        fifo_error,
  input  logic        prbs_error,
  input  logic        rtd_valid,
  input  logic [31:0] rtd,
  input  logic [31:0] align_pos,
  input  logic [31:0] prbs_errors,
  output logic        prbs_clear,
  output logic        rx_map_valid,
  output logic        tx_map_valid,
  output logic        map_write,
  output logic [5:0]  map_index,
  output logic [27:0] map_wdata,
  input  logic        rx_map_done,
  input  logic [27:0] rx_map_rdata,
  input  logic        tx_map_done,
  input  logic [27:0] tx_map_rdata,
  output logic        tx_frame_state
);

  localparam logic [1:0]  RX_FRAME_SYNC = 2'd3;
  localparam logic [1:0]  TX_FRAME_TX   = 2'd2;
  localparam logic [15:0] SYNC_RESET    = 16'h3210;

  localparam logic [9:0] ADDR_CTRL         = 10'd0;
  localparam logic [9:0] ADDR_STATUS       = 10'd1;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'd2;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'd3;
  localparam logic [9:0] ADDR_SYNC_CFG     = 10'd4;
  localparam logic [9:0] ADDR_ALIGN_DELAY  = 10'd5;
  localparam logic [9:0] ADDR_RTD          = 10'd6;
  localparam logic [9:0] ADDR_ALIGN_POS    = 10'd7;
  localparam logic [9:0] ADDR_PRBS_ERRORS  = 10'd8;
  localparam logic [9:0] ADDR_ALIGN_ERRORS = 10'd9;

  logic [3:0]  port_ctrl;
  logic [8:0]  irq_status;
  logic [8:0]  irq_enable;
  logic [15:0] sync_cfg;
  logic [31:0] rtd_value;
  logic [31:0] align_errors;
  logic [1:0]  tx_state_q;
  logic [8:0]  events;
  logic [8:0]  clear_bits;
  logic [1:0]  align_events;
  logic [32:0] align_sum;
  logic        rtd_take;

  logic        reg_access;
  logic        reg_write;
  logic        rx_map_access;
  logic        tx_map_access;
  logic        map_wait;
  logic [31:0] read_data;

  // Decode the request
  assign rx_map_access = cfg_valid && (cfg_addr[9:6] == 4'b0100);
  assign tx_map_access = cfg_valid && (cfg_addr[9:6] == 4'b1000);
  assign reg_access    = cfg_valid && !rx_map_access && !tx_map_access;
  assign reg_write     = reg_access && cfg_write;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ctrl   <= 4'd0;
      irq_enable  <= 9'd0;
      sync_cfg    <= SYNC_RESET;
      align_delay <= 9'd0;
    end else if (reg_write) begin
      case (cfg_addr)
        ADDR_CTRL:        port_ctrl  <= cfg_wdata[3:0];
        ADDR_IRQ_ENABLE:  irq_enable <= cfg_wdata[8:0];
        ADDR_SYNC_CFG:    sync_cfg   <= cfg_wdata[15:0];
        ADDR_ALIGN_DELAY: begin
          if (tx_state != TX_FRAME_TX) begin
            align_delay <= cfg_wdata[8:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign tx_on        = port_ctrl[0];
  assign tx_frame     = port_ctrl[1];
  assign loopback     = port_ctrl[2];
  assign prbs         = port_ctrl[3];
  assign sync_t       = sync_cfg[7:0];
  assign frame_sync_t = sync_cfg[11:8];
  assign k_mg         = sync_cfg[15:12];

  // Collect the interrupt events
  assign rtd_take = rtd_valid && (rx_state == RX_FRAME_SYNC) && (tx_state == TX_FRAME_TX);

  always_comb begin
    events[0] = rx_state_change;
    events[1] = (tx_state != tx_state_q);
    events[2] = tx_map_error;
    events[3] = rx_map_error;
    events[4] = rx_align_error;
    events[5] = tx_align_error;
    events[6] = rtd_take;
    events[7] = fifo_error;
    events[8] = prbs_error;
  end

  // Clear on a write of 1 unless the event repeats in the same cycle
  assign clear_bits = (reg_write && (cfg_addr == ADDR_IRQ_STATUS)) ? cfg_wdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 9'd0;
      tx_state_q <= 2'd0;
      rtd_value  <= 32'd0;
      cfg_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~clear_bits) | events;
      tx_state_q <= tx_state;
      cfg_irq    <= |(irq_status & irq_enable);
      if (rtd_take) begin
        rtd_value <= rtd;
      end
    end
  end

  // Count alignment errors, a write restarting from this cycle's events
  assign align_events = {1'b0, rx_align_error} + {1'b0, tx_align_error};
  assign align_sum    = {1'b0, align_errors} + {31'd0, align_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_errors <= 32'd0;
      prbs_clear   <= 1'b0;
    end else begin
      prbs_clear <= reg_write && (cfg_addr == ADDR_PRBS_ERRORS);
      if (reg_write && (cfg_addr == ADDR_ALIGN_ERRORS)) begin
        align_errors <= {30'd0, align_events};
      end else if (align_sum[32]) begin
        align_errors <= 32'hFFFF_FFFF;
      end else begin
        align_errors <= align_sum[31:0];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:         read_data = {28'd0, port_ctrl};
      ADDR_STATUS:       read_data = {19'd0, bit_slip, serdes_lock, block_lock, tx_state, rx_state};
      ADDR_IRQ_STATUS:   read_data = {23'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_data = {23'd0, irq_enable};
      ADDR_SYNC_CFG:     read_data = {16'd0, sync_cfg};
      ADDR_ALIGN_DELAY:  read_data = {23'd0, align_delay};
      ADDR_RTD:          read_data = rtd_value;
      ADDR_ALIGN_POS:    read_data = align_pos;
      ADDR_PRBS_ERRORS:  read_data = prbs_errors;
      ADDR_ALIGN_ERRORS: read_data = align_errors;
      default:           read_data = 32'd0;
    endcase
  end

  // Pass map accesses to the packer or unpacker and hold them until done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_map_valid <= 1'b0;
      tx_map_valid <= 1'b0;
      map_write    <= 1'b0;
      map_index    <= 6'd0;
      map_wdata    <= 28'd0;
      map_wait     <= 1'b0;
    end else begin
      if (rx_map_access || tx_map_access) begin
        rx_map_valid <= rx_map_access;
        tx_map_valid <= tx_map_access;
        map_write    <= cfg_write;
        map_index    <= cfg_addr[5:0];
        map_wdata    <= cfg_wdata[27:0];
        map_wait     <= 1'b1;
      end else if (map_wait && (rx_map_done || tx_map_done)) begin
        rx_map_valid <= 1'b0;
        tx_map_valid <= 1'b0;
        map_wait     <= 1'b0;
      end
    end
  end

  // Answer register accesses in the next cycle and map accesses when done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 32'd0;
    end else begin
      cfg_rvalid <= 1'b0;
      if (reg_access) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata  <= cfg_write ? 32'd0 : read_data;
      end else if (map_wait && rx_map_valid && rx_map_done) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata  <= map_write ? 32'd0 : {4'd0, rx_map_rdata};
      end else if (map_wait && tx_map_valid && tx_map_done) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata  <= map_write ? 32'd0 : {4'd0, tx_map_rdata};
      end
    end
  end

  assign tx_frame_state = (tx_state == TX_FRAME_TX);

endmodule
