Design review
=============

Before design work the plan was checked by working concrete cases through it step by step. The cases
covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Every fault below was shown with a failing case,
and the specification was changed to fix it. A serious fault breaks a requirement in normal operation
or at sign-off, and a lesser one costs a corner case or some margin. Any later change to the
architecture is checked in the same way.

DR-16 to DR-21 come from a second reading of the plan, made after both levels had been routed once.
Each case was turned into a directed test and run on the design as it stood. DR-16, DR-17 and DR-21
were already handled by the design, though the specification's text still described the plan's
scheme for DR-16 and DR-17. DR-18 was handled except for an access accepted just before a core reset,
which was carried out after it; DR-19 and DR-20 failed. All three were fixed. The test of DR-17 found
DR-22, which was fixed after RTL freeze.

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
     - Each bank serves the ports round robin, so contention adds at most 3 cycles. The packer works a
       whole basic frame ahead with tagged requests and puts the returns back in order (DR-16, DR-17).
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
   * - DR-16
     - A container of 15-bit components fills 60 line bits a bank word, so line word 0 takes all of
       one bank word and 4 bits of the next. Requested from two banks, the second word can return
       first, and written by address into a macro without a write mask, the two overwrite each other.
     - Serious
     - Each sample is requested with a tag, and the packer retires the returns in request order from a
       16-slot reorder buffer into its funnel shifter, which writes only complete line words.
     - Testbench run ``streams``, case 1: 15-bit and 12-bit containers on four identical ports with
       bank contention, every line bit compared: passes (run 11); in run 10 it stopped on the stream
       limit of DR-22 first
   * - DR-17
     - With one outstanding request per port and bank and a round trip of about 12 cycles, a port gets
       at most 0.33 words a cycle, short of the 0.37 that full load needs during the data blocks.
     - Serious
     - Up to 16 tagged requests per port, one a cycle, and the packer walks each basic frame's map a
       whole frame ahead, so container density does not change the rate that it needs.
     - Testbench run ``streams``, case 2: 180 packed 8-bit samples a frame on all four ports at full
       load, no underflow and exact data: passes at 69.12% busy (run 11); in run 10 it found DR-22
   * - DR-18
     - After an odd number of register accesses, a reset of one clock domain alone leaves the two ends
       of the request toggle unequal, so the core sees an access that nobody made, and a core reset
       between request and answer hangs the processor's bus.
     - Serious
     - Both ends of the handshake are reset from either pin, the AXI4-Lite readies stay low until the
       core side is out of reset, and an access cut off by a core reset is answered with SLVERR.
     - Testbench runs ``reset_core`` and ``reset_axil``, case 3: no access repeated after either reset,
       and an access in flight answered SLVERR: passes (run 10)
   * - DR-19
     - A carrier of one sample a basic frame loses its link with one sample of a beat held. After the
       relink, that sample leads the next beat, and every later sample moves by one place and by a
       multiple of 260 ns in time.
     - Serious
     - Reading restarts at a hyperframe start after FRAME_SYNC, and a receive context drops a partial
       beat when its first sample of basic frame 0 arrives, so each hyperframe starts a beat.
     - Testbench run ``relink``, case 4: a link dropped after a partial beat, with beats on the
       4-sample grid and the same delay from the line after the relink: passes, 579.3 ns from the line before the drop and 578.3 ns after (run 10)
   * - DR-20
     - A transmit beat dropped on a full context lets the next beat take its place, so the carrier is
       sent one beat early until a core reset. An empty context shifts it the other way.
     - Serious
     - A mark on ``s_axis_tuser`` gives each carrier's first beat of a hyperframe. A drop or an
       underflow empties the context, which waits for the next mark and starts it at basic frame 0.
       A hyperframe mark, rather than a radio-frame one, bounds the loss to 66.7 us.
     - Testbench run ``regs``, case 5: a dropped beat and an underflow, each followed by exact samples
       from the next mark: passes (run 10)
   * - DR-21
     - Four links share one C&M interface each way with nothing to tell the link, so two links'
       messages interleave on receive and a transmit word has no destination.
     - Serious
     - ``cm_tx_port`` and ``cm_rx_port`` name the link, each link has queues of four words, receive
       serves the links round robin, and a word for a full transmit queue waits on the interface.
     - Testbench run ``cm_vendor``, case 6: words for ports 0 and 2 in one hyperframe kept apart and in
       order: passes (run 10)
   * - DR-22
     - Four ports with equal maps read their transmit contexts in lockstep, so their requests meet on
       one bank after another during the data blocks. Port reads have priority, and the stream side
       stalls while any bank's write queue is above its level, so ``s_axis`` takes 62 to 66% of
       cycles against the 69.1% of full load, and the contexts run dry.
     - Serious
     - Each bank's stream write queue holds 16 words instead of 8, and ``s_axis`` stalls only above 10,
       so a burst of port reads on one bank no longer stops the stream. Pacing the packers' requests
       instead made every run underflow and was not kept.
     - Testbench runs ``contention`` and ``streams``: both pass, case 2 at 69.12% busy with 864 stall
       cycles and 1,066 cycles with nothing to send in its window (run 11)
