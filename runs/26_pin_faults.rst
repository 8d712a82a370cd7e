Run 26: faults at the pins, one rebuild of both levels
======================================================

Seven faults were found by driving the engine at its pins against the interface chapter and the
standards that it names. Each needed a change of RTL or sign-off configuration, so all of them went
into one rebuild: new RTL, a new layout of the partition and of the top with the same floorplans and
flow settings, the kit-update ECO of each level on the new layouts, and sign-off of every level. The
top's locked planned size was restored to 34,000 cells in the same run, so the top and its ECO are
judged against a size bar of 51,000 synthesized cells again.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix (commit)
   * - Sync headers inverted against IEEE 802.3 clause 49
     - The lane transmitter's two header constants and the lane receiver's control test
     - Data block ``2'b10``, control block ``2'b01`` in bits [1:0] (f73b62c)
   * - C&M and vendor words lost when the port does not send the frames that took them
     - The framer took a word from its queue for every frame that it built, about 16 blocks before the
       lane sent or flushed that frame
     - The framer holds each word until the lane transmitter reports the block that carried it sent in
       an unbroken frame, and sends it again after a reported drop or a lane reset (100b7e7)
   * - A frame that the packer never built read as built after a timer restart or a new TX_ADVANCE
     - The framer's built flag was not cleared while ``tx_frame`` was 0, nor at a jump of the transmit
       position
     - The flag clears while ``tx_frame`` is 0, and the framer checks each block strobe against the
       position that should follow; at a jump it ends the frame and sends the next one with zeros
       (2f5e4fb)
   * - Transmit latency 7.5 blocks short after a timer stop and restart in FRAME_TX
     - After running dry in FRAME_TX, the lane transmitter resumed with the FIFO nearly empty
     - It waits again for a frame start at the FIFO's start level, reported as FRAME_TX (94a8cc5,
       936607a)
   * - A late hyperframe mark makes an AxC run one hyperframe late for good
     - A waiting context took any stored mark
     - A waiting context drops a mark that arrives in the nine basic frames after the packer prepared
       frame 0; the interface chapter gives the beat deadline and the mark window (dc53b27)
   * - A stale record of the transmitted hyperframe start gives RTD 0xFFFFFFFF or an old delay
     - The record survived a core reset and a timer restart, and any received label was paired with
       it
     - The record restarts outside FRAME_TX, at each timer start and at a break in the labels sent,
       and pairs only labels sent since (cb68a83)
   * - One domain's reset assertion steers registers of another that it does not reset
     - Raw or once-synchronized reset assertions used as data in the register interface, the lane
       transmitter and both FIFOs
     - Each such use goes through two flops of the reader's clock, assertion included; the crossing
       entries are narrowed to the registers that each reset clears (cef7885, c5ae3b8)

The receive alignment buffer's comment on the start of reading was corrected (eaaefb8), and the
lane transmitter's reported state now comes from a register of its own, because the status
synchronizer could otherwise take a glitch of its decode (936607a).

Tests that failed before the fixes
----------------------------------

The locked testbench's line monitor now reads the clause 49 headers. On the RTL before the header fix
(796d740) all twelve of its runs failed with "port 0 sends a data block outside a frame"; from f73b62c
on they pass.

