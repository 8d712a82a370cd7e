Run 04: partition closure against its first sign-off
====================================================

Commit 3fbd783 (flow and constraints), ``make LEVEL=cpri_port gds views image`` and
``signoff run signoff/cpri_port.toml --record``. The run started from the failures of run 03.

Static IR drop was the maps' own current, about 3.6 mW each over 88 um2, reaching the grid through
the few M4 to M5 connections at their edge. The maps now get M5 straps at a 1.08 um pitch, and the
drop fell as a local model had predicted. Thirty input ports drove logic directly, and every port now
has a buffer. In shift mode the resets were left free, so the reset inputs were timed to outputs
against a 5 ns input and a 5 ns output delay; scan shift runs with the resets released, so shift mode
now holds them inactive by case analysis. The raw resets reach every synchronously reset register
through the consensus term of the reset synchronizer's glitch-free test bypass, which synthesis adds
on purpose. The crossings configuration now says so in an entry of its own, and the reset entry names
only the synchronizer stages.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 03
     - Run 04
   * - ir (limit 1.0%)
     - VDD 1.24%, VSS 1.27%
     - VDD 0.613%, VSS 0.619%
   * - electrical: unbuffered inputs
     - 30
     - 0
   * - electrical: pin slew (limit 0.32 ns)
     - 12 pins, worst 0.333 ns
     - 24 pins, worst 0.390 ns, on the scan-enable tree
   * - slack, mode shift
     - -275 ps output setup, -36 ps removal
     - all 39 items pass
   * - structure, crossings
     - fail
     - pass (10 of 10 crossings)
   * - setup at SS
     - +152.4 ps
     - about +135 ps (the new port buffers)
   * - hold at FF (aim 10 ps)
     - +9.8 ps
     - +9.02 ps at ``scan_in[7]`` to ``in_vendor_data[20]``
   * - clocks: clock-pin slew at TT (limit 60 ps)
     - pass
     - 74.1 ps at 40 pins
   * - hold buffers
     - 1.5% of cell area
     - 2.3% of cell area

Two of the remaining failures came from this run's own changes. The trees below ``scan_en`` and
``test_mode`` carry constants in functional timing, so the flow's timer gave them no slew and repair
never saw them; global routing now repairs them with the case analysis lifted, and on a copy of the
same layout ``--only electrical`` then passed 13 of 13 (worst 0.260 ns). That repair is in the
committed flow but not yet in a whole sign-off run. The clock-slew failure is both receive alignment
macros joining one clock leaf (``clknet_leaf_50_core_clk``, 42 sinks) after the tree was built; each
macro needs a leaf of its own. Both stand in ``signoff/pending`` with their figures, together with
the partition's mutation score (24 of 30 caught, 85% needed).
