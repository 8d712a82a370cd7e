# Scan shift testbench
#
# Writes the testbench of a scan shift simulation for a stitched netlist:
#   tclsh scripts/scan_shift.tcl NETLIST TOP TESTBENCH CHAIN_REPORT...
# The chain reports give the chains in the order of the scan_in bits, and a report may be named
# again for each copy of a partition.

proc stop {text} {
  puts "SCAN SHIFT FAILED: $text"
  exit 1
}

lassign $argv netlist_file top testbench_file
set report_files [lrange $argv 3 end]
if {$testbench_file eq "" || ![llength $report_files]} {
  stop "usage: scan_shift.tcl NETLIST TOP TESTBENCH CHAIN_REPORT..."
}

# read the ports of the top module
if {![file readable $netlist_file]} { stop "netlist $netlist_file is missing" }
set netlist [open $netlist_file]
set in_top 0
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module (\S+) } $line -> name]} { set in_top [expr {$name eq $top}] }
  if {!$in_top} continue
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
    lappend ports $name $direction
    set widths($name) [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
  }
  if {[regexp {^\s*endmodule} $line]} break
}
close $netlist
if {![llength $ports]} { stop "no module $top with ports in $netlist_file" }
foreach required {scan_in scan_out scan_en test_mode} {
  if {![dict exists $ports $required]} { stop "$top has no port $required" }
}
puts "$top in $netlist_file: [dict size $ports] ports"

# read the chain lengths, each report's chains in order
set lengths {}
foreach report_file $report_files {
  if {![file readable $report_file]} { stop "chain report $report_file is missing" }
  set report [open $report_file]
  set expected 0
  while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      if {$index != $expected} { stop "$report_file lists chain $index where chain $expected belongs" }
      incr expected
      lappend lengths $length
    } elseif {![regexp {^  \S} $line]} {
      stop "unread line in $report_file: $line"
    }
  }
  close $report
  if {!$expected} { stop "$report_file lists no chain" }
  puts "$report_file: $expected chains"
}
set chains [llength $lengths]
if {$widths(scan_in) != $chains || $widths(scan_out) != $chains} {
  stop "$top has $widths(scan_in) scan inputs and $widths(scan_out) scan outputs for $chains chains"
}
set longest [tcl::mathfunc::max {*}$lengths]

# Clocks all run together, because no chain mixes clock domains. Resets stay released, since the
# scan flip-flops have none, and every other input is held at 0.
set connections {}
foreach {name direction} $ports {
  switch -glob -- $name {
    *clk { set value clock }
    *rst_n { set value "'1" }
    scan_en - test_mode { set value "1'b1" }
    scan_in { set value scan_in }
    scan_out { set value scan_out }
    default { set value [expr {$direction eq "input" ? "'0" : ""}] }
  }
  lappend connections "    .$name ($value)"
}

# write the testbench
set tail 256
set testbench [open $testbench_file w]
puts $testbench [string map [list @TOP@ $top @CHAINS@ $chains @CYCLES@ [expr {$longest + $tail}] \
  @LENGTHS@ [join $lengths ", "] @CONNECTIONS@ [join $connections ",\n"]] {// Scan shift testbench, written by scripts/scan_shift.tcl

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = @CHAINS@;
  localparam int Cycles = @CYCLES@;
  localparam int Length [Chains] = '{@LENGTHS@};

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  logic [Chains-1:0] shifted [Cycles];
  int                first_known [Chains];
  int                checked [Chains];
  int                wrong [Chains];
  int                failed;
  int                registers;

  @TOP@ dut (
@CONNECTIONS@
  );

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      first_known[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    $display("shifting %0d cycles through %0d chains with scan_en and test_mode at 1", Cycles, Chains);

    // Shift random bits in. After edge e the last register of a chain of length L holds the bit
    // applied before edge e - L + 1, inverted once for each register.
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = 1'($urandom_range(1, 0));
      end
      shifted[cycle] = scan_in;
      #5 clock = 1'b1;
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (cycle + 1 >= Length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (shifted[cycle + 1 - Length[chain]][chain] ^ 1'(Length[chain] % 2))) begin
            wrong[chain]++;
          end
        end
      end
      #4 clock = 1'b0;
    end

    // judge each chain
    failed = 0;
    registers = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      registers += Length[chain];
      $display("chain %0d: %0d registers, %s, out after %0d shifts, %0d of %0d bits wrong", chain, Length[chain],
        Length[chain] % 2 ? "inverting" : "not inverting", first_known[chain], wrong[chain], checked[chain]);
      if (first_known[chain] != Length[chain] || wrong[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d does not shift as its %0d registers should", chain, Length[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, Chains);
      $fatal(1);
    end
    $display("SCAN SHIFT PASSED: %0d chains, %0d registers, each bit out after its chain's length", Chains, registers);
    $finish;
  end

endmodule}]
close $testbench
puts "wrote $testbench_file: $chains chains, longest $longest, [expr {$longest + $tail}] cycles"
