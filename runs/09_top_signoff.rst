Run 09: the top's full sign-off on the layout of run 06
========================================================

Commit a869ac0, ``signoff run signoff/cpri_engine.toml -j 8`` on the routed top of run 06 and the
partition views and GDS of run 04, from a separate checkout so that the working sources did not change
under it. It ran for 2 h 36 min, most of it in drc (288 of the die's 1,440 windows), routing and the
mutants. This is the same layout whose run 07 was stopped.

Verdict: SIGNOFF FAIL. 22 checks passed: lock, design, bench (19 of 19), coverage (98.8% of lines,
96.4% of branches), mutants (86.7% and 75.0%), gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs, corners, parasitics, slack (39 of 39), sdc, constrained, exceptions and
goals.

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - Fail: 8 spacing faults of rule M4.S.2 (40 nm) near (142.8, 231.2) um, inside the outline of
       ``u_port1``
   * - levels
     - Fail: the partition's own run (run 04) failed
   * - record
     - Error: ``runs/signoff.csv`` held no row for the top, which needs a run with ``--record``
   * - size
     - Open: 110,766 logic cells against at most 51,000
   * - electrical
     - Open: 12 pins over the slew limit at SS (worst 0.397 ns, ``u_port2/test_mode``) and 16 inputs
       without a buffer
   * - clocks
     - Open: clock-pin slew 63.1 ps at TT on 57 of 25,191 pins
   * - power, ir
     - Open, listed as a fault of the command: the locked macro power names ``fakeram7_64x28``, which
       stands only inside the partitions, and both checks stop on it

Slack at SS was +37.3 ps for setup and at FF +7.6 ps for hold, as in run 07. Electrical and clocks are
what the port buffers, case-port repair and smaller leaf clusters of commit 860d70e address; the next
layout of the top is built with them.
