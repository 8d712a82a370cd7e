Run 08: flat timing and scan shift on the routed levels
=======================================================

Layouts of run 04 (partition) and run 06 (top), read from the sign-off command's final netlists and
extracted parasitics (``build/signoff/*/layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``),
with ``scripts/flat_timing.tcl`` at commit 9316dfe, one corner a session, and the scan shift
simulation of commit efbdf1d on each level's routed netlist.

The first flat run stopped, as it should on an unread input, on 198 drivers without parasitics. All
were drivers without a load (unused carry outputs, the four unread address bits), which have no wire
to annotate, and the script now fails only on a loaded driver. The second run failed every scan pin:
the scan flip-flop's library arcs check the scan input whatever the enable, so in the functional mode
the chains looked like 260 ps hold misses. The chains are timed in shift mode at each level, and flat
timing now reads the partitions' functional pins only.

.. list-table:: Worst crossing of each partition copy
   :header-rows: 1

   * - Copy
     - Setup at SS (limit 50 ps)
     - Hold at FF (limit 0 ps)
   * - ``u_port0``
     - +73.7 ps, ``core_rst_n`` into the unpacker
     - -0.5 ps, ``serdes0_rx_block[37]`` into the lane test register
   * - ``u_port1``
     - +140.5 ps
     - +1.6 ps
   * - ``u_port2``
     - +66.5 ps
     - +0.6 ps
   * - ``u_port3``
     - -20.5 ps, ``core_rst_n`` into the unpacker
     - +0.3 ps

Both misses are budgets, not logic. The raw core reset has a bound of 1,000 ps from the engine's pin,
and the partition had taken all of it from its own pin; the wiring to port 3 at the far end of the row
adds about 70 ps. The partition now keeps 850 ps. The SerDes inputs' hold read 8 ps worse flat than at
the top on the partition's views (+7.6 ps in run 07), close to the 4 to 6 ps allowed for in DR-15; the
top now repairs hold with 15 ps in hand instead of 5.

From the report at SS::

    FAIL u_port3 setup: worst slack -20.5 ps from core_rst_n to
         u_port3/u_unpacker.shift1_window[56]$_SDFFE_PP0P_/D, limit 50 ps
    ok   u_port3 hold: worst slack 48.1 ps from serdes3_rx_block[64] to
         u_port3/u_lane_test.rx_block[64]$_SDFF_PP0_/D, limit 0 ps

The scan shift simulation passed on both routed netlists: 8 chains and 10,229 registers in the
partition, and 38 chains and 66,099 registers in the whole engine, each bit out after its chain's
length. The shift mode's own flat timing was not run; each level's sign-off times it at 10 ns.
