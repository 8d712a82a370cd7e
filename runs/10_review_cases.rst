Run 10: directed runs for the second review, and the hyperframe rules
=====================================================================

Commits 8e4ded8 to fe540f4, ``signoff run signoff/cpri_engine.toml --only lock,design,bench``.

Six cases from a second reading of the plan (DR-16 to DR-21) were each turned into a directed test
and run on the design as it stood. Three failed. An access accepted on the AXI4-Lite pins in the
cycle before a core reset was carried out after the reset and answered OKAY; it is now answered
SLVERR. A relink after a partial receive beat shifted the carrier by one sample, and a dropped
transmit beat shifted it for good; the hyperframe marks and the receive realignment of commit
9b0c249 fix both. The packer's reorder buffer (DR-16) and the per-port C&M queues (DR-21) were
already in the design.

The test of DR-17 put four ports with equal maps at full load, which no earlier run had done, and
found DR-22: when the packers read in lockstep, ``s_axis`` takes fewer beats than full load needs.

.. list-table:: Bench runs after fe540f4
   :header-rows: 1

   * - Run
     - Result
   * - workload
     - pass, ``axis_busy_pct`` 69.11
   * - reset_core, reset_axil (case 3)
     - pass
   * - relink (case 4)
     - pass: 579.3 ns from the line before the drop, 578.3 ns after
   * - regs (case 5)
     - pass
   * - cm_vendor (case 6)
     - pass
   * - reset_lane, rtd, map_errors, loopback_prbs
     - pass
   * - contention
     - fail: ``zero from a running context`` once per port in each bring-up; ``s_axis`` took 1,042
       beats in 1,686 cycles (61.8%)
   * - streams (cases 1 and 2)
     - fail: case 1 found no wrong line bit before the contexts ran dry; case 2 read ``s_axis busy
       65.50%, under the 69.0% of full load``

From the streams run::

    [  11502.536 ns] ERROR port 2 AxC 12 frame X 24 slot 1496: zero from a running context,
                     sample 1496 expected
    [  25998.500 ns] ERROR case 2: s_axis busy 65.50%, under the 69.0% of full load

``s_axis_tready`` is low only in blocks 8 to 79 of each basic frame, while the packers read, and
there about 45% of the time. The two failing runs stay in the bench as listed misses
(``signoff/pending``), and DR-22 in the review table gives the fix that is open.

Weaknesses of the new rules, known from reading the RTL and not simulated: a context that is
emptied twice within the few cycles of a commit or release could count a stale one again, because
its epoch is one bit; a frame-0 request that arrives in the few cycles between storing a marked beat
and committing it starts the context on an underflow, which then waits a hyperframe; and if
FRAME_SYNC comes less than about 70 cycles before the read hyperframe start, the unpacker's walk of
basic frame 0 starts late. The bench does not check beats received while a link keeps FRAME_SYNC
without frame starts.
