Run 27: faults at resets and late marks, and the top's kit-update margin
=========================================================================

Three faults at the pins were left after run 26, and the top missed the 50 ps kept for the kit update
on three scan inputs. The fixes change the RTL of the partition and of the top and the top's pin
plan, so they went into one rebuild of both levels with the same outlines and flow settings,
followed by the kit-update ECO of each level and sign-off of every level.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix (commit)
   * - A C&M or vendor word whose block the SerDes took at a lane reset was sent again after the
       relink, as was one after a lane reset pulse shorter than about three core cycles
     - The lane's reports of blocks sent were toggles cleared by the transmit FIFO's reset, and the
       core stopped counting them once that reset reached it, so the report of a block already on the
       pins was lost
     - The lane sets each report in the register stage of the line block that it stands for. The
       report toggles are cleared by the core reset alone, the core follows them through either reset
       with flops that no reset clears, and a lane flag (``report_hold``) that falls at least a lane
       cycle after the last report replaces the FIFO writer's reset as the framer's FIFO ready
       (75ff493)
   * - A core reset left ``PORT_IRQ_STATUS[7]`` (FIFO error) set
     - The lane transmitter saw the core reset two lane flops after the FIFO emptied and flagged an
       underrun, and the FIFO error toggle, cleared by the lane reset, crossed into flops that the core
       reset clears, so an odd toggle read as a new event after the release
     - The underrun is held a lane cycle and dropped when the lane's copy of the core reset arrives,
       and the FIFO error toggle crosses with the word reports, taken only while ``report_hold`` is set
       (eeae1f6)
   * - A mark nine or more basic frames late made an AxC run one hyperframe late for good
     - A waiting context judged a mark by the window alone, which cannot tell a late mark from an early
       one, and a context that held a stored mark or ran never checked a later mark
     - A marked beat that finds the context still holding a mark, waiting or running, empties the
       context and is judged as by a waiting context; the beats discarded so are counted in
       ``DROP_COUNT`` (1751259, 7c8547b)
   * - The top's setup slack at SS was +45.1 ps against the 50 ps kept for the kit update, on scan
       inputs into port 3
     - The scan pins of all four ports stood near the middle of the south edge, so port 3's chains
       crossed about 280 um of the die; the flow read +55.3 ps because its mean-arrival reference leaf
       arrived 12 ps earlier than sign-off's
     - Each port's scan pins are placed on the south edge straight below the partition pins that they
       join (1f009db)

Checking every toggle between domains that different resets clear found three more faults, each
mended in the same rebuild. A reset pulse of 0.1 to 1.5 ns on ``axil_rst_n`` repeated the last
register write, because the core side of the register handshake came up before the register side had
cleared its request toggle; the core side now stays in reset five core cycles longer (0282041). A lane
reset in the lane cycle after a hand-over of the PRBS count or the RTD value could clear the held value
while the core read it; those registers are now cleared by the lane's copy of the core reset alone
(553088c). After a reset pulse shorter than a lane cycle, the receive FIFO's read side could sample
the writer's old pointer; it now stays in reset four core cycles longer (1c40397). The first and
third were seen in probes (a repeated ``VENDOR_TX`` write in 9, 7 and 8 of 12 rounds; a stale pointer
3 times, but no repeated word at ``cm_rx``); the second rests on reading the RTL. Counting a discard in
``DROP_COUNT`` also showed that a transmit commit or release counted in the cycle that a context
empties went into the new, empty ring; it is now compared with the epoch of the counting cycle
(e2ac010).

The interface chapter now says when a word counts as sent, how a second mark empties a context and
how many beats ``DROP_COUNT`` counts for a late hyperframe, and that an access in flight at a core
reset that the core had already carried out is answered OKAY (a7d00fd).

Tests that failed before the fixes
----------------------------------

