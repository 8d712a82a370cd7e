Run 06: the top to GDS
======================

Commit 0be6af0, ``make LEVEL=cpri_engine gds image`` on the routed partition's views (run 04's
layout), ``NUM_AXC`` = 24, 4 threads.

Run 03 stopped at global routing with 4,362 overflow in the horizontal direction, in the strip
between the partition row and the north edge. The partitions block M1 to M6, and every SerDes input
needs about two hold buffers at the top. With the partitions flush against the north edge there was
no row between a SerDes pin and its partition pin, so the buffers landed in the channels and every
SerDes net ran along the die edge to reach one. A band of rows 6.48 um high now lies above the
partition row and takes those buffers over their pins. The crossbar's cells also crowded the
horizontal tracks under the partitions, so the band below is filled to 40% instead of 45% and global
placement spreads to a density of 0.45 instead of 0.55. The banks stand upright with their pins facing
west into the gap beside each bank: turned to face north, their M4 pin squares, 24 nm from the supply
stripes, left about 2,400 shorts and spacing faults.

The raw-reset bounds of run 03 were a constraint fault, not a timing one. The reset synchronizers'
asynchronous clear gates the AXI4-Lite readies and valids at the pins (DR-9), and a bound of 1,000 ps
less the 900 ps output delay left 100 ps. Such a path now gets the axil_clk period, because the reset
must reach the pins before the first axil_clk edge one cycle after its assertion.

From the flow's final report::

    finish: slow setup wns 40.5 ps tns 0.0 ps, hold wns 23.8 ps tns 0.0 ps
    finish: fast setup wns 199.5 ps tns 0.0 ps, hold wns 8.3 ps tns 0.0 ps
    drc: 0 violations after detailed routing
    Design area 91671 um^2 65% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 06
   * - Global-route overflow
     - 4,362 (stopped)
     - 28 tracks on 27 gcell edges, which detailed routing cleared
   * - Setup at SS
     - -40.5 ps (reset bounds)
     - +40.5 ps on core_clk
   * - Hold at FF
     - +8.3 ps
     - +8.3 ps
   * - Router violations
     - not routed
     - 0
   * - Die
     - 472.4 x 287.3 um
     - 474.0 x 298.9 um
   * - Placed cells (partitions and banks as single cells)
     - not routed
     - 166,694

The top keeps 40.5 ps of setup at SS, short of the 50 ps that the plan keeps for the kit update
(DR-7). Its full sign-off run was started on this layout; its result is not recorded here.
