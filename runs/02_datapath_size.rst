Run 02: two attempts to bring the top datapath to its size
==========================================================

The first synthesis (run 01) gave the top 125,940 cells against the plan's 17,000, almost all of it
in the AxC datapath (``axc_path``). Two reworks were synthesized with the same settings (flat, SS
libraries, 1000 ps, ``NUM_AXC`` = 32) and tested with the datapath's own unit runs and then the
top-level testbench. Neither replaced the committed datapath.

.. list-table::
   :header-rows: 1

   * - Datapath
     - Cells
     - Registers
     - Slack estimate
     - Unit runs
     - Top-level runs
   * - Committed (run 01)
     - 101,552
     - 23,000
     - +1 ps
     - all pass
     - 11 of 11 pass (stand-alone build)
   * - Rework 1: pointers with lap bits, 8-bit counts, shared bank queues
     - 56,947
     - 11,676
     - +4 ps
     - 5 of 8 pass
     - not run
   * - Rework 2: a private context copy in each port lane
     - 53,043
     - 14,228
     - +4 ps
     - 27 of 27 pass
     - 7 of 11 pass

Rework 2 failed the workload, reset_lane, relink and contention runs with wrong samples on
``m_axis``, for example::

    workload    m_axis AxC 5 sample 625: 8c30aa30, expected 23f08090
    contention  m_axis AxC 16 sample 2654: b4e46392, expected 60a4e138

The cause is the cost of the context table, not of the crossbars. Each context needs at least 126
bits (the pending receive sample alone is 32), and the four ports of each direction read and update
the table every cycle. A table of 32 such contexts costs about 8,000 cells before any read port, and
every extra read port about 0.9 cells a bit. The registers that the plan itself requires (the
7-cycle response path, the bank address and data registers, the stream buffers) add about 3,000
flip-flops. The top's size therefore stays open: the committed datapath is kept because it is the
only one that passes every top-level run. The way forward is a lane copy that passes the top-level
runs, with the pending sample kept only in the lanes (about 1,000 flip-flops less).