Each run was simulated on the RTL of commit 988f0cd (run 26) and on the final RTL, with the final
testbench files:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fixes (988f0cd)
     - After
   * - ``cm_reset_edge`` (line testbench, 34 lane resets at set offsets after a C&M block, six of them
       pulses under three core cycles)
     - FAIL in 14 of 34 trials, first: "lane reset 3.71 ns after the edge presenting block 1 (after
       edge E1), 30.0 ns long: C&M words on port 1 were 48000001 48000002 48000002 where 48000001
       48000002 were accepted, so a word went twice"
     - BENCH PASS
   * - ``core_reset_fifo`` (line testbench, core resets of 20 to 80 cycles, four transmit and two
       receive trials)
     - FAIL in the four transmit trials: "FIFO error (PORT_IRQ_STATUS 00000082) after a core reset of
       20 cycles"
     - BENCH PASS
   * - ``mark_very_late`` (stream testbench, marks 12, 30 and 60 basic frames late, two passes)
     - FAIL: "BFN 110 HF 2 X=0 AxC 20 sample 0: got 12551bc9, expected 0dcc3a94 (it is AxC 20 sample 0
       of BFN 110 HFN 1 X=0)", and "DROP_COUNT 0 after the late hyperframe"
     - BENCH PASS, ``DROP_COUNT`` 256 after the late hyperframes

``mark_very_late`` first timed each beat from its last sample, so for the AxCs with one sample a
basic frame every beat came after the packer had taken its first sample, late by the chapter's
deadline; it now leads the first sample by one basic frame (ca1f6fb). The stream testbench also ends
a failing run with an error now, so that its exit status fails as well as its last line (17722bd).

Layouts
-------

Both levels were built again from the committed files with ``make`` at commit ca1f6fb, with the same
outlines and settings; only the top's pin plan changed. In the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - SLVT share (``make checks``)
   * - ``cpri_port``
     - +116.4 ps
     - +15.1 ps
     - 587 of 37,789 cells, 1.55%
   * - ``cpri_port`` ECO (new RC)
     - +106.1 ps
     - +16.4 ps
     -
   * - ``cpri_engine``, after its closing pass
     - +83.3 ps
     - +15.1 ps
     - 10,525 of 183,354 cells, 5.74%
   * - ``cpri_engine`` ECO (new RC)
     - +77.5 ps
     - +15.3 ps
     -

The partition synthesizes to 32,983 cells by sign-off's count (33,465 before) and the top to 120,190
(119,783 before), and the partition has 13 more registers, 10,361. The partition's worst
setup path, from the unpacker's frame word count to its queue count (+131.2 ps at sign-off, +230.5
ps in run 26), runs through no logic that this run changed; synthesis and placement of the changed
netlist gave a slower result there, still well above the 50 ps margin.

The scan pins were judged first on the RTL of run 26: with only the pin plan changed, the top's
worst setup at finish went from +55.3 to +75.1 ps (1f009db). Sign-off had read the three scan inputs
at +45.1 to +49.8 ps, about 10 ps under the flow, because sign-off's mean-arrival reference leaf for
``core_clk`` arrived 11.8 ps later than the flow's, its extraction put 4.5 ps more on the 280 um
wire, and the partition's view 1 ps more setup. The port's scan pins now stand on the south edge at
the x of the partition pins that they join, so that wire is about 150 um long.

No ECO script or metal patch was tied to the old layouts: the top's closing pass and the kit-update
ECO are scripted stages, and both ran on the new layouts. Neither kit-update ECO changed a cell:
every frozen path kept its margin on the new RC, and no banned cell was placed. ``make checks``,
``make checks-final`` and ``make check-eco`` passed. Flat timing over every partition crossing reads
+103.9 ps of setup at SS and +8.6 ps of hold at FF (limit 0 ps); the IR-drop split reads 0.550% +
1.333% = 1.883% of 3.0%; routed utilization of the partition is 56.4%.

Sign-off
--------

The partition and its ECO were signed off first, since the top's levels and power checks read their
runs, and every run used ``--record`` because the new RTL and layouts move the figures. Every run
judged the working tree at commit ca1f6fb. The first run of the top's ECO was started beside the
top's own run and was killed for memory 12 minutes in, at the top run's peak; it was run again alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Verdict
   * - ``signoff run signoff/cpri_port.toml --record``
     - 10
     - 31 min
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cpri_port_eco.toml --record``
     - 4
     - 56 min
     - SIGNOFF PASS, 29 passed; frozen passed
   * - ``signoff run signoff/cpri_engine.toml --record``
     - 10
     - 92 min
     - SIGNOFF OPEN on size, 28 passed
   * - ``signoff run signoff/cpri_engine_eco.toml --record``
     - 12
     - 86 min
     - SIGNOFF OPEN on size, 29 passed; frozen passed

