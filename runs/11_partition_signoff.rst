Run 11: the partition at RTL freeze, its full sign-off, and the stream fix
==========================================================================

Commit e5868ab, ``make LEVEL=cpri_port gds views image`` and ``signoff run signoff/cpri_port.toml
-j 6 --record`` from a separate checkout (1 h 9 min). Then commits 67e6563 to 240ed9c, the bench
and its function checks again: ``signoff run signoff/cpri_port.toml --only
lock,design,bench,coverage,mutants,gatesim``.

Each SRAM now hangs on a clock leaf of its own, so the two receive alignment macros no longer share
one, and global routing repairs the scan enable's tree with its case analysis lifted. Both partition
rows of the last run (clock slew 74.1 ps, scan-enable slew 0.390 ns) are gone: clocks and electrical
pass in every mode and corner. Hold at FF now keeps 13.9 ps, over the 10 ps aim.

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 11
   * - Setup at SS (sign-off)
     - +135.3 ps
     - +161.0 ps
   * - Hold at FF (sign-off)
     - +9.0 ps
     - +13.9 ps
   * - Clock-pin slew at TT
     - 74.1 ps (limit 60)
     - passes
   * - Slew at SS
     - 0.390 ns on the scan-enable tree (limit 0.32)
     - passes
   * - Synthesized / placed cells
     - 32,288 / 37,325
     - 32,393 / 37,285
   * - Cell area, macros, core
     - 6,075 um2
     - 6,081 um2, 2,282 um2, 15,689 um2 (53.7%)
   * - Power, IR drop
     - 42.1 mW, 0.61%
     - 42.0 mW, 0.62%

Verdict of the full run at e5868ab: SIGNOFF FAIL, with 23 checks passed, among them drc, lvs,
routing, slack (39 of 39), clocks, electrical, crossings, equiv, rtl, power and ir. bench and gatesim
were open on the two runs that the pending list then named (contention and streams, DR-22), and
coverage and mutants could not run, because they need every run to pass::

    ERROR mutants      0 of 1 items passed, 2140 s
            error run: with no mutant on, run test=contention of cpri_engine_tb does not pass

DR-22 was then fixed after freeze (67e6563, a 16-word stream write queue per transmit bank), and two
bench faults that the fix exposed were mended (02bba05). With them the partition's bench passes all
16 items and coverage passes; the mutation figures of that run are in the table of run 12.
