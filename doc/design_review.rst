Design review
=============

Before design work the plan was checked by working concrete cases through it step by step. The cases
covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Every fault below was shown with a failing case,
and the specification was changed to fix it. A serious fault breaks a requirement in normal operation
or at sign-off, and a lesser one costs a corner case or some margin. Any later change to the
architecture is checked in the same way.

The last column names the testbench run, the assertion or the flow check that covers each fault, and
what it showed. A cover marked open has not been done in full.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four ports with equal fibres and equal maps ask one transmit bank for the same word in the same
       cycle. Without an order among ports, ports 1 to 3 get every word 1 to 3 cycles after the depth
       that the transmit advance assumes. A random model put 15 to 58% of one port's words late.
     - Serious
     - Each bank serves the ports round robin with one outstanding request each, so contention adds at
       most 3 cycles. The packer requests 10 cycles ahead and writes returned words by address.
     - Testbench run ``contention``, four identical ports with equal advances, every sample checked:
       passes (run 05)
   * - DR-2
     - With one or two repeaters, a near bank and a far bank serving one port deliver consecutive words
       on the same edge or swapped, even without contention.
     - Serious
     - Exactly 7 registers on every bank and port pair, with short paths padded. The transmit advance
       uses that constant.
     - Assertion of the depth in the transmit crossbar RTL: held in every run of the project's own
       builds with assertions on, and seen to fire on a copy with one register removed and one added.
       The sign-off command's bench build names no assertion option, so there it may go unchecked
   * - DR-3
     - A line full of 8-bit containers carries 360 samples per port per basic frame. That is 138% of
       each stream and 1.38 accesses a cycle on each single-port bank.
     - Serious
     - Full load is 180 samples per port per basic frame whatever the width. A map beyond it, or with
       an AxC at or above ``NUM_AXC``, is flagged with an interrupt.
     - Testbench runs ``map_errors`` with an over-full map, and ``workload`` at full load with mixed
       widths: both pass (run 05)
   * - DR-4
     - A carrier with one sample per basic frame writes the low half of a bank word, and the next
       frame's sample overwrites it, because the macro has no write mask.
     - Serious
     - Each receive context holds one pending sample and writes whole words. Transmit reads do not
       consume and select the half.
     - Testbench run ``workload`` with carriers of 1 and 3 samples per basic frame in both directions:
       passes (run 05)
   * - DR-5
     - An even alignment delay puts arrival writes and fixed-time reads on the same receive macro in
       the same cycle for 35 to 90% of words. The transmit macro collides at most cycle offsets.
     - Serious
     - The fixed-time read wins. Writes wait in a holding register (receive) or a four-entry queue
       (transmit). A read of an unwritten or overwritten word raises an alignment error.
     - Testbench run ``contention`` over odd and even alignment delays and several lane phases, every
       sample checked: passes (run 05)
   * - DR-6
     - An outline sized from the first synthesis (84 x 118 um) routes at about 65%, and anywhere from
       59 to 69%, once scan and repair are added.
     - Serious
     - Size for 56% of the routed design (91 x 127 um estimated), re-derive from the first routed
       partition and fix the outline at RTL freeze.
     - Utilization of the first routed partition: 53.05% (run 03) and 54% (run 04) against 56%, so
       the outline is slightly large and is to be re-derived at RTL freeze
   * - DR-7
     - Swapping an SLVT flip-flop for LVT costs about 18 ps and the kit's extra wire capacitance about
       35 ps, so every frozen path within 50 ps of critical fails after the kit update.
     - Serious
     - Pipeline for 700 ps of logic and close with 50 ps of setup to spare at SS. SLVT flip-flops go
       only where slack exceeds 50 ps, and banned classes stay under 4% of instances.
     - Setup slack at SS and banned-class share in ``runs/``: no banned cell at either level; the
       partition keeps about 130 ps, the routed top only 40.5 ps against the 50 ps margin (run 06,
       open)
   * - DR-8
     - 592 bank inputs needing about 50 ps of hold each take about 3,000 buffers, 8.7% of the top's
       cell area, before any other hold repair.
     - Serious
     - Bank address and data registers sit beside each bank's pin edge, and the banks hang on the
       register tree at their registers' latency. The hold-buffer share is budgeted per level.
     - Hold-buffer area share after the clock tree: 2.3% in the partition (run 04) and 0.79% at the
       top (run 03)
   * - DR-9
     - Registered boundary readies clear only at the next edge, so a transfer accepted on the edge
       after reset is asserted is lost. An AXI4-Lite write is neither performed nor answered, and an
       ``s_axis`` beat or C&M word disappears.
     - Serious
     - Every boundary ready and outgoing valid is gated, after its register, by the asynchronously
       asserting reset of its domain.
     - Testbench runs ``reset_core``, ``reset_axil`` and ``reset_lane``, each reset asserted just
       before an edge in mid-transfer: all pass (run 05)
   * - DR-10
     - A core reset jumps the Gray write pointer, so the lane side sees a false fill and sends stale
       blocks. A lane reset lets the deframer read stale entries as new data.
     - Serious
     - Each FIFO resets as a unit from either domain, and the reader sees it empty until both sides
       are out of reset.
     - Testbench runs ``reset_core`` and ``reset_lane`` in mid-traffic, checking idle blocks on the
       line and no stale samples on ``m_axis``: both pass (run 05)
   * - DR-11
     - Timestamps alone cannot tell which hyperframe came back when the round trip exceeds 66.7 us
       (about 6.7 km of fibre each way).
     - Serious
     - Each received hyperframe is paired with the transmitted one of the same HFN, for round trips
       up to 10 ms.
     - Testbench run ``rtd`` with a round trip longer than one hyperframe, checking the delay to
       1/16 UI: passes, 13 delays exact (run 05)
   * - DR-12
     - Single-cycle pulses between ``core_clk`` and the 2:1 ``axil_clk`` can be missed or seen twice.
     - Lesser
     - Toggle handshakes.
     - Testbench run ``regs``, interrupt status read after each kind of event: passes (run 05)
   * - DR-13
     - A beat for a full transmit context stalls ``s_axis`` for every carrier.
     - Lesser
     - The beat is dropped and counted.
     - Testbench run ``contention`` with one context left undrained while others stream: passes (run
       05)
   * - DR-14
     - The macro pins are all on one 42 um side, so a row of macros across the middle leaves them
       facing narrow side channels.
     - Lesser
     - Receive macros are stacked on the west edge and the transmit macro stands on the east edge,
       pins facing the middle.
     - Floorplan check on macro orientation: passes at both levels, and fails on its damaged case
   * - DR-15
     - Hold inside a partition reads a few ps worse in flat timing than in the partition alone.
     - Lesser
     - Partition hold closes with 10 ps to spare.
     - Flat timing of the hierarchy: the script exists and fails on its damaged case, but has not run
       on the routed levels yet (open). The partition alone reads +9.02 ps (run 04), short of its
       10 ps aim
