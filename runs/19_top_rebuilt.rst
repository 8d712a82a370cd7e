Run 19: the top rebuilt with kept port buffers and bank clock buffers
=====================================================================

The top was rebuilt on the partition of run 14 and signed off at commit 6e78b85 from a separate
checkout: every check but drc and mutants in one run (``signoff run signoff/cpri_engine.toml -j 4
--only ...``, 1 h 19 min), drc in a run of its own beside it (``--only drc -j 8``), and the
testbench's function checks at commit a5e4214 (``--only lock,design,bench,coverage,mutants``). A first
pair of these runs, at ``-j 6`` and ``-j 4`` beside two other sign-off runs, was stopped by the
machine's memory limit and run again.

Port buffers
------------

Run 12 left ``s_axis_tvalid`` without its port buffer. Keeping the buffers dont_touch was not
enough: on the first rebuild 130 ports met another buffer first, because timing repair put buffers of
its own on the port's net, and because ``buffer_ports`` leaves out a port whose net global placement's
repair had already buffered (140 ports of the top). The net between a port and its buffer is now
kept dont_touch too, and each port left out gets its buffer in front of the other. The own layout
check then finds all 1,097 driven ports with one ``BUFx2_ASAP7_75t_R`` alone, and sign-off's
electrical check passes every item.

Clock-pin slew
--------------

In run 12, 84 clock pins read up to 130.4 ps at TT. The banks hang on the leaf of the register that
drives their address, and a bank's clock pin and wire on a full leaf of 14 registers slowed the whole
leaf. Each bank is now driven by a buffer of its own beside that leaf's buffer, fed from the same net,
so it keeps the latency of its address register. On the flow's parasitics the worst clock pin reads
44.7 ps at TT, and sign-off's clocks check passes every item.

Results
-------

::

    FAIL  electrical   13 of 14 items passed     fail pending/*: nothing fails under the pending row
    FAIL  clocks       16 of 17 items passed     fail pending/*: nothing fails under the pending row
    OPEN  size         fail cells: 1.1927e+05 cells (at most 51000)
    SIGNOFF FAIL cpri_engine (not signed off): 23 passed; failed: clocks, electrical; open: size, levels

The two failures are the stale pending rows of run 12, which nothing failed under and which were
removed after this run. levels read the partition's first whole run of run 14 (OPEN) when it started;
run again alone on the partition's passing run 18 it passed. Mutants at a5e4214 caught 27 of 30 with
the tests of run 15 (PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 19
   * - Setup at SS / hold at FF (sign-off)
     - +69.8 / +11.4 ps
     - +50.6 / +11.3 ps
   * - Clock-pin slew at TT
     - 130.4 ps on 84 pins
     - passes (44.7 ps on the flow's parasitics)
   * - Ports without their own buffer
     - 1
     - 0
   * - Placed cells, cell area
     - 180,555, 22,458 um2
     - 183,963, 22,688 um2
   * - Die, utilization
     - 474.2 x 299.2 um
     - 465.3 x 305.9 um, 64.7%
   * - Power, IR drop
     - not measured
     - 275.6 mW, 1.33%
   * - Clock latency, skew
     -
     - 466 ps, 33.9 ps
   * - Line and branch coverage
     -
     - 98.8%, 96.5%

The flow's own report reads 48.2 ps at ``scan_out[34]``, where a scan output of port 3 crosses the die
to the south edge through six buffers. Sign-off reads +50.6 ps at SS in ``func``, just over the 50 ps
kept for the kit update, and the own layout check, which reads the flow's report, fails on it.

drc ran to completion on this layout in its run of its own (1 h 11 min at ``-j 8``)::

    PASS  drc          3 of 3 items passed, 4279 s
            note: the deck ran on 292 of the die's 1457 windows; --seed draws others
            note: 129708 markers lie in 15 rules that stock blocks break too, and are not judged

Own checks on this layout and on sign-off's netlists and parasitics: flat timing passes at both
corners (setup +112.8 ps at SS over every partition crossing, limit 50; hold +11.1 ps at FF), scan
shift passes through all 38 chains of both routed netlists (68,343 registers), and the IR split reads
0.565% in the partition and 1.333% at the top, 1.898% of 3.0%.