Two testbenches beside the locked one, ``tb/cpri_line_tb.sv`` and ``tb/cpri_stream_tb.sv``, run as
extra benches of all four sign-off configurations, so that coverage, gate-level simulation and mutants
run them too. They were written from the interface chapter and the fault reports. Each run below was
simulated with the RTL of commit f73b62c (headers fixed, no other fix) and the final testbench files:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Before the fixes (f73b62c)
   * - ``line_sanity``
     - none (far end, monitor and C&M path)
     - BENCH PASS
   * - ``cm_lane_reset``
     - C&M and vendor words, lane reset
     - FAIL: C&M word 52000003 on port 1 where 52000000 was next (word 0 of 5): word queued during a
       lane reset lost
   * - ``cm_tx_off``
     - C&M words, ``tx_frame`` before ``tx_on``
     - FAIL: C&M word 53000000 for port 2 never appeared (0 of 3 seen)
   * - ``cm_prbs``
     - C&M and vendor words, PRBS in FRAME_TX
     - FAIL: C&M word 54000000 for port 3 never appeared (0 of 5 seen)
   * - ``cm_toggle``
     - C&M and vendor words, ``tx_frame`` toggled 12 times
     - FAIL: C&M word 55000004 on port 1 where 55000002 was next: word taken for a frame that the
       change to IDLE cut
   * - ``tx_return``
     - stale frame, return to FRAME_TX with a new TX_ADVANCE (14 returns)
     - FAIL: return 0 (gap 3, TX_ADVANCE 663): transmit alignment error, ALIGN_ERRORS 90
   * - ``timer_restart``
     - transmit latency after a timer stop and restart
     - FAIL: transmit latency 6.22 blocks after the timer restart against 14.00 before
   * - ``rtd_stale``
     - stale RTD after timer restarts and core resets (10 rounds)
     - FAIL: round 1 after timer restart: RTD ffffffff and new-RTD bit 1 with no matching hyperframe
       start sent since framing began
   * - ``stream_sanity``
     - none (four AxCs at the four widths, on time)
     - BENCH PASS
   * - ``restart_stale``
     - stale samples after port and timer restarts (five restarts)
     - FAIL: BFN 101 HF 0 X=244 carries payload bits outside every container (14 errors)
   * - ``late_mark``
     - late hyperframe mark
     - FAIL: BFN 100 HF 2 X=0 AxC 20 sample 0: got 0669b893, expected 3fa5ad40 (it is AxC 20 sample 0
       of BFN 100 HFN 1 X=0)

