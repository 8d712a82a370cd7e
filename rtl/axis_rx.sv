// Receive stream scheduler

module axis_rx #(
  parameter int NUM_AXC = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  // contexts holding a beat
  input  logic [NUM_AXC-1:0] ctx_ready,

  // beat claims and their bank addresses
  output logic               claim_valid,
  output logic [NUM_AXC-1:0] claim_select,
  output logic [3:0]         claim_slot,
  input  logic               fetch_valid,
  input  logic               fetch_cancel,
  input  logic [3:0]         fetch_slot,
  input  logic [5:0]         fetch_axc,
  input  logic               fetch_epoch,
  input  logic               fetch_pair,
  input  logic [7:0]         fetch_row,

  // bank reads
  output logic               read_valid,
  output logic               read_pair,
  output logic [7:0]         read_row,
  output logic [3:0]         read_slot,
  input  logic [3:0]         rdata_valid,
  input  logic [3:0][3:0]    rdata_slot,
  input  logic [3:0][63:0]   rdata_word,

  // space freed in the context
  output logic               free_valid,
  output logic [5:0]         free_axc,
  output logic               free_epoch,

  // stream out
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [127:0]       m_axis_tdata,
  output logic [5:0]         m_axis_tdest
);

  localparam int N = NUM_AXC;
  localparam int SLOTS = 16;
  localparam int WIDTH = 64;

  // round-robin choice of a context

  logic [N-1:0] ready_q;
  logic [N-1:0] previous_grant;
  logic [N-1:0] pointer;
  logic [N-1:0] upper_mask;
  logic [N-1:0] candidates;
  logic [N-1:0] upper_candidates;
  logic [N-1:0] upper_first;
  logic [N-1:0] any_first;
  logic [N-1:0] grant;
  logic [4:0]   slot_count;
  logic [3:0]   slot_tail;
  logic         slot_free;

  function automatic logic [N-1:0] spread_up(input logic [N-1:0] bits);
    logic [WIDTH-1:0] spread;
    spread = {{(WIDTH - N){1'b0}}, bits};
    spread = spread | (spread << 1);
    spread = spread | (spread << 2);
    spread = spread | (spread << 4);
    spread = spread | (spread << 8);
    spread = spread | (spread << 16);
    spread = spread | (spread << 32);
    return spread[N-1:0];
  endfunction

  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    return request & ~spread_up(request << 1);
  endfunction

  // register the offers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ctx_ready;
    end
  end

  // A context granted in the last two cycles is not yet charged for its beat in ready_q, so it
  // sits out; one carrier still gets a beat every third cycle.
  assign candidates = ready_q & ~claim_select & ~previous_grant;
  assign upper_candidates = candidates & upper_mask;
  assign upper_first = first_one(upper_candidates);
  assign any_first = first_one(candidates);
  assign slot_free = (slot_count != 5'(SLOTS));
  assign grant = !slot_free ? '0 : ((|upper_candidates) ? upper_first : any_first);

  // The round-robin mask follows the grant a cycle late, to keep it off the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_select <= '0;
      previous_grant <= '0;
      pointer <= '0;
      upper_mask <= '1;
    end else begin
      claim_valid <= |grant;
      claim_select <= grant;
      previous_grant <= claim_select;
      if (claim_valid) begin
        pointer <= claim_select;
      end
      upper_mask <= spread_up(pointer << 1);
    end
  end

  always_ff @(posedge clk) begin
    claim_slot <= slot_tail;
  end

  // bank reads for each claimed beat

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid & !fetch_cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= fetch_pair;
    read_row <= fetch_row;
    read_slot <= fetch_slot;
  end

  // reorder slots, released in claim order

  logic [SLOTS-1:0] slot_low;
  logic [SLOTS-1:0] slot_high;
  logic [SLOTS-1:0] slot_cancel;
  logic [5:0]       slot_axc   [SLOTS];
  logic             slot_epoch [SLOTS];
  logic [127:0]     slot_data  [SLOTS];
  logic [3:0]       slot_head;
  logic             head_done;
  logic             head_pop;
  logic             head_send;
  logic             pass_ready;

  assign head_done = (slot_count != 5'd0) &
                     ((slot_low[slot_head] & slot_high[slot_head]) | slot_cancel[slot_head]);
  assign head_pop = head_done & (pass_ready | slot_cancel[slot_head]);
  assign head_send = head_pop & !slot_cancel[slot_head];

  // track slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_low <= '0;
      slot_high <= '0;
      slot_cancel <= '0;
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (rdata_valid[b] && (b % 2 == 0)) begin
          slot_low[rdata_slot[b]] <= 1'b1;
        end
        if (rdata_valid[b] && (b % 2 == 1)) begin
          slot_high[rdata_slot[b]] <= 1'b1;
        end
      end
      if (fetch_valid && fetch_cancel) begin
        slot_cancel[fetch_slot] <= 1'b1;
      end
      if (head_pop) begin
        slot_low[slot_head] <= 1'b0;
        slot_high[slot_head] <= 1'b0;
        slot_cancel[slot_head] <= 1'b0;
      end
      slot_head <= slot_head + {3'd0, head_pop};
      slot_tail <= slot_tail + {3'd0, |grant};
      slot_count <= slot_count + {4'd0, |grant} - {4'd0, head_pop};
    end
  end

  // store the words and the carrier of each slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rdata_valid[b]) begin
        slot_data[rdata_slot[b]][64 * (b % 2) +: 64] <= rdata_word[b];
      end
    end
    if (fetch_valid) begin
      slot_axc[fetch_slot] <= fetch_axc;
      slot_epoch[fetch_slot] <= fetch_epoch;
    end
  end

  // free the context space of each beat sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= head_send;
    end
  end

  always_ff @(posedge clk) begin
    free_axc <= slot_axc[slot_head];
    free_epoch <= slot_epoch[slot_head];
  end

  // output register with skid entry

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [5:0]   out_dest_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [5:0]   skid_dest_q;
  logic         out_take;

  assign pass_ready = !skid_valid_q;
  assign out_take = !out_valid_q | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid_q <= skid_valid_q | head_send;
        skid_valid_q <= 1'b0;
      end else if (head_send) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_dest_q <= skid_dest_q;
      end else begin
        out_data_q <= slot_data[slot_head];
        out_dest_q <= slot_axc[slot_head];
      end
    end
    if (!out_take && head_send) begin
      skid_data_q <= slot_data[slot_head];
      skid_dest_q <= slot_axc[slot_head];
    end
  end

  // Valid drops with the reset itself, so no beat completes on the edge of reset.
  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tdest = out_dest_q;

endmodule
