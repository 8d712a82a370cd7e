Design review
=============

Before design work the plan was checked by working concrete cases through it step by step. The cases
covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Every fault below was shown with a failing case,
and the specification was changed to fix it. A serious fault breaks a requirement in normal operation
or at sign-off, and a lesser one costs a corner case or some margin. A blocking fault has to be
fixed before RTL is written. Any later change to the architecture is checked in the same way.

DR-16 to DR-21 come from a second reading of the plan, made after both levels had been routed once.
Each case was turned into a directed test and run on the design as it stood. DR-16, DR-17 and DR-21
were already handled by the design, though the specification's text still described the plan's
scheme for DR-16 and DR-17. DR-18 was handled except for an access accepted just before a core reset,
which was carried out after it; DR-19 and DR-20 failed. All three were fixed. The test of DR-17 found
DR-22, which was fixed after RTL freeze.

R1.1-1 to R1.1-5 come from a reading of the release 1.1 plan, which set out to bring the top under
51,000 cells with a new AxC datapath. DR-23 to DR-35 come from the review of the fourth datapath's
specification that followed, made before any RTL by a review with no part in the scheme. It worked its
cases through the requirements, the specification, the interface and the testbench's tasks, and ran
nothing. The attempt stopped at its go/no-go count (run 23), so none of these fixes is in the design
or in ``doc/spec.rst``. Their cover is the count where it applies, and otherwise open, with the
testbench run that the review named as the one that would show the case.

