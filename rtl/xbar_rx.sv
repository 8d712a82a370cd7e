// Receive crossbar and banks

module xbar_rx (
  input  logic             clk,
  input  logic             rst_n,

  // partition samples
  input  logic [3:0]       xrx_valid,
  input  logic [3:0][5:0]  xrx_axc,
  input  logic [3:0][31:0] xrx_data,
  input  logic [3:0]       xrx_frame0,

  // registered samples to the contexts
  output logic [3:0]       sample_valid,
  output logic [3:0][5:0]  sample_axc,
  output logic [3:0][31:0] sample_data,
  output logic [3:0]       sample_frame0,

  // whole-word writes from the contexts, one per port
  input  logic [3:0]       word_valid,
  input  logic [3:0][1:0]  word_bank,
  input  logic [3:0][7:0]  word_row,
  input  logic [3:0][63:0] word_data,
  output logic [3:0]       bank_busy,

  // beat reads from the stream side, one bank pair per beat
  input  logic             read_valid,
  input  logic             read_pair,
  input  logic [7:0]       read_row,
  input  logic [3:0]       read_slot,
  output logic [3:0]       rdata_valid,
  output logic [3:0][3:0]  rdata_slot,
  output logic [3:0][63:0] rdata_word
);

  localparam int WRITE_DEPTH = 16;
  localparam int READ_DEPTH = 16;

  // Three cycles of decisions (up to 12 words for one bank) are in flight behind the busy
  // flag, so it rises at half the write queue.
  localparam int BUSY_LEVEL = 8;

  // capture the partition samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= xrx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_axc <= xrx_axc;
    sample_data <= xrx_data;
    sample_frame0 <= xrx_frame0;
  end

  // bank access registers beside each bank
  logic [3:0]       bank_ce_q;
  logic [3:0]       bank_we_q;
  logic [3:0][7:0]  bank_addr_q;
  logic [3:0][63:0] bank_wdata_q;
  logic [3:0][63:0] bank_rdata;

  // read tags following the bank
  logic [3:0]       issue_valid_q;
  logic [3:0][3:0]  issue_slot_q;
  logic [3:0]       macro_valid_q;
  logic [3:0][3:0]  macro_slot_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]  write_row   [WRITE_DEPTH];
    logic [63:0] write_data  [WRITE_DEPTH];
    logic [3:0]  write_head;
    logic [3:0]  write_tail;
    logic [4:0]  write_count;
    logic [7:0]  read_row_q  [READ_DEPTH];
    logic [3:0]  read_slot_q [READ_DEPTH];
    logic [3:0]  read_head;
    logic [3:0]  read_tail;
    logic [4:0]  read_count;

    logic [3:0]       insert;
    logic [3:0][3:0]  insert_at;
    logic [2:0]       insert_count;
    logic             write_pop;
    logic             read_push;
    logic             read_pop;
    logic [4:0]       write_count_d;

    // place this cycle's words behind the tail in port order
    always_comb begin
      insert_count = 3'd0;
      for (int p = 0; p < 4; p++) begin
        insert[p] = word_valid[p] & (word_bank[p] == 2'(b));
        insert_at[p] = write_tail + {1'b0, insert_count};
        insert_count = insert_count + {2'd0, insert[p]};
      end
    end

    assign write_pop = (write_count != 5'd0);
    assign read_push = read_valid & (read_pair == 1'(b / 2));
    assign read_pop = !write_pop & (read_count != 5'd0);
    assign write_count_d = write_count + {2'd0, insert_count} - {4'd0, write_pop};

    // store queued words
    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        if (insert[p]) begin
          write_row[insert_at[p]] <= word_row[p];
          write_data[insert_at[p]] <= word_data[p];
        end
      end
      if (read_push) begin
        read_row_q[read_tail] <= read_row;
        read_slot_q[read_tail] <= read_slot;
      end
    end

    // move the queue pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_head <= '0;
        write_tail <= '0;
        write_count <= '0;
        read_head <= '0;
        read_tail <= '0;
        read_count <= '0;
        bank_busy[b] <= 1'b0;
      end else begin
        write_head <= write_head + {3'd0, write_pop};
        write_tail <= write_tail + {1'b0, insert_count};
        write_count <= write_count_d;
        read_head <= read_head + {3'd0, read_pop};
        read_tail <= read_tail + {3'd0, read_push};
        read_count <= read_count + {4'd0, read_push} - {4'd0, read_pop};
        bank_busy[b] <= (write_count_d >= 5'(BUSY_LEVEL));
      end
    end

    // Port writes go first, so a beat read never finds its word still queued.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
        issue_valid_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= write_pop | read_pop;
        bank_we_q[b] <= write_pop;
        issue_valid_q[b] <= read_pop;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr_q[b] <= write_pop ? write_row[write_head] : read_row_q[read_head];
      bank_wdata_q[b] <= write_data[write_head];
      issue_slot_q[b] <= read_slot_q[read_head];
    end

    // follow each read through the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_valid_q[b] <= 1'b0;
        rdata_valid[b] <= 1'b0;
      end else begin
        macro_valid_q[b] <= issue_valid_q[b];
        rdata_valid[b] <= macro_valid_q[b];
      end
    end

    always_ff @(posedge clk) begin
      macro_slot_q[b] <= issue_slot_q[b];
      rdata_slot[b] <= macro_slot_q[b];
      rdata_word[b] <= bank_rdata[b];
    end
  end

  // receive banks
  sram_256x64 u_bank_rx0 (
    .clk   (clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (bank_wdata_q[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank_rx1 (
    .clk   (clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (bank_wdata_q[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank_rx2 (
    .clk   (clk),
    .ce    (bank_ce_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (bank_wdata_q[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank_rx3 (
    .clk   (clk),
    .ce    (bank_ce_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (bank_wdata_q[3]),
    .rdata (bank_rdata[3])
  );

endmodule
