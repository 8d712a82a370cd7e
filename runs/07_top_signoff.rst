Run 07: the top's first full sign-off, stopped
==============================================

Commit 0be6af0, ``signoff run signoff/cpri_engine.toml -j 4`` on the routed top of run 06. The run
was stopped after about 1 h 50 min, with drc at 38 of 288 windows and the routing check still reading
markers, so no report.json was written. The lines below are the items it had printed.

Passed: lock, design, crossings (5 of 5), equiv, bench, grid, coverage, placement, rtl, lvs, macros,
parasitics, slack (39 of 39), corners, exceptions, constrained, sdc and gatesim.

.. list-table:: Timing from the run (extracted, 5% derate)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +37.3 ps
     - +24.3 ps
   * - func TT
     - +140.0 ps
     - +18.1 ps
   * - func FF
     - +195.0 ps
     - +7.6 ps
   * - shift SS
     - +4,489 ps
     - +24.3 ps
   * - shift FF
     - +4,705 ps
     - +7.6 ps

Failed:

- size: 110,770 cells against at most 51,000 (run 02 gives the cause).
- structure: ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` unread. Registers are 32-bit words at
  byte addresses, and an allow entry now says so; it has not been run again.
- electrical: 12 pins over the slew limit (worst 0.397 ns against 0.32 ns) and 16 input ports without
  a buffer; the partition's port buffering is not yet used at the top.
- clocks: clock-pin slew at typical 63.1 ps against 60 ps on 57 of 25,191 pins.
- power and ir: error. The locked limits give a power figure for ``fakeram7_64x28``, which stands only
  inside the partitions, and the check stops on it at the top. This is listed as a fault of the
  command's handling in ``signoff/pending``.

Not finished: drc, routing, mutants, levels, goals, faults and record. Hold buffers are 5,233 cells,
1.65% of cell area. Setup at SS keeps 37.3 ps, short of the 50 ps for the kit update.

The project's floorplan check now reports 12 faults at the top, because each partition stands 6.48 um
below the north edge (the band of run 06) and each bank faces west. The check and the plan's text
still describe the earlier floorplan and are to be brought in line; that is open.