R1.2-1 and R1.2-2 are weaknesses of the top's layout that its pictures by unit and its floorplan
settings show. They break no requirement and no limit, and are open for a later area and power
release.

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
   * - R1.1-1
     - The budget cannot be reached as written. The burst of testbench run ``streams`` holds 16 words
       in the receive queue of bank 0, and DR-22 needs 16 stream words a bank on transmit. As bank
       queues with four write ports these alone take 28,600 to 34,200 cells. With the context table
       (at least 3,024 registers), the 7-cycle response path (about 1,100), the bank registers (592)
       and the beat slots (about 670), the top projects to 55,000 to 61,000 cells. The best case found
       (received words held per port with one write port each, transmit queues of a derived depth,
       narrow context reads) gives a top of 46,000 to 48,000.
     - Serious
     - A register count per unit at run 13's ratios decides go or no-go before RTL, with a target of
       48,000 under the bar of 51,000. Received words are held per port with a committed position per
       context, and queue depths are derived from their cases.
     - Go/no-go count: 75,368 cells projected (run 23). It found the best case incomplete, because it
       leaves out the transmit job queues, the captures and delay stages, and three stream-side
       positions per context
   * - R1.1-2
     - The budget's figures disagree. 15,200 cells outside the datapath and 30,000 inside exceed the
       45,000 given, the range of cells a register is misquoted, and the unit synthesis reads 5.4%
       above the level's own count.
     - Lesser
     - One count with a ratio per unit, and the 5.4% correction stated.
     - The go/no-go table (run 23), and run 22, which found run 13's unit figures synthesized at a 1
       ps period
   * - R1.1-3
     - Two ports on one receive context lose samples under a plain one-writer scheme. In testbench run
       ``regs``, AxC 18 arrives on ports 0 and 1 in the same cycles, so 20 of its 40 samples a frame
       are lost. The testbench does not see the loss, but the interface does not allow it.
     - Lesser
     - Merge at the context as release 1.0 does, or take the lower-numbered port and count the other's
       samples as overflows, stated in the interface.
     - The owner rule of the fourth datapath's specification (run 23), with the gaps of DR-28 and
       DR-29. Release 1.0 merges at the context, and testbench run ``regs`` passes on it
   * - R1.1-4
     - Emptying a context under one writer needs handshakes that no count held, for a transmit
       overflow found by the stream side, an underflow found by the port side and an enable from the
       registers, about 600 registers at 24 contexts. A transmit start kept in the scheduler that
       handles one beat a cycle slips when four ports start carriers in the same cycle.
     - Lesser
     - Flush toggles and positions are owned by the side that finds the event, and counted. Start,
       running state and underflow are owned by the port side.
     - The count of run 23 (240 flush bits). The review found the handshake incomplete (DR-24 to
       DR-26)
   * - R1.1-5
     - The depth of the transmit stream queue cannot be derived from the specification alone, because
       ``s_axis`` may stall and its worst case has no bound.
     - Lesser
     - The depth and the stall level are set by the 69% of DR-22.
     - The derivation in run 23, one beat short by the review (DR-23)
   * - DR-23
     - ``s_axis_tready`` falls only once the transmit beat buffer holds 11 beats, and the beats
       accepted in that cycle and the two before it still arrive. With a bank held by port reads (up
       to 40 cycles in a row in release 1.0) the buffer reaches 14 beats and one is overrun. The
       specification allows 3 beats in flight, 10 + 3.
     - Blocking
     - 14 beats, or a stall above 9, with ``beat_space`` computed from the next count (15 beats if it
       is registered from the current count), about 147 registers more.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench runs ``streams`` (case 2) and
       ``workload`` would cover it
   * - DR-24
     - A receive beat is claimed in cycle c and a configuration flush in c + 2 resets the freed
       position to ``base``. When the beat leaves its slot at c + 6, freed moves one beat past
       ``base`` while the write position is at ``base``, so ``RX_FILL`` goes 4 below zero and a later
       beat can be overwritten before it is read. The beat slots carry no epoch.
     - Serious
     - Each slot carries the epoch, and a stale slot is discarded without advancing the freed
       position. The interface states whether beats claimed before a flush are still sent.
     - Open: the attempt stopped at its go/no-go (run 23). No testbench run covers it, because none
       enables a receive context again under traffic
   * - DR-25
     - A running transmit context with a region of 2 rows underflows. ``axis_tx`` acknowledges, a
       marked beat and four more arrive, and the fifth finds no room about 8 cycles later, which
       brings both one-bit epochs back to their old values. Releases from jobs queued before the
       underflow are then accepted, the freed position passes the written one, and beats are accepted
       over unread words.
     - Serious
     - On a flush ``xbar_tx`` clears ``job_release`` in every queued job of the AxC and marks its
       buffered beats dead, or the context stays empty until ``xbar_tx`` reports nothing of it queued.
     - Open: the attempt stopped at its go/no-go (run 23). No testbench run covers it, because the
       flushes of ``regs`` case 5 are more than 100 cycles apart
   * - DR-26
     - After an underflow the jobs for the held samples are still queued. ``axis_tx`` resets to
       ``base``, and the next marked beat overwrites the base row before those reads issue, so not
       every held sample is sent before the zeros. A flush of a running context from the stream side
       does the same.
     - Serious
     - The interlock of DR-25, or the context is emptied in place.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench run ``regs`` checks ``tx_dry_at``
       in case 5, but its marked beat comes too late to reach the case
   * - DR-27
     - A transmit AxC is carried by two ports. Port 0 is given sample 2k behind six older jobs and
       port 1 sample 2k + 1 with an empty job queue. Port 1 issues first and releases word k, and with
       a full ring the stream refills the word before port 0 reads it.
     - Serious
     - An owner rule for transmit like the one for receive, in place of the shared order that is not
       specified, or words released in sample order only once every earlier job has issued.
     - Open: the attempt stopped at its go/no-go (run 23). No testbench run covers it, because the
       transmit entries of AxC 18 are disabled in ``regs``
   * - DR-28
     - A carrier of 3 samples takes samples 0 to 2 of basic frame 0, and the link drops. After the
       relink the first sample has ``xrx_frame0`` set, as the previous one had, so the context does
       not realign. Its beats are shifted by 3 samples for a hyperframe, and 3 samples are discarded
       uncounted at the next. The transmit start has the same hole when ``tx_frame`` goes off and on
       within basic frame 0.
     - Serious
     - Clear the previous frame 0 bit when the owner port delivers nothing for two basic frames (a
       10-bit idle counter per port), and on transmit when ``tx_frame`` falls.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench run ``relink`` drops the link
       only outside basic frame 0, and ``reset_lane`` meets basic frame 0 about once in 256, so
       neither covers it
   * - DR-29
     - A lower-numbered port that takes over a receive context keeps the old owner's pending sample.
     - Lesser
     - Clear the pending sample on takeover, without counting it.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench run ``regs`` carries AxC 18 on
       two ports, but both send the same zeros, so it would not show
   * - DR-30
     - The beat decision of ``axis_tx`` stores any marked beat and has no rule for a disabled context
       or for ``tdest`` at or above ``NUM_AXC``.
     - Lesser
     - A first rule that drops and counts a beat for a disabled context or for ``tdest`` at or above
       ``NUM_AXC``.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench runs ``reset_core``,
       ``contention`` and ``regs`` would cover it
   * - DR-31
     - A write that clears ``enable`` stops a context without emptying it, and what a disabled context
       then does is not stated.
     - Lesser
     - State whether a disabled transmit context sends zeros or counts underflows, and whether the
       committed beats of a disabled receive context are still offered.
     - Open: the attempt stopped at its go/no-go (run 23). The context restart of testbench run
       ``regs`` reaches it, but its port is idle there, so it would not show
   * - DR-32
     - A job may reuse the upper half that the port read last, and the condition for the reuse is not
       stated.
     - Lesser
     - Reuse only when the port's previous job read the lower half of the same word, of the same
       context and epoch. A reuse job sends the release.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench runs ``streams`` (case 2) and
       ``workload`` would cover it
   * - DR-33
     - The specification starts a waiting transmit context at a committed marked beat, the interface
       at a stored one. A marked beat accepted within the buffer's latency (up to about 40 cycles)
       before the packer walks basic frame 0 starts a hyperframe late, and a marked beat accepted
       before the underflow is acknowledged is lost with the old epoch.
     - Lesser
     - The two texts agree, and the bound is given.
     - Open: the attempt stopped at its go/no-go (run 23). Testbench run ``regs``, case 5, reaches it
       but does not exercise it
   * - DR-34
     - After a flush, a word of the old epoch left in the old owner's store can be written after the
       new owner's word to the same address. ``rx_context`` sees the registered ``rx_freed`` one cycle
       late and can count an overflow that did not happen.
     - Lesser
     - ``xbar_rx`` drops words of a stale epoch (24 bits of epoch), and the context is empty for the
       cycle after the acknowledge.
     - Open: the attempt stopped at its go/no-go (run 23). No testbench run covers it
   * - DR-35
     - The register count counts 264 bits for overflows where 192 are needed (8-bit saturating
       counters), 216 for underflows where 192 are needed and 96 for the round robin of ``axis_rx``
       where about 5 are needed. It leaves out about 51 lookup registers and the event strobes, gives
       ``tx_context`` 34 N + 304 where its groups scale as 29 N + 424, and the specification still
       says that the top scales with ``NUM_AXC`` in ``axc_ctx``, which the new datapath does not have.
     - Lesser
     - Correct the counts. The net effect is small.
     - The go/no-go count: the review's recount of about 14,510 registers against 14,498 (run 23)
   * - R1.2-1
     - The receive crossbar's write queues, which all four ports write, are placed at the west end of
       the top's lower band, beside banks rx0 and tx0 and away from banks 1 to 3 (the top's picture by
       unit, ``make LEVEL=cpri_engine image-units``, run 24). Their data runs across most of the die's
       width to banks rx1 to rx3, which costs wire, repair buffers and power. Timing is met (+57.4 ps
       at SS, run 21).
     - Lesser
     - Keep each bank's write queue beside its bank, for example by a placement region or a split of
       the queues by bank, and rebuild and sign off the top.
     - Open, for a later area and power release; the layouts keep release 1.0's floorplan
   * - R1.2-2
     - The top's lower band is sized for its logic to fill 40% of it (``BAND_UTILIZATION`` = 40, set in
       run 06 after the crossbar's cells crowded the horizontal tracks under the partitions at 45%),
       so about three fifths of the band's free area stays empty. The top's outline, 142,345 um2,
       follows from it, and the spread of its logic lengthens wires and the clock tree.
     - Lesser
     - Size the band again from the congestion map at a higher fill, together with R1.2-1, or with a
       smaller datapath, and rebuild and sign off the top.
     - Open, for a later area and power release; the outline is now a locked goal (at most 142,400
       um2), which a smaller band meets