All eleven runs pass on the final RTL (sign-off's coverage check at every level, below). The stream
testbench first placed its lane edges at 2.712 ns; that clock ran 0.025% fast against the frame
timer, which the specification rules out (the lane clocks are frequency-locked), and the lane then ran
dry every 42 basic frames. Its lane edges are now placed at exactly 368.64 MHz, as the line
testbench's are (5415951).

Zero-delay simulation cannot show the reset fault, so its tests are structural:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the fix
     - After
   * - Sign-off crossings with the narrowed entries, partition (netlist from synthesis)
     - FAIL, 67 crossings unlisted (``lane_rst_n`` to ``u_deframer.block_*``)
     - PASS, 11 of 11 items on the routed partition
   * - Sign-off crossings with the narrowed entries, top (netlist from synthesis)
     - 176 reset-pin crossings unlisted (``core_rst_n`` to ``u_regs.bus_state``, ``bvalid_q``,
       ``rvalid_q`` and others)
     - none unlisted (whole run below)
   * - ``make check-reset-data`` (own check, ``scripts/reset_data_check.py``), partition
     - 19 of 485 registers fail (``u_lane_tx.state``, ``u_deframer.block_*``,
       ``u_framer.fifo_overflow`` and others)
     - 0 of 489
   * - The same, top
     - 93 fail (``u_regs.bus_state``, ``exec_state``, ``cur_*`` and each port as above), 17 allowed
     - 0 fail, 17 allowed

Sign-off's crossings check does not see an assertion that reaches a register through a reset
synchronizer's output flop, because that flop belongs to the reader's clock; on the old RTL it missed
``exec_state``, ``cur_*`` and the lane transmitter's state. The own check covers those, and
``make check-reset-data-faults`` shows it failing on a copy with two of the faults put back.

Layouts
-------

Both levels were built again from the committed files with ``make`` (floorplans and settings
unchanged). In the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - SLVT share (``make checks``)
   * - ``cpri_port``
     - +220.9 ps
     - +14.0 ps
     - 714 of 38,327 cells, 1.86%
   * - ``cpri_port`` ECO (new RC)
     - +214.9 ps
     - +17.6 ps (old RC)
     -
   * - ``cpri_engine``, after its closing pass
     - +55.3 ps
     - +15.1 ps
     - 13,163 of 182,432 cells, 7.22%
   * - ``cpri_engine`` ECO (new RC)
     - +42.4 ps
     - +15.1 ps (old RC)
     -

Over the whole engine (four partition copies and the top) the SLVT share is 16,019 of 335,740 placed
cells, 4.8%, against the limit of 28%. The partition synthesizes to 33,465 cells by sign-off's count
(32,393 before) and the top to 119,783 (119,365 before). ``make checks`` passed: layout figures at
both levels, scan shift through 8 and 38 chains, control outputs known after reset, and the reset
data check.

No ECO script or metal patch was tied to the old layouts: the top's closing pass and the kit-update
ECO are scripted stages, and both ran on the new layouts.

The first build of the top came out one row taller than before, 465.318 x 306.180 um (142,471 um2),
over the locked outline goal of 142,400 um2: the plan sizes the band below the partitions from the
synthesized cells, and the top had grown by 0.1%. Its sign-off run was stopped after 36 minutes,
before the goals check, and the top was built again with its core set at the routed outline, 463.158
x 303.750 um (6c4fa96). The figures above are those of the second build. ``make check-eco`` passed at
both levels: no banned cell, 1 of 38,332 cells added in the partition and none of 182,444 changed at
the top.

Sign-off
--------

The partition and its ECO were signed off first, since the top's levels and power checks read their
runs, each with ``--record`` because the new RTL and layouts move their figures. The partition's runs
used the working tree at commit ab58c82, the top's and its ECO's that at commit 6c4fa96, whose line
testbench has the three runs added for surviving mutants (above); the partition's gate-level
simulation was repeated with that testbench and passed (24 of 24 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Verdict
   * - ``signoff run signoff/cpri_port.toml --record``
     - 7
     - 23 min
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cpri_port_eco.toml --record``
     - 4
     - 40 min
     - SIGNOFF PASS, 29 passed; frozen passed
   * - ``signoff run signoff/cpri_engine.toml --record``
     - 10
     - 60 min
     - SIGNOFF OPEN on size, 28 passed
   * - ``signoff run signoff/cpri_engine_eco.toml --record``
     - 8
     - 69 min
     - SIGNOFF OPEN on size, 29 passed; frozen passed

The verdict lines, as the runs printed them::

    SIGNOFF PASS cpri_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpri_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpri_engine (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cpri_engine_eco (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``cpri_port``
     - ``cpri_port_eco``
     - ``cpri_engine``
     - ``cpri_engine_eco``
   * - Setup slack at SS
     - +230.5 ps
     - +223.9 ps
     - +45.1 ps
     - +34.8 ps
   * - Hold slack at FF
     - +13.9 ps
     - +17.7 ps
     - +14.4 ps
     - +14.5 ps
   * - Power
     - 42.08 mW
     - 42.20 mW
     - 275.58 mW
     - 276.74 mW
   * - Static IR drop
     - 0.55%
     - 0.55%
     - 1.33%
     - 1.34%
   * - Synthesized cells
     - 33,465
     - 33,465
     - 119,783
     - 119,783
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20

The top's setup slack falls under the 50 ps kept for the kit update on three paths, all from scan
inputs into port 3, timed through the partition's Liberty view::

    Startpoint: scan_in[37] (input port clocked by core_clk)
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by core_clk)
                                            0.0451   slack (MET)
    (scan_in[35]: 0.0469, scan_in[36]: 0.0498, scan_in[34]: 0.0555)

The flow's report read +55.3 ps for them, and flat timing with the partition's netlist and
parasitics (``make checks-final``) reads every crossing into port 3 at +112.7 ps or more, so the
shortfall lies in the view. It is left open: a closing pass with more margin on those inputs needs
another layout and sign-off run of the top. ``make checks-final`` passed: routed utilization 56.7%,
IR drop 0.550% + 1.333% = 1.883% of 3.0%, and flat timing over every partition crossing (setup +112.7
ps at SS, hold +10.2 ps at FF).

Layout hashes (first 16 hex digits of SHA-256)::

    9b1ab02581c29d37 cpri_port/finish.def
    19aed4cddb6ef8f0 cpri_port/finish.gds
    4582a900d9829f0b cpri_port/finish.spef
    da68239688a1f8d9 cpri_port/eco.def
    8cf0487715ecafbd cpri_port/eco.spef
    651617d0fc387a26 cpri_port/finish.v
    e9d657d8d149f30b cpri_engine/finish.def
    412f58cd9fe645bc cpri_engine/finish.gds
    ed61e66ce045a0cc cpri_engine/finish.spef
    e9d657d8d149f30b cpri_engine/eco.def
    1954241a2a6f4f53 cpri_engine/eco.spef
    5fa4bc5b5a64829f cpri_engine/finish.v

Surviving mutants
-----------------

Sign-off's mutation bars passed at both levels (partition 27 of 30 and 18 of 20 in its runs of this
record), and the survivors of the partition's run and of a mutants run of the top at commit 9d24524
were answered with tests where a test from the pins could reach them. Each new check was seen to fail
with its mutant applied by hand to a copy of the RTL and to pass on the RTL (971b6e7):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``rx_align.sv`` ``issue_valid`` stuck at 0 (``read_fill_wrap``)
     - ``align_late``: ``RX_ALIGN_DELAY`` cut from 480 to 0 while reading, so every word is read before
       it arrives; with the mutant "0 alignment errors in 2 basic frames of reads before the words
       arrived, 192 expected"
   * - ``delay_capture.sv`` ``capture_count`` bit 7 inverted
     - ``rtd_old_label``: a far-end start labelled before the first start sent gives no RTD; with the
       mutant "RTD 0191fe80 and new-RTD bit 1 from a start labelled before the first one sent"
   * - ``port_regs.sv`` ``map_wait``
     - ``line_sanity`` writes and reads back map entries 60 to 63 of every port; caught if the mutant
       clears the wait at the start of an access ("write of 44f0 never answered"), not if it toggles
       the idle wait, which only slows answers
   * - ``tx_fifo.sv`` ``~full`` stuck at 1
     - not caught: ``fifo_stall`` stops a lane clock for 2.5 basic frames and checks the FIFO error
       bit, the state and whole frames after the resume, and the mutant passes it
   * - ``unpacker.sv`` ``flag_frame0`` and ``flush``
     - no test yet: they need a receive-sample check around basic frame 0 and a break during a map walk
   * - ``reset_sync.sv`` test bypass (two), ``packer.sv`` RAM enable while idle
     - not reachable from functional pins (``test_mode`` at 1, idle RAM pins)
   * - ``delay_capture.sv`` ``words_triple`` bit 17, ``cw_demux.sv`` vendor count, ``deframer.sv``
       ``cw_kind`` while not valid, ``axc_ctx.sv`` ``tx_epoch`` reset, ``cpri_port.sv`` ``cwrx_data``
       in reset
     - judged unreachable from the engine's pins by reading the RTL, not by proof: the span limit keeps
       the bit at 0, the queue count never reaches 6, the kind and the data are read only while valid,
       and every holder of an epoch tag is cleared by the core reset

The ``fifo_stall`` run also showed a fault that is not mended: once a port's lane clock stops in
FRAME_TX and the transmit FIFO fills, the word blocks dropped at the full FIFO are never reported to
the framer, so that port sends no further C&M or vendor word until a lane or core reset (2 of 6 C&M
and 1 of 2 vendor words sent, none in 30 further frames), and the latency after the clock returns is
18.14 blocks against 14.14. The committed run checks the FIFO error bit, the state and the frames
but not the words or the latency; the loss was seen in a scratch copy of the run that checked the
words. It is listed as open in the README, and mending it needs a change of the partition's RTL and
another rebuild.

Weaknesses found and not mended
-------------------------------

- A C&M or vendor word sent within about 2 to 4 ns before a lane reset asserts can be sent twice,
  because the core stops reading the lane's reports once the FIFO reset arrives; a lane reset pulse
  shorter than about three core cycles can do the same.
- The transmit alignment buffer still tags a word only with a written flag and bit 8 of its position.
  The framer's check now keeps every read to a frame that the packer built, but a late write by the
  packer would let a word of a frame 16 basic frames earlier read as good instead of raising the
  alignment error.
- After the lane transmitter resumes, the latency varies by about one block, because the FIFO level
  crosses the clock domains late; the first start from IDLE has the same spread.
- A hyperframe mark nine or more basic frames late falls in the window of the next hyperframe's mark
  and starts the context a hyperframe late, as the interface chapter states. The window follows the
  port that last asked for the AxC's samples.
- A timer start on a hyperframe boundary that also changes the labels is seen only at the next start
  sent, and two timer starts within about three lane cycles cancel in the toggle that carries them.
- Each FIFO's reader sees the other domain's reset through the FIFO's own pointer registers, one
  flop; the register interface's link-down ordering rests on the specified 2:1 aligned clocks.
