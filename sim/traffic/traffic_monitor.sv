// Traffic monitor for the top-level testbench: an optional build, bound into the datapath units from
// outside them, that measures how deep the datapath's queues run under the testbench's traffic. The
// locked testbench and the RTL are unchanged; `make traffic` builds the two together with this file
// and scripts/traffic_table.py turns the TRAFFIC lines below into the queue-depth table.
//
// Each figure is printed once at the end of the simulation as "TRAFFIC <figure> <value>".

`timescale 1ns/1ps

// Receive crossbar. The per-port store is a model on the recorded traffic, not a unit of the RTL: each
// port queues the bank of every word that it completes, and each bank takes one word a cycle from the
// ports' queue heads in round robin. Its peak is the depth that a store of words per port would need.
// The bank write queues are those of the RTL.
module traffic_rx_monitor (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      word_valid,
  input logic [3:0][1:0] word_bank,
  input logic [4:0]      write_count [4]
);
  int unsigned store [4][$];
  int unsigned store_max [4] = '{default: 0};
  int unsigned queue_max = 0;
  logic [1:0]  turn [4] = '{default: 2'd3};
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) store[p].delete();
    end else begin
      cycles++;
      for (int b = 0; b < 4; b++) begin
        for (int s = 1; s <= 4; s++) begin
          int unsigned p;
          p = (turn[b] + s) % 4;
          if (store[p].size() > 0 && store[p][0] == b) begin
            void'(store[p].pop_front());
            turn[b] = 2'(p);
            break;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (word_valid[p]) store[p].push_back(int'(word_bank[p]));
        if (store[p].size() > store_max[p]) store_max[p] = store[p].size();
      end
      for (int b = 0; b < 4; b++) if (write_count[b] > queue_max) queue_max = write_count[b];
    end
  end

  final begin
    $display("TRAFFIC rx_cycles %0d", cycles);
    for (int p = 0; p < 4; p++) $display("TRAFFIC rx_port%0d_store_max %0d", p, store_max[p]);
    $display("TRAFFIC rx_bank_write_queue_max %0d", queue_max);
  end
endmodule

// Transmit crossbar: the deepest bank write queue, the longest run of cycles in which the ports'
// reads hold one bank, and the cycles in which the transmit buffer had no room for a beat.
module traffic_tx_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] write_count [4],
  input logic [3:0] bank_read,
  input logic       write_space
);
  int unsigned queue_max = 0;
  int unsigned run [4] = '{default: 0};
  int unsigned run_max = 0;
  longint unsigned no_space = 0;
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      for (int b = 0; b < 4; b++) begin
        if (write_count[b] > queue_max) queue_max = write_count[b];
        run[b] = bank_read[b] ? run[b] + 1 : 0;
        if (run[b] > run_max) run_max = run[b];
      end
      if (!write_space) no_space++;
    end
  end

  final begin
    $display("TRAFFIC tx_cycles %0d", cycles);
    $display("TRAFFIC tx_bank_write_queue_max %0d", queue_max);
    $display("TRAFFIC tx_bank_read_run_max %0d", run_max);
    $display("TRAFFIC tx_cycles_without_space %0d", no_space);
  end
endmodule

// Stream receive side: the most beat slots in use at once.
module traffic_axis_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] slot_count
);
  int unsigned slots_max = 0;
  always @(posedge clk) if (rst_n && slot_count > slots_max) slots_max = slot_count;
  final $display("TRAFFIC axis_rx_slots_max %0d", slots_max);
endmodule

bind xbar_rx traffic_rx_monitor u_traffic_rx (
  .clk, .rst_n, .word_valid, .word_bank,
  .write_count('{g_bank[0].write_count, g_bank[1].write_count, g_bank[2].write_count, g_bank[3].write_count}));

bind xbar_tx traffic_tx_monitor u_traffic_tx (
  .clk, .rst_n,
  .write_count('{g_bank[0].write_count, g_bank[1].write_count, g_bank[2].write_count, g_bank[3].write_count}),
  .bank_read({|g_bank[3].wants, |g_bank[2].wants, |g_bank[1].wants, |g_bank[0].wants}),
  .write_space);

bind axis_rx traffic_axis_monitor u_traffic_axis (.clk, .rst_n, .slot_count);
