// Transmit stream intake

module axis_tx (
  input  logic             clk,
  input  logic             rst_n,

  // stream in
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [127:0]     s_axis_tdata,
  input  logic [5:0]       s_axis_tdest,
  input  logic             s_axis_tuser,

  // beat to the contexts and its outcome
  output logic             beat_valid,
  output logic [5:0]       beat_axc,
  output logic [127:0]     beat_data,
  output logic             beat_mark,
  input  logic             store_valid,
  input  logic             store_drop,
  input  logic [5:0]       store_axc,
  input  logic             store_epoch,
  input  logic             store_pair,
  input  logic [7:0]       store_row,
  input  logic [127:0]     store_data,

  // bank writes
  output logic             write_valid,
  output logic             write_pair,
  output logic [7:0]       write_row,
  output logic [3:0]       write_slot,
  output logic [127:0]     write_data,
  input  logic             write_space,
  input  logic [3:0]       written_valid,
  input  logic [3:0][3:0]  written_slot,

  // samples made readable
  output logic             commit_valid,
  output logic [5:0]       commit_axc,
  output logic             commit_epoch,

  // dropped beats
  output logic             drop_event,
  output logic [31:0]      drop_count,
  input  logic             drop_count_clear
);

  localparam int SLOTS = 16;

  // Up to six beats are on their way to the ring after its level is sampled.
  localparam int RING_LEVEL = SLOTS - 6;

  logic        ready_q;
  logic [4:0]  ring_count;
  logic [4:0]  ring_count_d;
  logic        accept;

  // Ready drops with the reset itself, so no beat is taken on the edge of reset.
  assign s_axis_tready = ready_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= write_space & (ring_count_d <= 5'(RING_LEVEL));
    end
  end

  // capture the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_axc <= s_axis_tdest;
      beat_data <= s_axis_tdata;
      beat_mark <= s_axis_tuser;
    end
  end

  // send accepted beats to the banks with a ring slot
  logic [3:0] ring_head;
  logic [3:0] ring_tail;

  assign write_valid = store_valid & !store_drop;
  assign write_pair = store_pair;
  assign write_row = store_row;
  assign write_slot = ring_tail;
  assign write_data = store_data;

  // commit beats in order once both words are written
  logic [SLOTS-1:0] ring_low;
  logic [SLOTS-1:0] ring_high;
  logic [5:0]       ring_axc   [SLOTS];
  logic             ring_epoch [SLOTS];
  logic             head_done;

  assign head_done = (ring_count != 5'd0) & ring_low[ring_head] & ring_high[ring_head];
  assign ring_count_d = ring_count + {4'd0, write_valid} - {4'd0, head_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_low <= '0;
      ring_high <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (written_valid[b] && (b % 2 == 0)) begin
          ring_low[written_slot[b]] <= 1'b1;
        end
        if (written_valid[b] && (b % 2 == 1)) begin
          ring_high[written_slot[b]] <= 1'b1;
        end
      end
      if (head_done) begin
        ring_low[ring_head] <= 1'b0;
        ring_high[ring_head] <= 1'b0;
      end
      ring_head <= ring_head + {3'd0, head_done};
      ring_tail <= ring_tail + {3'd0, write_valid};
      ring_count <= ring_count_d;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      ring_axc[ring_tail] <= store_axc;
      ring_epoch[ring_tail] <= store_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    commit_axc <= ring_axc[ring_head];
    commit_epoch <= ring_epoch[ring_head];
  end

  // count dropped beats
  logic        drop_now;
  logic [31:0] carry_in;

  // Build the increment from a prefix AND, which a generic adder leaves as a slow ripple.
  always_comb begin
    carry_in = {drop_count[30:0], 1'b1};
    carry_in = carry_in & {carry_in[30:0], 1'b1};
    carry_in = carry_in & {carry_in[29:0], 2'b11};
    carry_in = carry_in & {carry_in[27:0], 4'hF};
    carry_in = carry_in & {carry_in[23:0], 8'hFF};
    carry_in = carry_in & {carry_in[15:0], 16'hFFFF};
  end

  assign drop_now = store_valid & store_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_event <= drop_now;
      if (drop_count_clear) begin
        drop_count <= {31'd0, drop_now};
      end else if (drop_now && (drop_count != 32'hFFFF_FFFF)) begin
        drop_count <= drop_count ^ carry_in;
      end
    end
  end

endmodule
