Run 01: first synthesis and placement of both levels
====================================================

Commit 2711f9d, ``make`` through ``detail_place`` at both levels, ``NUM_AXC`` = 32, 4 threads.

The first synthesis sized both levels. The partition came out at 32,345 cells, of which 10,229 are
registers, and 7,099 um2 including 2,282 um2 of macros. That is 1.5 times the plan's 22,000 cells and
3,200 um2 of logic. The largest register groups are the unpacker's 32-word buffer (2,048 bits, needed
because 180 dense 8-bit samples arrive faster than one sample a cycle drains them), the transmit FIFO
(1,040 bits), the transmit alignment tags and queue (823 bits) and the packer's reorder slots. The
outline was re-derived from this synthesis for 56% of the routed area: 107.8 x 150.1 um (1.39 : 1).

The top came out at 125,940 cells with 26,943 registers, against a plan of 17,000. Almost all of it
is the AxC datapath: the context table is read and updated by four ports in each direction every
cycle, and the first receive crossbar kept a 16-entry queue for every port and bank. The die grew to
472.4 x 287.3 um. A rework of the datapath started from this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - core_clk WNS / TNS (ps)
     - Worst other group (ps)
     - Utilization
   * - ``cpri_port``
     - 34,350
     - +87.6 / 0
     - lane +511.8
     - 52.1% placed, 58.2% routed estimate
   * - ``cpri_engine``
     - 145,389
     - +30.3 / 0
     - raw ``core_rst_n`` bounds -30.6 / -138.1
     - 67.3% placed

Worst paths at SS with 5% derate and the specification's uncertainty, ideal clocks::

    cpri_port   u_unpacker.check4_count[1] -> u_unpacker.queue_count[2]      slack +87.6 ps
    cpri_engine u_port0 -> scan_out[12] (repeaters to the south edge)      slack +30.3 ps
    cpri_engine core_rst_n -> s_axil_arready (set_max_delay 1000 ps)       slack -30.6 ps

The raw-reset misses have one cause. Synthesis folded the test-mode bypass of each reset synchronizer
into the logic after it, so case analysis no longer stops the raw reset there, and the path runs on
through ordinary gates. The fix keeps the synchronizer's cells intact.

Cell counts and the ``NUM_AXC`` choice: with partitions of about 34,000 placed cells, four of them
already pass the 105,000 placed cells that the requirements give for the whole engine, so ``NUM_AXC``
is set to its lowest accepted value, 24, once the reworked datapath lands. The placed total and the
choice are recorded in the table of runs.
