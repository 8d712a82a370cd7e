// Transmit crossbar and banks

module xbar_tx (
  input  logic             clk,
  input  logic             rst_n,

  // partition requests
  input  logic [3:0]       xtx_req_valid,
  input  logic [3:0][5:0]  xtx_req_axc,
  input  logic [3:0][3:0]  xtx_req_tag,
  input  logic [3:0]       xtx_req_frame0,

  // registered requests to the contexts
  output logic [3:0]       request_valid,
  output logic [3:0][5:0]  request_axc,
  output logic [3:0][3:0]  request_tag,
  output logic [3:0]       request_frame0,

  // jobs from the contexts, one per port
  input  logic [3:0]       job_valid,
  input  logic [3:0][1:0]  job_kind,
  input  logic [3:0][1:0]  job_bank,
  input  logic [3:0][7:0]  job_row,
  input  logic [3:0]       job_half,
  input  logic [3:0][3:0]  job_tag,
  input  logic [3:0]       job_release,
  input  logic [3:0][5:0]  job_axc,
  input  logic [3:0]       job_epoch,

  // word releases back to the contexts
  output logic [3:0]       release_valid,
  output logic [3:0][5:0]  release_axc,
  output logic [3:0]       release_epoch,

  // beat writes from the stream side
  input  logic             write_valid,
  input  logic             write_pair,
  input  logic [7:0]       write_row,
  input  logic [3:0]       write_slot,
  input  logic [127:0]     write_data,
  output logic             write_space,
  output logic [3:0]       written_valid,
  output logic [3:0][3:0]  written_slot,

  // partition responses
  output logic [3:0]       xtx_rsp_valid,
  output logic [3:0][3:0]  xtx_rsp_tag,
  output logic [3:0][31:0] xtx_rsp_data
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REUSE = 2'd2;

  // A port has at most 16 requests outstanding, so its job queue and head never overflow.
  localparam int JOB_DEPTH = 16;
  localparam int WRITE_DEPTH = 16;

  // Up to six beats are accepted after the queue level is sampled, one word per bank each.
  localparam int SPACE_LEVEL = 10;

  // capture the partition requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= xtx_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_axc <= xtx_req_axc;
    request_tag <= xtx_req_tag;
    request_frame0 <= xtx_req_frame0;
  end

  // job queue of each port

  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_kind;
  logic [3:0][1:0]  head_bank;
  logic [3:0][7:0]  head_row;
  logic [3:0]       head_half;
  logic [3:0][3:0]  head_tag;
  logic [3:0]       head_release;
  logic [3:0][5:0]  head_axc;
  logic [3:0]       head_epoch;
  logic [3:0]       issue;
  logic [3:0][3:0]  bank_grant;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0] queue_kind    [JOB_DEPTH];
    logic [1:0] queue_bank    [JOB_DEPTH];
    logic [7:0] queue_row     [JOB_DEPTH];
    logic       queue_half    [JOB_DEPTH];
    logic [3:0] queue_tag     [JOB_DEPTH];
    logic       queue_release [JOB_DEPTH];
    logic [5:0] queue_axc     [JOB_DEPTH];
    logic       queue_epoch   [JOB_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic       queue_empty;
    logic       held_valid;
    logic [1:0] held_kind;
    logic [1:0] held_bank;
    logic [7:0] held_row;
    logic       held_half;
    logic [3:0] held_tag;
    logic       held_release;
    logic [5:0] held_axc;
    logic       held_epoch;
    logic       refill;
    logic       push;
    logic       pop;
    logic       take_new;

    // The head sits in a register, so the queue's read mux stays off the grant path; an
    // empty head passes the new job straight through.
    assign queue_empty = (queue_count == 5'd0);
    assign head_valid[p] = held_valid | job_valid[p];
    assign head_kind[p] = held_valid ? held_kind : job_kind[p];
    assign head_bank[p] = held_valid ? held_bank : job_bank[p];
    assign head_row[p] = held_valid ? held_row : job_row[p];
    assign head_half[p] = held_valid ? held_half : job_half[p];
    assign head_tag[p] = held_valid ? held_tag : job_tag[p];
    assign head_release[p] = held_valid ? held_release : job_release[p];
    assign head_axc[p] = held_valid ? held_axc : job_axc[p];
    assign head_epoch[p] = held_valid ? held_epoch : job_epoch[p];

    // Jobs that need no bank leave at once, reads when their bank grants them.
    assign issue[p] = head_valid[p] & ((head_kind[p] != KIND_READ) | (|bank_grant[p]));

    // refill the head from the queue, else from the new job
    assign refill = !held_valid | issue[p];
    assign pop = held_valid & issue[p] & !queue_empty;
    assign take_new = job_valid[p] & held_valid & issue[p] & queue_empty;
    assign push = job_valid[p] & held_valid & !take_new;

    // Write every new job at the tail, pushed or not, to keep the grant off the write enables.
    // The tail slot is always free because the head register holds one of the 16 jobs.
    always_ff @(posedge clk) begin
      if (job_valid[p]) begin
        queue_kind[queue_tail] <= job_kind[p];
        queue_bank[queue_tail] <= job_bank[p];
        queue_row[queue_tail] <= job_row[p];
        queue_half[queue_tail] <= job_half[p];
        queue_tag[queue_tail] <= job_tag[p];
        queue_release[queue_tail] <= job_release[p];
        queue_axc[queue_tail] <= job_axc[p];
        queue_epoch[queue_tail] <= job_epoch[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        held_valid <= 1'b0;
      end else begin
        queue_head <= queue_head + {3'd0, pop};
        queue_tail <= queue_tail + {3'd0, push};
        queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
        if (refill) begin
          held_valid <= pop | take_new | (job_valid[p] & !held_valid & !issue[p]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        held_kind <= queue_kind[queue_head];
        held_bank <= queue_bank[queue_head];
        held_row <= queue_row[queue_head];
        held_half <= queue_half[queue_head];
        held_tag <= queue_tag[queue_head];
        held_release <= queue_release[queue_head];
        held_axc <= queue_axc[queue_head];
        held_epoch <= queue_epoch[queue_head];
      end else if (refill) begin
        held_kind <= job_kind[p];
        held_bank <= job_bank[p];
        held_row <= job_row[p];
        held_half <= job_half[p];
        held_tag <= job_tag[p];
        held_release <= job_release[p];
        held_axc <= job_axc[p];
        held_epoch <= job_epoch[p];
      end
    end
  end

  // bank arbitration, stream writes and banks

  logic [3:0]       bank_ce_q;
  logic [3:0]       bank_we_q;
  logic [3:0][7:0]  bank_addr_q;
  logic [3:0][63:0] bank_wdata_q;
  logic [3:0][63:0] bank_rdata;
  logic [3:0][63:0] bank_out_q;
  logic [3:0]       space;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]  write_row_q  [WRITE_DEPTH];
    logic [63:0] write_data_q [WRITE_DEPTH];
    logic [3:0]  write_slot_q [WRITE_DEPTH];
    logic [3:0]  write_head;
    logic [3:0]  write_tail;
    logic [4:0]  write_count;
    logic [4:0]  write_count_d;
    logic        write_push;
    logic        write_pop;
    logic [3:0]  wants;
    logic [1:0]  turn;
    logic [3:0]  chosen;
    logic [1:0]  chosen_port;

    // round robin over the ports, starting after the last one served
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        wants[p] = head_valid[p] & (head_kind[p] == KIND_READ) & (head_bank[p] == 2'(b));
      end
      chosen = '0;
      chosen_port = '0;
      for (int step = 4; step >= 1; step--) begin
        if (wants[2'(turn + 2'(step))]) begin
          chosen = 4'b0001 << (2'(turn + 2'(step)));
          chosen_port = 2'(turn + 2'(step));
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_grant
      assign bank_grant[p][b] = chosen[p];
    end

    // Port reads go first; the stream write waits for a free cycle.
    assign write_push = write_valid & (write_pair == 1'(b / 2));
    assign write_pop = !(|wants) & (write_count != 5'd0);
    assign write_count_d = write_count + {4'd0, write_push} - {4'd0, write_pop};

    always_ff @(posedge clk) begin
      if (write_push) begin
        write_row_q[write_tail] <= write_row;
        write_data_q[write_tail] <= write_data[64 * (b % 2) +: 64];
        write_slot_q[write_tail] <= write_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 2'd3;
        write_head <= '0;
        write_tail <= '0;
        write_count <= '0;
        space[b] <= 1'b0;
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
        written_valid[b] <= 1'b0;
      end else begin
        if (|wants) begin
          turn <= chosen_port;
        end
        write_head <= write_head + {3'd0, write_pop};
        write_tail <= write_tail + {3'd0, write_push};
        write_count <= write_count_d;
        space[b] <= (write_count_d <= 5'(SPACE_LEVEL));
        bank_ce_q[b] <= (|wants) | write_pop;
        bank_we_q[b] <= write_pop;
        written_valid[b] <= write_pop;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr_q[b] <= (|wants) ? head_row[chosen_port] : write_row_q[write_head];
      bank_wdata_q[b] <= write_data_q[write_head];
      written_slot[b] <= write_slot_q[write_head];
      bank_out_q[b] <= bank_rdata[b];
    end
  end

  assign write_space = &space;

  // transmit banks
  sram_256x64 u_bank_tx0 (
    .clk   (clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (bank_wdata_q[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank_tx1 (
    .clk   (clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (bank_wdata_q[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank_tx2 (
    .clk   (clk),
    .ce    (bank_ce_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (bank_wdata_q[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank_tx3 (
    .clk   (clk),
    .ce    (bank_ce_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (bank_wdata_q[3]),
    .rdata (bank_rdata[3])
  );

  // releases of consumed words

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= issue & head_release;
    end
  end

  always_ff @(posedge clk) begin
    release_axc <= head_axc;
    release_epoch <= head_epoch;
  end

  // response pipeline, the same registers for every bank and port

  logic [3:0]       issued_valid_q;
  logic [3:0][1:0]  issued_kind_q;
  logic [3:0][1:0]  issued_bank_q;
  logic [3:0]       issued_half_q;
  logic [3:0][3:0]  issued_tag_q;
  logic [3:0]       macro_valid_q;
  logic [3:0][1:0]  macro_kind_q;
  logic [3:0][1:0]  macro_bank_q;
  logic [3:0]       macro_half_q;
  logic [3:0][3:0]  macro_tag_q;
  logic [3:0]       out_valid_q;
  logic [3:0][1:0]  out_kind_q;
  logic [3:0][1:0]  out_bank_q;
  logic [3:0]       out_half_q;
  logic [3:0][3:0]  out_tag_q;
  logic [3:0]       select_valid_q;
  logic [3:0][3:0]  select_tag_q;
  logic [3:0][31:0] select_data_q;
  logic [3:0][31:0] upper_q;
  logic [3:0]       repeat1_valid_q;
  logic [3:0][3:0]  repeat1_tag_q;
  logic [3:0][31:0] repeat1_data_q;
  logic [3:0]       repeat2_valid_q;
  logic [3:0][3:0]  repeat2_tag_q;
  logic [3:0][31:0] repeat2_data_q;
  logic [3:0]       repeat3_valid_q;
  logic [3:0][3:0]  repeat3_tag_q;
  logic [3:0][31:0] repeat3_data_q;

  // follow each job alongside the bank: address, macro, bank output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid_q <= '0;
      macro_valid_q <= '0;
      out_valid_q <= '0;
    end else begin
      issued_valid_q <= issue;
      macro_valid_q <= issued_valid_q;
      out_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issued_kind_q <= head_kind;
    issued_bank_q <= head_bank;
    issued_half_q <= head_half;
    issued_tag_q <= head_tag;
    macro_kind_q <= issued_kind_q;
    macro_bank_q <= issued_bank_q;
    macro_half_q <= issued_half_q;
    macro_tag_q <= issued_tag_q;
    out_kind_q <= macro_kind_q;
    out_bank_q <= macro_bank_q;
    out_half_q <= macro_half_q;
    out_tag_q <= macro_tag_q;
  end

  // select the bank word and its half, or the upper half kept from the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
    end else begin
      select_valid_q <= out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [63:0] word;
      word = bank_out_q[out_bank_q[p]];
      select_tag_q[p] <= out_tag_q[p];
      case (out_kind_q[p])
        KIND_READ: select_data_q[p] <= out_half_q[p] ? word[63:32] : word[31:0];
        KIND_REUSE: select_data_q[p] <= upper_q[p];
        default: select_data_q[p] <= '0;
      endcase
      if (out_valid_q[p] && (out_kind_q[p] == KIND_READ)) begin
        upper_q[p] <= word[63:32];
      end
    end
  end

  // repeat across the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat1_valid_q <= '0;
      repeat2_valid_q <= '0;
      repeat3_valid_q <= '0;
      xtx_rsp_valid <= '0;
    end else begin
      repeat1_valid_q <= select_valid_q;
      repeat2_valid_q <= repeat1_valid_q;
      repeat3_valid_q <= repeat2_valid_q;
      xtx_rsp_valid <= repeat3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    repeat1_tag_q <= select_tag_q;
    repeat1_data_q <= select_data_q;
    repeat2_tag_q <= repeat1_tag_q;
    repeat2_data_q <= repeat1_data_q;
    repeat3_tag_q <= repeat2_tag_q;
    repeat3_data_q <= repeat2_data_q;
    xtx_rsp_tag <= repeat3_tag_q;
    xtx_rsp_data <= repeat3_data_q;
  end

  // transmit depth check

  // From the edge at which bank b samples a read for port p, the partition's input register
  // takes the response exactly seven edges later, with the word the bank returned. A reset
  // inside that window empties the pipeline, so the check skips it.
  for (genvar b = 0; b < 4; b++) begin : g_depth_bank
    for (genvar p = 0; p < 4; p++) begin : g_depth_port
      property transmit_depth;
        @(posedge clk) disable iff (!rst_n)
          $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
          $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) &&
          $past(bank_ce_q[b] && !bank_we_q[b] && issued_valid_q[p] &&
                (issued_kind_q[p] == KIND_READ) && (issued_bank_q[p] == 2'(b)), 7)
          |-> (xtx_rsp_valid[p] && (xtx_rsp_tag[p] == $past(issued_tag_q[p], 7)) &&
               (xtx_rsp_data[p] == ($past(issued_half_q[p], 7) ? $past(bank_rdata[b][63:32], 6)
                                                               : $past(bank_rdata[b][31:0], 6))));
      endproperty
      assert property (transmit_depth);
    end
  end

endmodule
