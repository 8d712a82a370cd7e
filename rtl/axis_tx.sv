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
  input  logic [9:0]       store_discard,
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
  // A beat is dropped, or a second mark discards the beats its context held, or both at once.
  logic [10:0] drop_step;
  logic        drop_now;
  logic [31:0] drop_base;
  logic [10:0] drop_low;
  logic [21:0] drop_high_up;

  // Build the increment of the upper bits from a prefix AND, which a generic adder leaves as a slow ripple.
  always_comb begin
    drop_step = store_valid ? {1'b0, store_discard} + {10'd0, store_drop} : 11'd0;
    drop_base = drop_count_clear ? 32'd0 : drop_count;
    drop_low = {1'b0, drop_base[9:0]} + drop_step;
    drop_high_up = {drop_base[30:10], 1'b1};
    drop_high_up = drop_high_up & {drop_high_up[20:0], 1'b1};
    drop_high_up = drop_high_up & {drop_high_up[19:0], 2'b11};
    drop_high_up = drop_high_up & {drop_high_up[17:0], 4'hF};
    drop_high_up = drop_high_up & {drop_high_up[13:0], 8'hFF};
    drop_high_up = drop_high_up & {drop_high_up[5:0], 16'hFFFF};
    drop_high_up = drop_base[31:10] ^ drop_high_up;
  end

  assign drop_now = drop_step != 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_event <= drop_now;
      if (!drop_low[10]) begin
        drop_count <= {drop_base[31:10], drop_low[9:0]};
      end else if (&drop_base[31:10]) begin
        drop_count <= 32'hFFFF_FFFF;
      end else begin
        drop_count <= {drop_high_up, drop_low[9:0]};
      end
    end
  end

endmodule
