Run 12: the top's final layout, its sign-off without drc, and flat timing
=========================================================================

Commit 240ed9c, ``make LEVEL=cpri_engine gds image`` on the partition of run 11, then ``signoff run
signoff/cpri_engine.toml -j 8 --only`` every check but drc, mutants and record, from a separate
checkout. drc and the mutation draw ran in runs of their own beside it (``--only drc``, ``--only
lock,design,bench,mutants``). The partition's bench, coverage, mutants and gatesim were run again on
the same commit.

Three layout runs led here. With port buffers, case-port repair and smaller leaf clusters, global
routing's repair first left -305 ps: the second repair of the case ports, which ran after timing
repair, buffered functional nets once more, and the register bus into the partitions lost 230 ps.
Repairing the case ports before timing repair, and keying each setting to the stage that reads it
(a changed slew margin had rebuilt nothing, because the floorplan came out the same), gave +73.9 ps.
The stream fix of DR-22 then added 6,400 cells (the deeper write queues) and the top closed at
+72.6 ps in the flow.

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - Run 09 (layout of run 06)
     - Run 12
   * - Setup at SS (sign-off)
     - +37.3 ps
     - +69.8 ps, over the 50 ps kept for the kit update
   * - Hold at FF (sign-off)
     - +7.6 ps
     - +11.4 ps
   * - Slew at SS
     - 12 pins over 0.32 ns
     - passes
   * - Inputs without a buffer
     - 16
     - 1, ``s_axis_tvalid``
   * - Clock-pin slew at TT
     - 63.1 ps on 57 pins
     - 130.4 ps on 84 of 27,343 pins, at the deepened write queues
   * - Synthesized / placed cells
     - 110,859 / 166,682
     - 119,377 / 180,555
   * - Die, utilization
     - 474.0 x 298.9 um, 65.5%
     - 474.2 x 299.2 um, 65%
   * - Hold buffers, SLVT share
     - 1.65%, 3.96%
     - 1.53%, 7.87%

``s_axis_tvalid`` lost its port buffer to global routing's timing repair, which removed 1,302 buffers;
the port buffers are not kept dont_touch. That is open, with its fix.

The sign-off run on the final layout (1 h 35 min) ended SIGNOFF FAIL with 21 checks passed: lock,
design, bench (20 of 20), coverage, gatesim (24 of 24), equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs, corners, parasitics, slack (39 of 39), sdc, constrained, exceptions and
goals. Open on listed items: size (119,270 cells), electrical (``s_axis_tvalid``), clocks (130.4 ps at
TT on 84 pins at the transmit banks' deepened write queues), and power and ir, which still stop on the
locked power figure of ``fakeram7_64x28`` under signoff 1.6d. levels failed: the partition report that it read
was that of the function checks on this RTL, which judge no GDS, while the whole run that judged the
partition's GDS (run 11) was made at the RTL before the stream fix. The mutation draw, in its own run, caught 25 of 30 (83.3%, at least 85) and passed the control
draw. drc, in its own run, was stopped after 16 of its 288 windows to land the work; it has not judged
this layout.

Flat timing of the whole hierarchy (``scripts/flat_timing.tcl``, the sign-off command's netlists and
extracted parasitics of runs 11 and 12, one corner a session) passes at both corners::

    ok   u_port3 setup: worst slack 81.0 ps from core_rst_n to
         u_port3/u_unpacker.shift1_window[50]$_SDFFE_PP0P_/D, limit 50 ps
    ok   u_port0 hold: worst slack 5.4 ps from serdes0_rx_block[50] to
         u_port0/u_lane_test.rx_block[50]$_SDFF_PP0_/D, limit 0 ps
    FLAT TIMING PASSED at the slow corner: every partition crossing within its limit
    FLAT TIMING PASSED at the fast corner: every partition crossing within its limit

Partition function checks on commit 240ed9c: bench 16 of 16, coverage and gatesim (24 of 24) pass;
the mutation draw over all modules catches 24 of 30 (80%, at least 85), and the control draw passes.
The survivors lie in the unpacker's walk count, the port's input register of the transmit block, the
transmit FIFO's full guard, delay capture's reset and span sum, and a reset constant of
``cwrx_data``; none reaches a checked output.

The own checks on this layout pass: floorplan at both levels, SLVT share, banned classes, hold-buffer
area, setup margin (+72.6 ps at the top, +152.5 ps in the partition, from the flow), routed
utilization of the partition (53.7%), the scan shift through all 38 chains (65,899 registers) and the
control outputs after reset.
