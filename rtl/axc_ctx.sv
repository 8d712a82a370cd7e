// Antenna-carrier contexts

module axc_ctx #(
  parameter int NUM_AXC = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  // context registers
  input  logic               ctx_valid,
  input  logic               ctx_write,
  input  logic [9:0]         ctx_addr,
  // Bits outside enable, base and size are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        ctx_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               ctx_rvalid,
  output logic [31:0]        ctx_rdata,

  // received samples
  input  logic [3:0]         sample_valid,
  input  logic [3:0][5:0]    sample_axc,
  input  logic [3:0][31:0]   sample_data,
  input  logic [3:0]         sample_frame0,
  output logic [3:0]         word_valid,
  output logic [3:0][1:0]    word_bank,
  output logic [3:0][7:0]    word_row,
  output logic [3:0][63:0]   word_data,
  input  logic [3:0]         bank_busy,

  // receive beats
  output logic [NUM_AXC-1:0] ctx_ready,
  input  logic               claim_valid,
  input  logic [NUM_AXC-1:0] claim_select,
  input  logic [3:0]         claim_slot,
  output logic               fetch_valid,
  output logic               fetch_cancel,
  output logic [3:0]         fetch_slot,
  output logic [5:0]         fetch_axc,
  output logic               fetch_epoch,
  output logic               fetch_pair,
  output logic [7:0]         fetch_row,
  input  logic               free_valid,
  input  logic [5:0]         free_axc,
  input  logic               free_epoch,

  // transmit requests
  input  logic [3:0]         request_valid,
  input  logic [3:0][5:0]    request_axc,
  input  logic [3:0][3:0]    request_tag,
  input  logic [3:0]         request_frame0,
  output logic [3:0]         job_valid,
  output logic [3:0][1:0]    job_kind,
  output logic [3:0][1:0]    job_bank,
  output logic [3:0][7:0]    job_row,
  output logic [3:0]         job_half,
  output logic [3:0][3:0]    job_tag,
  output logic [3:0]         job_release,
  output logic [3:0][5:0]    job_axc,
  output logic [3:0]         job_epoch,
  input  logic [3:0]         release_valid,
  input  logic [3:0][5:0]    release_axc,
  input  logic [3:0]         release_epoch,

  // transmit beats
  input  logic               beat_valid,
  input  logic [5:0]         beat_axc,
  input  logic [127:0]       beat_data,
  input  logic               beat_mark,
  output logic               store_valid,
  output logic               store_drop,
  output logic [9:0]         store_discard,
  output logic [5:0]         store_axc,
  output logic               store_epoch,
  output logic               store_pair,
  output logic [7:0]         store_row,
  output logic [127:0]       store_data,
  input  logic               commit_valid,
  input  logic [5:0]         commit_axc,
  input  logic               commit_epoch,

  // transmit timeline of each port
  input  logic               tmr_running,
  input  logic [3:0][7:0]    tmr_tx_bf,

  // status events
  output logic               tx_underflow_event,
  output logic               rx_overflow_event
);

  localparam int N = NUM_AXC;
  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REUSE = 2'd2;

  function automatic logic [7:0] next_row(input logic [7:0] row, input logic [7:0] base,
                                          input logic [7:0] last);
    return (row == last) ? base : row + 8'd1;
  endfunction

  // Generic adders ripple through these counters, which is too slow for one cycle. The
  // increment and decrement of the upper bits are built from a prefix AND of the register alone,
  // and the late step only selects among them.
  function automatic logic [7:0] increment8(input logic [7:0] bits);
    logic [7:0] prefix;
    prefix = {bits[6:0], 1'b1};
    prefix = prefix & {prefix[6:0], 1'b1};
    prefix = prefix & {prefix[5:0], 2'b11};
    prefix = prefix & {prefix[3:0], 4'hF};
    return bits ^ prefix;
  endfunction

  function automatic logic [10:0] step_count(input logic [10:0] count, input logic signed [4:0] step);
    logic [4:0] low;
    logic [7:0] high;
    logic [7:0] high_up;
    logic [7:0] high_down;
    high = count[10:3];
    high_up = increment8(high);
    high_down = ~increment8(~high);
    low = {2'b00, count[2:0]} + step;
    case (low[4:3])
      2'b01: return {high_up, low[2:0]};
      2'b11: return {high_down, low[2:0]};
      default: return {high, low[2:0]};
    endcase
  endfunction

  // Step a count by an early step less a late count taken: every outcome is formed from the
  // register and the early step, and taken only selects.
  function automatic logic [10:0] step_less_taken(input logic [10:0] count, input logic signed [4:0] step,
                                                  input logic [2:0] taken);
    case (taken)
      3'd0: return step_count(count, step);
      3'd1: return step_count(count, step - 5'sd1);
      3'd2: return step_count(count, step - 5'sd2);
      3'd3: return step_count(count, step - 5'sd3);
      default: return step_count(count, step - 5'sd4);
    endcase
  endfunction

  function automatic logic [7:0] add_saturate(input logic [7:0] count, input logic [2:0] step);
    logic [3:0] low;
    logic [4:0] high_up;
    high_up = 5'(increment8({3'd0, count[7:3]}));
    low = {1'b0, count[2:0]} + {1'b0, step};
    if (!low[3]) begin
      return {count[7:3], low[2:0]};
    end else if (&count[7:3]) begin
      return 8'hFF;
    end else begin
      return {high_up, low[2:0]};
    end
  endfunction

  // context state

  // receive configuration and pointers
  logic        rx_enable     [N];
  logic [7:0]  rx_base       [N];
  logic [7:0]  rx_last       [N];
  logic        rx_epoch      [N];
  logic [1:0]  rx_write_col  [N];
  logic [7:0]  rx_write_row  [N];
  logic        rx_pending    [N];
  logic [31:0] rx_pending_data [N];
  logic [10:0] rx_room       [N];
  logic [10:0] rx_avail      [N];
  logic        rx_read_pair  [N];
  logic [7:0]  rx_read_row   [N];
  logic [7:0]  rx_overflows  [N];
  logic [2:0]  rx_drops      [N];
  logic        rx_last_frame0 [N];

  // transmit configuration and pointers
  logic        tx_enable     [N];
  logic [7:0]  tx_base       [N];
  logic [7:0]  tx_last       [N];
  logic        tx_epoch      [N];
  logic        tx_write_pair [N];
  logic [7:0]  tx_write_row  [N];
  logic [2:0]  tx_read_pos   [N];
  logic [7:0]  tx_read_row   [N];
  logic [10:0] tx_fill       [N];
  logic [10:0] tx_room       [N];
  logic [7:0]  tx_underflows [N];
  logic        tx_drops      [N];
  logic [1:0]  tx_last_port  [N];
  logic        tx_last_valid [N];

  // transmit hyperframe state: waiting, armed by a stored mark, or running
  logic        tx_armed      [N];
  logic        tx_running    [N];
  logic        tx_marked     [N];
  logic        tx_last_frame0 [N];

  // find late marks
  // A port prepares basic frame 0 while its transmit timeline is in basic frame 255. From then
  // until the timeline leaves basic frame 7, a mark can only be late for the hyperframe just
  // prepared, so a waiting context of that port drops it.
  logic [3:0]  mark_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_late_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        mark_late_q[p] <= tmr_running & ((&tmr_tx_bf[p]) | (tmr_tx_bf[p][7:3] == 5'd0));
      end
    end
  end

  // register port

  logic        reg_valid_q;
  logic        reg_write_q;
  logic [7:0]  reg_index_q;
  logic [1:0]  reg_field_q;
  logic [16:0] reg_wdata_q;

  // capture the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid_q <= 1'b0;
    end else begin
      reg_valid_q <= ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_valid) begin
      reg_write_q <= ctx_write;
      reg_index_q <= ctx_addr[9:2];
      reg_field_q <= ctx_addr[1:0];
      reg_wdata_q <= {ctx_wdata[23:8], ctx_wdata[0]};
    end
  end

  // look up the addressed context
  // A context beyond NUM_AXC reads as an idle one, with last one row below base (size 0).
  logic        look_rx_enable;
  logic [7:0]  look_rx_base;
  logic [7:0]  look_rx_last;
  logic [10:0] look_rx_room;
  logic [7:0]  look_rx_overflows;
  logic        look_tx_enable;
  logic [7:0]  look_tx_base;
  logic [7:0]  look_tx_last;
  logic [10:0] look_tx_fill;
  logic [7:0]  look_tx_underflows;
  logic        look_tx_running;

  always_comb begin
    look_rx_enable = 1'b0;
    look_rx_base = '0;
    look_rx_last = 8'hFF;
    look_rx_room = '0;
    look_rx_overflows = '0;
    look_tx_enable = 1'b0;
    look_tx_base = '0;
    look_tx_last = 8'hFF;
    look_tx_fill = '0;
    look_tx_underflows = '0;
    look_tx_running = 1'b0;
    for (int a = 0; a < N; a++) begin
      if (reg_index_q == 8'(a)) begin
        look_rx_enable = rx_enable[a];
        look_rx_base = rx_base[a];
        look_rx_last = rx_last[a];
        look_rx_room = rx_room[a];
        look_rx_overflows = rx_overflows[a];
        look_tx_enable = tx_enable[a];
        look_tx_base = tx_base[a];
        look_tx_last = tx_last[a];
        look_tx_fill = tx_fill[a];
        look_tx_underflows = tx_underflows[a];
        look_tx_running = tx_running[a];
      end
    end
  end

  // prepare a configuration write
  logic [7:0]  write_base;
  logic [7:0]  write_size;
  logic [7:0]  write_last;
  logic        write_rx_empties;
  logic        write_tx_empties;

  assign write_base = reg_wdata_q[8:1];
  assign write_size = reg_wdata_q[16:9];
  assign write_last = write_base + write_size - 8'd1;
  assign write_rx_empties = reg_wdata_q[0] &
                            (!look_rx_enable | (look_rx_base != write_base) | (look_rx_last != write_last));
  assign write_tx_empties = reg_wdata_q[0] &
                            (!look_tx_enable | (look_tx_base != write_base) | (look_tx_last != write_last));

  logic         cfg_rx_write_q [N];
  logic         cfg_tx_write_q [N];
  logic         cfg_enable_q;
  logic [7:0]   cfg_base_q;
  logic [7:0]   cfg_last_q;
  logic [10:0]  cfg_capacity_q;
  logic         cfg_empties_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < N; a++) begin
        cfg_rx_write_q[a] <= 1'b0;
        cfg_tx_write_q[a] <= 1'b0;
      end
    end else begin
      for (int a = 0; a < N; a++) begin
        cfg_rx_write_q[a] <= reg_valid_q & reg_write_q & (reg_field_q == 2'd0) & (reg_index_q == 8'(a));
        cfg_tx_write_q[a] <= reg_valid_q & reg_write_q & (reg_field_q == 2'd1) & (reg_index_q == 8'(a));
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_enable_q <= reg_wdata_q[0];
    cfg_base_q <= write_base;
    cfg_last_q <= write_last;
    cfg_capacity_q <= {write_size, 3'b000};
    cfg_empties_q <= reg_field_q[0] ? write_tx_empties : write_rx_empties;
  end

  // register the looked-up fields
  logic        look_valid_q;
  logic        look_write_q;
  logic [1:0]  look_field_q;
  logic        look_enable_q;
  logic [7:0]  look_base_q;
  logic [7:0]  look_last_q;
  logic [10:0] look_count_q;
  logic [7:0]  look_errors_q;
  logic        look_running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
    end else begin
      look_valid_q <= reg_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    look_write_q <= reg_write_q;
    look_field_q <= reg_field_q;
    look_enable_q <= reg_field_q[0] ? look_tx_enable : look_rx_enable;
    look_base_q <= reg_field_q[0] ? look_tx_base : look_rx_base;
    look_last_q <= reg_field_q[0] ? look_tx_last : look_rx_last;
    look_count_q <= reg_field_q[0] ? look_tx_fill : look_rx_room;
    look_errors_q <= reg_field_q[0] ? look_tx_underflows : look_rx_overflows;
    look_running_q <= reg_field_q[0] & look_tx_running;
  end

  // derive size and fill
  logic        size_valid_q;
  logic        size_write_q;
  logic [1:0]  size_field_q;
  logic        size_enable_q;
  logic [7:0]  size_base_q;
  logic [7:0]  size_rows_q;
  logic [10:0] size_count_q;
  logic [7:0]  size_errors_q;
  logic        size_running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid_q <= 1'b0;
    end else begin
      size_valid_q <= look_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    size_write_q <= look_write_q;
    size_field_q <= look_field_q;
    size_enable_q <= look_enable_q;
    size_base_q <= look_base_q;
    size_rows_q <= look_last_q - look_base_q + 8'd1;
    size_count_q <= look_count_q;
    size_errors_q <= look_errors_q;
    size_running_q <= look_running_q;
  end

  // answer the access
  logic [10:0] rx_held;

  assign rx_held = {size_rows_q, 3'b000} - size_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rvalid <= 1'b0;
      ctx_rdata <= '0;
    end else begin
      ctx_rvalid <= size_valid_q;
      if (size_write_q) begin
        ctx_rdata <= '0;
      end else begin
        case (size_field_q)
          2'd0, 2'd1: ctx_rdata <= {8'd0, size_rows_q, size_base_q, 7'd0, size_enable_q};
          2'd2: ctx_rdata <= {8'd0, size_errors_q, 5'd0, rx_held};
          default: ctx_rdata <= {7'd0, size_running_q, size_errors_q, 5'd0, size_count_q};
        endcase
      end
    end
  end

  // receive samples: decode

  logic [3:0]       rxb_valid;
  logic [N-1:0]     rxb_hit [4];
  logic [2:0]       rxb_count [N];
  logic [N-1:0]     rxb_frame0;
  logic [3:0][1:0]  rxb_rank;
  logic [3:0][1:0]  rxb_prev;
  logic [3:0][31:0] rxb_data;

  logic [3:0][1:0]  sample_rank;
  logic [3:0][1:0]  sample_prev;

  // rank ports that carry the same carrier
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sample_rank[p] = 2'd0;
      sample_prev[p] = 2'd0;
      for (int q = 0; q < p; q++) begin
        if (sample_valid[q] && (sample_axc[q] == sample_axc[p])) begin
          sample_rank[p] = sample_rank[p] + 2'd1;
          sample_prev[p] = 2'(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxb_valid <= '0;
      for (int p = 0; p < 4; p++) begin
        rxb_hit[p] <= '0;
      end
      for (int a = 0; a < N; a++) begin
        rxb_count[a] <= '0;
      end
      rxb_frame0 <= '0;
    end else begin
      rxb_valid <= sample_valid;
      for (int a = 0; a < N; a++) begin
        logic [2:0] count;
        logic       frame0;
        count = 3'd0;
        frame0 = 1'b0;
        for (int p = 0; p < 4; p++) begin
          rxb_hit[p][a] <= sample_valid[p] & (sample_axc[p] == 6'(a));
          count = count + {2'd0, sample_valid[p] & (sample_axc[p] == 6'(a))};
          frame0 = frame0 | (sample_valid[p] & sample_frame0[p] & (sample_axc[p] == 6'(a)));
        end
        rxb_count[a] <= count;
        rxb_frame0[a] <= frame0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rxb_rank <= sample_rank;
    rxb_prev <= sample_prev;
    rxb_data <= sample_data;
  end

  // transmit requests: decode

  logic [3:0]       txb_valid;
  logic [N-1:0]     txb_hit [4];
  logic [2:0]       txb_count [N];
  logic [N-1:0]     txb_frame0;
  logic [3:0][1:0]  txb_rank;
  logic [3:0][5:0]  txb_axc;
  logic [3:0][3:0]  txb_tag;

  logic [3:0][1:0]  request_rank;

  // rank ports that ask for the same carrier
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request_rank[p] = 2'd0;
      for (int q = 0; q < p; q++) begin
        if (request_valid[q] && (request_axc[q] == request_axc[p])) begin
          request_rank[p] = request_rank[p] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txb_valid <= '0;
      for (int p = 0; p < 4; p++) begin
        txb_hit[p] <= '0;
      end
      for (int a = 0; a < N; a++) begin
        txb_count[a] <= '0;
      end
      txb_frame0 <= '0;
    end else begin
      txb_valid <= request_valid;
      for (int a = 0; a < N; a++) begin
        logic [2:0] count;
        logic       frame0;
        count = 3'd0;
        frame0 = 1'b0;
        for (int p = 0; p < 4; p++) begin
          txb_hit[p][a] <= request_valid[p] & (request_axc[p] == 6'(a));
          count = count + {2'd0, request_valid[p] & (request_axc[p] == 6'(a))};
          frame0 = frame0 | (request_valid[p] & request_frame0[p] & (request_axc[p] == 6'(a)));
        end
        txb_count[a] <= count;
        txb_frame0[a] <= frame0;
      end
    end
  end

  always_ff @(posedge clk) begin
    txb_rank <= request_rank;
    txb_axc <= request_axc;
    txb_tag <= request_tag;
  end

  // beats, frees, commits and releases: decode

  logic         beat_valid_b;
  logic [N-1:0] beat_hit_b;
  logic         beat_mark_b;
  logic         beat_tuser_b;
  logic [5:0]   beat_axc_b;
  logic [127:0] beat_data_b;
  logic [N-1:0] free_hit_b;
  logic [N-1:0] commit_hit_b;
  logic         commit_epoch_b;
  logic [N-1:0] release_hit_b [4];
  logic [3:0]   release_epoch_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_b <= 1'b0;
      beat_hit_b <= '0;
      free_hit_b <= '0;
      commit_hit_b <= '0;
      for (int p = 0; p < 4; p++) begin
        release_hit_b[p] <= '0;
      end
    end else begin
      beat_valid_b <= beat_valid;
      for (int a = 0; a < N; a++) begin
        beat_hit_b[a] <= beat_valid & (beat_axc == 6'(a));
        free_hit_b[a] <= free_valid & (free_axc == 6'(a)) & (free_epoch == rx_epoch[a]);
        commit_hit_b[a] <= commit_valid & (commit_axc == 6'(a));
        for (int p = 0; p < 4; p++) begin
          release_hit_b[p][a] <= release_valid[p] & (release_axc[p] == 6'(a));
        end
      end
    end
  end

  // Compare the epochs of commits and releases with the context in the cycle that counts them,
  // because a context that empties in the cycle before has already flipped its epoch.
  always_ff @(posedge clk) begin
    commit_epoch_b <= commit_epoch;
    release_epoch_b <= release_epoch;
  end

  // judge the mark by the timeline of the context's port
  logic [1:0] beat_port;

  always_comb begin
    beat_port = '0;
    for (int a = 0; a < N; a++) begin
      beat_port = beat_port | ({2{beat_axc == 6'(a)}} & tx_last_port[a]);
    end
  end

  always_ff @(posedge clk) begin
    beat_axc_b <= beat_axc;
    beat_data_b <= beat_data;
    beat_mark_b <= beat_mark & !mark_late_q[beat_port];
    beat_tuser_b <= beat_mark;
  end

  // context update

  // per-context results of this cycle
  logic [3:0]  rx_admit   [N];
  logic        claim_hit  [N];
  logic        claim_ok   [N];
  logic [3:0]  tx_admit   [N];
  logic        beat_ok    [N];
  logic        tx_restart [N];
  logic [7:0]  tx_span    [N];
  logic        rx_start   [N];
  logic        tx_short   [N];

  // next state
  logic        rx_enable_d     [N];
  logic [7:0]  rx_base_d       [N];
  logic [7:0]  rx_last_d       [N];
  logic        rx_epoch_d      [N];
  logic [1:0]  rx_write_col_d  [N];
  logic [7:0]  rx_write_row_d  [N];
  logic        rx_pending_d    [N];
  logic [31:0] rx_pending_data_d [N];
  logic [10:0] rx_room_d       [N];
  logic [10:0] rx_avail_d      [N];
  logic        rx_read_pair_d  [N];
  logic [7:0]  rx_read_row_d   [N];
  logic [7:0]  rx_overflows_d  [N];
  logic [2:0]  rx_drops_d      [N];
  logic        rx_last_frame0_d [N];
  logic        tx_enable_d     [N];
  logic [7:0]  tx_base_d       [N];
  logic [7:0]  tx_last_d       [N];
  logic        tx_epoch_d      [N];
  logic        tx_write_pair_d [N];
  logic [7:0]  tx_write_row_d  [N];
  logic [2:0]  tx_read_pos_d   [N];
  logic [7:0]  tx_read_row_d   [N];
  logic [10:0] tx_fill_d       [N];
  logic [10:0] tx_room_d       [N];
  logic [7:0]  tx_underflows_d [N];
  logic        tx_drops_d      [N];
  logic [1:0]  tx_last_port_d  [N];
  logic        tx_last_valid_d [N];
  logic        tx_armed_d      [N];
  logic        tx_running_d    [N];
  logic        tx_marked_d     [N];
  logic        tx_last_frame0_d [N];

  always_comb begin
    for (int a = 0; a < N; a++) begin
      logic [2:0]  hits;
      logic [2:0]  taken;
      logic        room_ge4;
      logic        bank_free;
      logic [2:0]  total;
      logic [1:0]  words;
      logic [2:0]  column;
      logic [31:0] last_data;
      logic [3:0]  position;
      logic [2:0]  released;
      logic        pending_now;
      logic [1:0]  col_now;
      logic        cut_pending;
      logic        cut_word;
      logic signed [4:0] avail_step;
      logic        start;
      logic        frame0_edge;
      logic        rearm;
      logic        live;
      logic        fill_ge4;
      logic        overrun;
      logic        empties;
      logic [7:0]  span;

      // receive: admit a prefix of this cycle's samples
      // The hit count comes from the decode stage, so that the count taken is a compare away.
      hits = rxb_count[a];
      room_ge4 = |rx_room[a][10:2];

      // receive: the first sample of basic frame 0 drops an unfinished beat
      // The cut is known from registers alone, so it only masks the pending sample and the
      // odd column ahead of the admission logic.
      rx_start[a] = rxb_frame0[a] & !rx_last_frame0[a];
      cut_pending = rx_start[a] & rx_pending[a];
      cut_word = rx_start[a] & rx_write_col[a][0];
      pending_now = rx_pending[a] & !rx_start[a];
      col_now = {rx_write_col[a][1], rx_write_col[a][0] & !rx_start[a]};
      rx_last_frame0_d[a] = (hits != 3'd0) ? rxb_frame0[a] : rx_last_frame0[a];

      bank_free = !bank_busy[col_now] & !bank_busy[col_now + 2'd1];
      for (int p = 0; p < 4; p++) begin
        rx_admit[a][p] = rxb_hit[p][a] & rx_enable[a] & bank_free &
                         (room_ge4 | ({1'b0, rxb_rank[p]} < rx_room[a][2:0]));
      end
      if (!rx_enable[a] || !bank_free) begin
        taken = 3'd0;
      end else if (room_ge4 || (hits < rx_room[a][2:0])) begin
        taken = hits;
      end else begin
        taken = rx_room[a][2:0];
      end

      // receive: pair samples into words
      // Drops are counted a cycle later, to keep the saturating add off the admission path.
      total = {2'd0, pending_now} + taken;
      words = total[2:1];
      last_data = rx_pending_data[a];
      for (int p = 0; p < 4; p++) begin
        if (rx_admit[a][p] && ({1'b0, rxb_rank[p]} == taken - 3'd1)) begin
          last_data = rxb_data[p];
        end
      end
      column = {1'b0, col_now} + {1'b0, words};

      // receive: claims of beats
      claim_hit[a] = claim_select[a];
      claim_ok[a] = claim_hit[a] & rx_enable[a] & (|rx_avail[a][10:2]);

      rx_enable_d[a] = rx_enable[a];
      rx_base_d[a] = rx_base[a];
      rx_last_d[a] = rx_last[a];
      rx_epoch_d[a] = rx_epoch[a];
      rx_write_col_d[a] = column[1:0];
      rx_write_row_d[a] = column[2] ? next_row(rx_write_row[a], rx_base[a], rx_last[a]) : rx_write_row[a];
      rx_pending_d[a] = (taken == 3'd0) ? pending_now : total[0];
      rx_pending_data_d[a] = last_data;
      rx_room_d[a] = step_less_taken(rx_room[a], $signed({2'b00, free_hit_b[a], cut_word, cut_pending}), taken);
      avail_step = (claim_ok[a] ? -5'sd4 : 5'sd0) - (cut_word ? 5'sd2 : 5'sd0);
      case (words)
        2'd0: rx_avail_d[a] = step_count(rx_avail[a], avail_step);
        2'd1: rx_avail_d[a] = step_count(rx_avail[a], avail_step + 5'sd2);
        default: rx_avail_d[a] = step_count(rx_avail[a], avail_step + 5'sd4);
      endcase
      rx_read_pair_d[a] = rx_read_pair[a] ^ claim_ok[a];
      rx_read_row_d[a] = (claim_ok[a] && rx_read_pair[a]) ?
                         next_row(rx_read_row[a], rx_base[a], rx_last[a]) : rx_read_row[a];
      rx_drops_d[a] = hits - taken;
      rx_overflows_d[a] = add_saturate(rx_overflows[a], rx_drops[a]);

      // receive: configuration write
      if (cfg_rx_write_q[a]) begin
        rx_enable_d[a] = cfg_enable_q;
        rx_base_d[a] = cfg_base_q;
        rx_last_d[a] = cfg_last_q;
        if (cfg_empties_q) begin
          rx_epoch_d[a] = !rx_epoch[a];
          rx_write_col_d[a] = 2'd0;
          rx_write_row_d[a] = cfg_base_q;
          rx_pending_d[a] = 1'b0;
          rx_room_d[a] = cfg_capacity_q;
          rx_avail_d[a] = 11'd0;
          rx_read_pair_d[a] = 1'b0;
          rx_read_row_d[a] = cfg_base_q;
          rx_last_frame0_d[a] = 1'b0;
        end
      end

      // transmit: an armed context runs from the first request of basic frame 0
      hits = txb_count[a];
      frame0_edge = txb_frame0[a] & !tx_last_frame0[a];
      start = tx_armed[a] & frame0_edge;
      live = tx_enable[a] & (tx_running[a] | start);
      fill_ge4 = |tx_fill[a][10:2];
      tx_last_frame0_d[a] = (hits != 3'd0) ? txb_frame0[a] : tx_last_frame0[a];

      // transmit: serve a prefix of this cycle's requests
      for (int p = 0; p < 4; p++) begin
        tx_admit[a][p] = txb_hit[p][a] & live &
                         (fill_ge4 | ({1'b0, txb_rank[p]} < tx_fill[a][2:0]));
      end
      if (!live) begin
        taken = 3'd0;
      end else if (fill_ge4 || (hits < tx_fill[a][2:0])) begin
        taken = hits;
      end else begin
        taken = tx_fill[a][2:0];
      end
      tx_short[a] = live & !fill_ge4 & (hits > tx_fill[a][2:0]);
      position = {1'b0, tx_read_pos[a]} + {1'b0, taken};

      // transmit: space returned by word releases
      released = 3'd0;
      for (int p = 0; p < 4; p++) begin
        released = released + {2'd0, release_hit_b[p][a] & (release_epoch_b[p] == tx_epoch[a])};
      end

      // transmit: a second mark shows the held one late
      // Marks of legal streams are a basic frame 0 apart, so a marked beat for a context that holds
      // a mark not yet started, armed or ahead of a running context's reads, means the held mark
      // was late. The context empties and treats the new mark as a waiting context would, storing
      // it as the first beat of the emptied ring unless the window finds it late too.
      tx_restart[a] = beat_hit_b[a] & tx_enable[a] & beat_tuser_b &
                      (tx_armed[a] | (tx_running[a] & tx_marked[a]));
      rearm = tx_restart[a] & beat_mark_b;

      // transmit: beats from the stream
      // A waiting context takes only a marked beat that is not late. Any other beat meeting an
      // underflow of its context is dropped, because the context empties in this cycle.
      beat_ok[a] = (beat_hit_b[a] & tx_enable[a] & (|tx_room[a][10:2]) &
                    (tx_armed[a] | tx_running[a] | beat_mark_b) & !tx_short[a] & !tx_restart[a]) | rearm;
      overrun = beat_hit_b[a] & tx_enable[a] & !(|tx_room[a][10:2]) & (tx_armed[a] | tx_running[a]) &
                !tx_restart[a];
      empties = tx_short[a] | overrun | tx_restart[a];
      span = tx_last[a] - tx_base[a];
      tx_span[a] = span;

      tx_enable_d[a] = tx_enable[a];
      tx_base_d[a] = tx_base[a];
      tx_last_d[a] = tx_last[a];
      tx_epoch_d[a] = tx_epoch[a];
      tx_write_pair_d[a] = tx_write_pair[a] ^ beat_ok[a];
      tx_write_row_d[a] = (beat_ok[a] && tx_write_pair[a]) ?
                          next_row(tx_write_row[a], tx_base[a], tx_last[a]) : tx_write_row[a];
      tx_read_pos_d[a] = position[2:0];
      tx_read_row_d[a] = position[3] ? next_row(tx_read_row[a], tx_base[a], tx_last[a]) : tx_read_row[a];
      tx_fill_d[a] = step_less_taken(tx_fill[a],
                                     (commit_hit_b[a] && (commit_epoch_b == tx_epoch[a])) ? 5'sd4 : 5'sd0,
                                     taken);
      tx_room_d[a] = step_count(tx_room[a], $signed({1'b0, released, 1'b0}) - (beat_ok[a] ? 5'sd4 : 5'sd0));
      tx_drops_d[a] = tx_short[a];
      tx_underflows_d[a] = add_saturate(tx_underflows[a], {2'd0, tx_drops[a]});
      tx_last_port_d[a] = tx_last_port[a];
      tx_last_valid_d[a] = tx_last_valid[a] | (taken != 3'd0);
      for (int p = 0; p < 4; p++) begin
        if (tx_admit[a][p] && ({1'b0, txb_rank[p]} == taken - 3'd1)) begin
          tx_last_port_d[a] = 2'(p);
        end
      end

      // follow the port that asks for a waiting context
      // Its timeline judges the context's marks. Word reuse looks at the last port only while
      // the context runs, so the waiting context can borrow the register.
      if (!live) begin
        for (int p = 0; p < 4; p++) begin
          if (txb_hit[p][a]) begin
            tx_last_port_d[a] = 2'(p);
          end
        end
      end
      tx_running_d[a] = live & !empties;
      tx_armed_d[a] = rearm | (!empties & !start & !tx_running[a] & (tx_armed[a] | beat_ok[a]));

      // note a mark stored ahead of a running context's reads until its basic frame 0
      tx_marked_d[a] = tx_running[a] & !empties &
                       ((tx_marked[a] & !frame0_edge) | (beat_hit_b[a] & beat_tuser_b));

      // transmit: an underflow, a beat without room or a second mark empties the context
      // The ring empties where it is written next, so that a new mark's beat stored in the same
      // cycle needs no other address. Its four samples are the only ones the room then lacks.
      if (empties) begin
        tx_epoch_d[a] = !tx_epoch[a];
        tx_read_pos_d[a] = {tx_write_pair[a], 2'b00};
        tx_read_row_d[a] = tx_write_row[a];
        tx_fill_d[a] = 11'd0;
        tx_room_d[a] = {span + {7'd0, !rearm}, rearm, 2'b00};
        tx_last_valid_d[a] = 1'b0;
      end

      // transmit: configuration write
      if (cfg_tx_write_q[a]) begin
        tx_enable_d[a] = cfg_enable_q;
        tx_base_d[a] = cfg_base_q;
        tx_last_d[a] = cfg_last_q;
        if (cfg_empties_q || !cfg_enable_q) begin
          tx_armed_d[a] = 1'b0;
          tx_running_d[a] = 1'b0;
        end
        if (cfg_empties_q) begin
          tx_epoch_d[a] = !tx_epoch[a];
          tx_write_pair_d[a] = 1'b0;
          tx_write_row_d[a] = cfg_base_q;
          tx_read_pos_d[a] = 3'd0;
          tx_read_row_d[a] = cfg_base_q;
          tx_fill_d[a] = 11'd0;
          tx_room_d[a] = cfg_capacity_q;
          tx_last_valid_d[a] = 1'b0;
        end
      end
    end
  end

  // update the contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < N; a++) begin
        rx_enable[a] <= 1'b0;
        rx_base[a] <= '0;
        rx_last[a] <= 8'hFF;
        rx_epoch[a] <= 1'b0;
        rx_write_col[a] <= '0;
        rx_write_row[a] <= '0;
        rx_pending[a] <= 1'b0;
        rx_room[a] <= '0;
        rx_avail[a] <= '0;
        rx_read_pair[a] <= 1'b0;
        rx_read_row[a] <= '0;
        rx_overflows[a] <= '0;
        rx_drops[a] <= '0;
        rx_last_frame0[a] <= 1'b0;
        tx_enable[a] <= 1'b0;
        tx_base[a] <= '0;
        tx_last[a] <= 8'hFF;
        tx_epoch[a] <= 1'b0;
        tx_write_pair[a] <= 1'b0;
        tx_write_row[a] <= '0;
        tx_read_pos[a] <= '0;
        tx_read_row[a] <= '0;
        tx_fill[a] <= '0;
        tx_room[a] <= '0;
        tx_underflows[a] <= '0;
        tx_drops[a] <= 1'b0;
        tx_last_port[a] <= '0;
        tx_last_valid[a] <= 1'b0;
        tx_armed[a] <= 1'b0;
        tx_running[a] <= 1'b0;
        tx_marked[a] <= 1'b0;
        tx_last_frame0[a] <= 1'b0;
      end
    end else begin
      for (int a = 0; a < N; a++) begin
        rx_enable[a] <= rx_enable_d[a];
        rx_base[a] <= rx_base_d[a];
        rx_last[a] <= rx_last_d[a];
        rx_epoch[a] <= rx_epoch_d[a];
        rx_write_col[a] <= rx_write_col_d[a];
        rx_write_row[a] <= rx_write_row_d[a];
        rx_pending[a] <= rx_pending_d[a];
        rx_room[a] <= rx_room_d[a];
        rx_avail[a] <= rx_avail_d[a];
        rx_read_pair[a] <= rx_read_pair_d[a];
        rx_read_row[a] <= rx_read_row_d[a];
        rx_overflows[a] <= rx_overflows_d[a];
        rx_drops[a] <= rx_drops_d[a];
        rx_last_frame0[a] <= rx_last_frame0_d[a];
        tx_enable[a] <= tx_enable_d[a];
        tx_base[a] <= tx_base_d[a];
        tx_last[a] <= tx_last_d[a];
        tx_epoch[a] <= tx_epoch_d[a];
        tx_write_pair[a] <= tx_write_pair_d[a];
        tx_write_row[a] <= tx_write_row_d[a];
        tx_read_pos[a] <= tx_read_pos_d[a];
        tx_read_row[a] <= tx_read_row_d[a];
        tx_fill[a] <= tx_fill_d[a];
        tx_room[a] <= tx_room_d[a];
        tx_underflows[a] <= tx_underflows_d[a];
        tx_drops[a] <= tx_drops_d[a];
        tx_last_port[a] <= tx_last_port_d[a];
        tx_last_valid[a] <= tx_last_valid_d[a];
        tx_armed[a] <= tx_armed_d[a];
        tx_running[a] <= tx_running_d[a];
        tx_marked[a] <= tx_marked_d[a];
        tx_last_frame0[a] <= tx_last_frame0_d[a];
      end
    end
  end

  // report underflows of running contexts
  logic any_underflow;

  always_comb begin
    any_underflow = 1'b0;
    for (int a = 0; a < N; a++) begin
      any_underflow = any_underflow | tx_drops[a];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_underflow_event <= 1'b0;
    end else begin
      tx_underflow_event <= any_underflow;
    end
  end

  // Pending samples carry no reset because rx_pending qualifies them.
  always_ff @(posedge clk) begin
    for (int a = 0; a < N; a++) begin
      rx_pending_data[a] <= rx_pending_data_d[a];
    end
  end

  // offer contexts holding a beat
  always_comb begin
    for (int a = 0; a < N; a++) begin
      ctx_ready[a] = rx_enable[a] & (|rx_avail[a][10:2]);
    end
  end

  // receive samples: snapshot of the context

  logic [3:0]       rxs_admit;
  logic [3:0]       rxs_pending;
  logic [3:0][31:0] rxs_pending_data;
  logic [3:0][1:0]  rxs_col;
  logic [3:0][7:0]  rxs_row;
  logic [3:0][7:0]  rxs_base;
  logic [3:0][7:0]  rxs_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rxs_admit[p] = 1'b0;
      rxs_pending[p] = 1'b0;
      rxs_pending_data[p] = '0;
      rxs_col[p] = '0;
      rxs_row[p] = '0;
      rxs_base[p] = '0;
      rxs_last[p] = '0;
      for (int a = 0; a < N; a++) begin
        rxs_admit[p] = rxs_admit[p] | rx_admit[a][p];
        rxs_pending[p] = rxs_pending[p] | (rxb_hit[p][a] & rx_pending[a] & !rx_start[a]);
        rxs_pending_data[p] = rxs_pending_data[p] | ({32{rxb_hit[p][a]}} & rx_pending_data[a]);
        rxs_col[p] = rxs_col[p] | ({2{rxb_hit[p][a]}} & {rx_write_col[a][1], rx_write_col[a][0] & !rx_start[a]});
        rxs_row[p] = rxs_row[p] | ({8{rxb_hit[p][a]}} & rx_write_row[a]);
        rxs_base[p] = rxs_base[p] | ({8{rxb_hit[p][a]}} & rx_base[a]);
        rxs_last[p] = rxs_last[p] | ({8{rxb_hit[p][a]}} & rx_last[a]);
      end
    end
  end

  logic [3:0]       rxc_valid;
  logic [3:0]       rxc_admit;
  logic [3:0]       rxc_pending;
  logic [3:0][31:0] rxc_pending_data;
  logic [3:0][1:0]  rxc_col;
  logic [3:0][7:0]  rxc_row;
  logic [3:0][7:0]  rxc_base;
  logic [3:0][7:0]  rxc_last;
  logic [3:0][1:0]  rxc_rank;
  logic [3:0][1:0]  rxc_prev;
  logic [3:0][31:0] rxc_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxc_valid <= '0;
      rxc_admit <= '0;
    end else begin
      rxc_valid <= rxb_valid;
      rxc_admit <= rxs_admit;
    end
  end

  always_ff @(posedge clk) begin
    rxc_pending <= rxs_pending;
    rxc_pending_data <= rxs_pending_data;
    rxc_col <= rxs_col;
    rxc_row <= rxs_row;
    rxc_base <= rxs_base;
    rxc_last <= rxs_last;
    rxc_rank <= rxb_rank;
    rxc_prev <= rxb_prev;
    rxc_data <= rxb_data;
  end

  // receive samples: whole-word writes

  logic [3:0]       rxd_form;
  logic [3:0][1:0]  rxd_bank;
  logic [3:0][7:0]  rxd_row;
  logic [3:0][63:0] rxd_word;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] index;
      logic [2:0] column;
      logic [31:0] partner;

      index = {1'b0, rxc_pending[p]} + rxc_rank[p];
      rxd_form[p] = rxc_admit[p] & index[0];
      column = {1'b0, rxc_col[p]} + {2'd0, index[1]};
      rxd_bank[p] = column[1:0];
      rxd_row[p] = column[2] ? next_row(rxc_row[p], rxc_base[p], rxc_last[p]) : rxc_row[p];
      partner = (rxc_rank[p] == 2'd0) ? rxc_pending_data[p] : rxc_data[rxc_prev[p]];
      rxd_word[p] = {rxc_data[p], partner};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      rx_overflow_event <= 1'b0;
    end else begin
      word_valid <= rxd_form;
      rx_overflow_event <= |(rxc_valid & ~rxc_admit);
    end
  end

  always_ff @(posedge clk) begin
    word_bank <= rxd_bank;
    word_row <= rxd_row;
    word_data <= rxd_word;
  end

  // receive beats: claimed addresses

  logic       claim_ok_any;
  logic [5:0] claim_axc;
  logic       claim_epoch;
  logic       claim_pair;
  logic [7:0] claim_row;

  always_comb begin
    claim_ok_any = 1'b0;
    claim_axc = '0;
    claim_epoch = 1'b0;
    claim_pair = 1'b0;
    claim_row = '0;
    for (int a = 0; a < N; a++) begin
      claim_ok_any = claim_ok_any | claim_ok[a];
      claim_axc = claim_axc | ({6{claim_hit[a]}} & 6'(a));
      claim_epoch = claim_epoch | (claim_hit[a] & rx_epoch[a]);
      claim_pair = claim_pair | (claim_hit[a] & rx_read_pair[a]);
      claim_row = claim_row | ({8{claim_hit[a]}} & rx_read_row[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_cancel <= !claim_ok_any;
    fetch_slot <= claim_slot;
    fetch_axc <= claim_axc;
    fetch_epoch <= claim_epoch;
    fetch_pair <= claim_pair;
    fetch_row <= claim_row;
  end

  // transmit requests: snapshot of the context

  logic [3:0]       txs_admit;
  logic [3:0][2:0]  txs_pos;
  logic [3:0][7:0]  txs_row;
  logic [3:0][7:0]  txs_base;
  logic [3:0][7:0]  txs_last;
  logic [3:0]       txs_follows;
  logic [3:0]       txs_epoch;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      txs_admit[p] = 1'b0;
      txs_pos[p] = '0;
      txs_row[p] = '0;
      txs_base[p] = '0;
      txs_last[p] = '0;
      txs_follows[p] = 1'b0;
      txs_epoch[p] = 1'b0;
      for (int a = 0; a < N; a++) begin
        txs_admit[p] = txs_admit[p] | tx_admit[a][p];
        txs_pos[p] = txs_pos[p] | ({3{txb_hit[p][a]}} & tx_read_pos[a]);
        txs_row[p] = txs_row[p] | ({8{txb_hit[p][a]}} & tx_read_row[a]);
        txs_base[p] = txs_base[p] | ({8{txb_hit[p][a]}} & tx_base[a]);
        txs_last[p] = txs_last[p] | ({8{txb_hit[p][a]}} & tx_last[a]);
        txs_follows[p] = txs_follows[p] |
                         (txb_hit[p][a] & tx_last_valid[a] & (tx_last_port[a] == 2'(p)));
        txs_epoch[p] = txs_epoch[p] | (txb_hit[p][a] & tx_epoch[a]);
      end
    end
  end

  logic [3:0]       txc_valid;
  logic [3:0]       txc_admit;
  logic [3:0][2:0]  txc_pos;
  logic [3:0][7:0]  txc_row;
  logic [3:0][7:0]  txc_base;
  logic [3:0][7:0]  txc_last;
  logic [3:0]       txc_follows;
  logic [3:0]       txc_epoch;
  logic [3:0][1:0]  txc_rank;
  logic [3:0][5:0]  txc_axc;
  logic [3:0][3:0]  txc_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txc_valid <= '0;
      txc_admit <= '0;
    end else begin
      txc_valid <= txb_valid;
      txc_admit <= txs_admit;
    end
  end

  always_ff @(posedge clk) begin
    txc_pos <= txs_pos;
    txc_row <= txs_row;
    txc_base <= txs_base;
    txc_last <= txs_last;
    txc_follows <= txs_follows;
    txc_epoch <= txs_epoch;
    txc_rank <= txb_rank;
    txc_axc <= txb_axc;
    txc_tag <= txb_tag;
  end

  // transmit requests: bank jobs

  logic [3:0]       port_last_valid;
  logic [3:0][5:0]  port_last_axc;
  logic [3:0][1:0]  txd_kind;
  logic [3:0][1:0]  txd_bank;
  logic [3:0][7:0]  txd_row;
  logic [3:0]       txd_half;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] sample;
      logic       reuse;

      sample = {1'b0, txc_pos[p]} + {2'd0, txc_rank[p]};
      txd_bank[p] = sample[2:1];
      txd_half[p] = sample[0];
      txd_row[p] = sample[3] ? next_row(txc_row[p], txc_base[p], txc_last[p]) : txc_row[p];

      // The upper half of a word may come from the word this port read last, but only when
      // this port also took the lower half, so that no other read can have moved the ring.
      reuse = (txc_rank[p] == 2'd0) & txc_follows[p] & sample[0] &
              port_last_valid[p] & (port_last_axc[p] == txc_axc[p]);
      if (!txc_admit[p]) begin
        txd_kind[p] = KIND_ZERO;
      end else if (reuse) begin
        txd_kind[p] = KIND_REUSE;
      end else begin
        txd_kind[p] = KIND_READ;
      end
    end
  end

  // track the carrier each port read last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_last_valid <= '0;
      port_last_axc <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (txc_valid[p] && txc_admit[p]) begin
          port_last_valid[p] <= 1'b1;
          port_last_axc[p] <= txc_axc[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= txc_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_kind <= txd_kind;
    job_bank <= txd_bank;
    job_row <= txd_row;
    job_half <= txd_half;
    job_tag <= txc_tag;
    job_release <= txc_admit & txd_half;
    job_axc <= txc_axc;
    job_epoch <= txc_epoch;
  end

  // transmit beats: room check and write address

  logic       beat_ok_any;
  logic       beat_epoch;
  logic       beat_pair;
  logic [7:0] beat_row;
  logic       restart_any;
  logic [7:0] restart_span;
  logic [8:0] restart_room;
  logic [9:0] restart_beats;

  always_comb begin
    beat_ok_any = 1'b0;
    beat_epoch = 1'b0;
    beat_pair = 1'b0;
    beat_row = '0;
    restart_any = 1'b0;
    restart_span = '0;
    restart_room = '0;
    for (int a = 0; a < N; a++) begin
      beat_ok_any = beat_ok_any | beat_ok[a];
      beat_epoch = beat_epoch | (beat_hit_b[a] & (tx_epoch[a] ^ tx_restart[a]));
      beat_pair = beat_pair | (beat_hit_b[a] & tx_write_pair[a]);
      beat_row = beat_row | ({8{beat_hit_b[a]}} & tx_write_row[a]);
      restart_any = restart_any | tx_restart[a];
      restart_span = restart_span | ({8{tx_restart[a]}} & tx_span[a]);
      restart_room = restart_room | ({9{tx_restart[a]}} & tx_room[a][10:2]);
    end

    // count the beats a second mark discards
    // The count is the capacity less the room in beats, so it is exact for an armed context, which
    // no port has read. Only one beat arrives a cycle, so one context at most empties.
    restart_beats = {1'b0, restart_span, 1'b0} + 10'd2 - {1'b0, restart_room};
    if (!restart_any) begin
      restart_beats = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= beat_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    store_drop <= !beat_ok_any;
    store_discard <= restart_beats;
    store_axc <= beat_axc_b;
    store_epoch <= beat_epoch;
    store_pair <= beat_pair;
    store_row <= beat_row;
    store_data <= beat_data_b;
  end

endmodule