The verdict lines, as the runs printed them::

    SIGNOFF PASS cpri_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpri_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpri_engine (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cpri_engine_eco (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpri_port``
     - ``cpri_port_eco``
     - ``cpri_engine``
     - ``cpri_engine_eco``
   * - Setup slack at SS
     - +131.2 ps
     - +122.7 ps
     - +97.6 ps
     - +93.5 ps
   * - Hold slack at FF
     - +15.3 ps
     - +16.1 ps
     - +14.2 ps
     - +14.3 ps
   * - Power
     - 42.10 mW
     - 42.22 mW
     - 276.22 mW
     - 277.41 mW
   * - Static IR drop
     - 0.55%
     - 0.55%
     - 1.33%
     - 1.34%
   * - Synthesized cells
     - 32,983
     - 32,983
     - 120,190
     - 120,190
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20

Before and after at the top, frozen design, in sign-off's timing report at SS::

    run 26   Startpoint: scan_in[37] (input port clocked by core_clk)
             Endpoint: u_port3 (rising edge-triggered flip-flop clocked by core_clk)
                                                     0.0451   slack (MET)
    run 27   worst: cm_rx_ready to u_cw_demux.cm_rx_port[1]     0.0976
             worst scan input: scan_in[16] to u_port1            0.1086

Clock latency at the top is 388 ps with 37.4 ps of skew, and the clock-pin slew at TT 26.6 ps. The
drc deck ran on sign-off's sampled windows (36 of 165 in the partition, 292 of 1,457 at the top) and
found no violation; the other windows were not checked.

Weaknesses found and not mended
-------------------------------

- Two late marks in a row: if the mark of h0 + 1 is also late and comes after the context has started
  on the stored mark of h0, the frames of h0 + 1 carry the samples of h0 in place of zeros. The next
  mark sent in time puts the AxC right again. Mending it needs a mark position in each context
  (about nine flops each).
- ``DROP_COUNT`` for a running context emptied by a second mark counts its capacity less its room,
  which includes the running hyperframe's unread tail rounded up to whole beats. Such a stream is
  outside the mark rules. A ring that fills while it holds a late mark, and beats stored but not yet
  committed at an underflow, are discarded without being counted, as before.
- With no port reading a context (``tx_frame`` at 0 or the timer stopped), each new mark now discards
  the stored one, so the context keeps the newest hyperframe rather than filling up.
- The new orderings at a reset rest on the fixed clock ratio: the framer's FIFO ready rises at least
  about 6 ns after the writer's own, the register handshake's hold leaves at least 1 ns, the receive
  FIFO's at least 0.6 ns, and the underrun mask assumes that the two lane reset synchronizers see an
  assertion at most one lane edge apart. A lane reset asserted within a flop's setup window at a lane
  edge can still leave the report and ``tx_block`` disagreeing, the same metastable case as before.
- The flops that follow the report toggles through a reset are defined a few cycles into the first
  reset. A core reset pulse of a few nanoseconds that lands on a PRBS or RTD hand-over can still give
  a mixed value.
- A lane clock that stops in FRAME_TX still stalls the port's words until a reset, which lies outside
  the integration notes' condition that the lane clocks be frequency-locked to the core's reference.

Surviving mutants
-----------------

Sign-off's mutation bars passed at both levels (partition 27 of 30 and 19 of 20 in control, top 27 of
30 and 15 of 20). The twelve survivors below have no new test in this run, and none was judged
unreachable here:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
   * - ``cpri_port``
     - ``tx_fifo.sv:83`` ``~full`` stuck at 1 (open since run 26); ``delay_capture.sv:252`` bit 17 of
       ``words_triple`` stuck at 0; ``cpri_port.sv:309`` bit 5 of the ``cwrx_data`` reset constant
       inverted; ``unpacker.sv:207`` ``flag_frame0`` write stuck (open since run 26)
   * - ``cpri_engine``
     - ``cw_demux.sv:159`` ``vendor_full`` compare; ``reset_sync.sv:25`` ``test_mode`` stuck at 0 and
       ``rst_n_in`` inverted in the bypass, which act only with ``test_mode`` at 1; ``packer.sv:292``
       ``walk_read`` stuck at 1; ``port_regs.sv:198`` ``map_wait`` reset value inverted;
       ``deframer.sv:340`` bit 1 of ``cw_kind``; ``unpacker.sv:423`` ``flush`` stuck at 0 (open since
       run 26); ``axc_ctx.sv:891`` ``tx_epoch`` reset taken away, in logic new in this run
