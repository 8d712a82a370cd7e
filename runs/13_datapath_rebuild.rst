Run 13: a third datapath, specified and reviewed, not built
===========================================================

The top synthesizes to 119,377 cells at ``NUM_AXC`` = 24 against the specification's 17,000 and the
locked ceiling of 34,000. This attempt set out to remove the cause found in run 02, per-sample
context state read and updated by four ports each way every cycle. It stopped at review, before any
RTL, and the committed datapath stays.

Size floor
----------

Each unit was synthesized apart at ``NUM_AXC`` = 24 from commit 62f63f9 with the level's libraries,
cell exclusions and register policy, 4 threads, only its own clock constrained
(``tools/synth_unit.tcl``). The whole top, synthesized the same way, came to 125,833 cells, 5.4% over
the level's own run with its full constraints.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``regs``
     - 1,738
     - 329
   * - ``frame_timer``
     - 2,439
     - 588
   * - ``cw_mux``
     - 3,736
     - 1,093
   * - ``cw_demux``
     - 4,376
     - 1,258
   * - Boundary registers and reset synchronizers of the top
     - 2,920
     -
   * - ``axc_ctx``
     - 46,361
     - 6,519
   * - ``xbar_rx``
     - 29,084
     - 6,256
   * - ``xbar_tx``
     - 23,142
     - 8,324
   * - ``axis_rx``
     - 9,616
     - 2,637
   * - ``axis_tx``
     - 1,375
     - 335

The units outside the datapath take 15,209 cells, so a datapath under the ceiling has about 18,800.
The level's own synthesis (``make LEVEL=cpri_engine synth``, commit 45fc612) gives 119,377 cells at
``NUM_AXC`` = 24 and 161,889 cells at ``NUM_AXC`` = 48 (a copy of the RTL with the parameter
changed, same script and settings). ``NUM_AXC`` stays at 24, the value nearest the specification's
size.

The scheme
----------

Each port carried a fixed group of ``NUM_AXC`` / 4 contexts, whose sample positions its own lane kept.
A sample's word followed from the context's base row, its samples per basic frame and the number of
frames its region held, together with the basic frame count, and the stream state stayed in the two
stream schedulers. Fifteen changes at the pins and registers followed, among them the fixed groups,
new context errors, context registers that give samples per frame instead of a size, and an
underflow that zeroes a whole frame. The estimate was 21,000 cells for the new datapath and about
36,200 for the top, already over the ceiling.

Review
------

A review that had no part in the scheme worked cases through the changed specification against the
requirements and DR-1 to DR-22, without the RTL. It found 18 faults, four of which block RTL:

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
   * - Full load does not fit
     - Four ports of six AxCs at 30 samples need 360 rows a direction at the smallest region of four
       frames, and a bank has 256; transmit needs three frames held, 2,160 samples against 2,048.
       The workload run of DR-3 cannot be configured.
   * - Fixed groups per port
     - One link carrying 12 AxCs is served 6 of them, and 18 of the 25 accepted values of ``NUM_AXC``
       are refused. The requirements let the carriers served follow ``NUM_AXC``.
   * - Receive write queues overflow
     - Four ports in lockstep, six AxCs of two 8-bit samples: all 24 words of a basic frame go to one
       bank within 12 cycles, each two-word lane queue overflows, and the carrier is lost for good.
   * - Size
     - At the 2.8 to 7.1 cells a register that every measured unit shows, the plan comes to about
       41,900 cells, and four 16-job queues (about 1,100 registers) belong to no unit.

The others are ordering races at a restart, a receive overflow with two owners, a transmit restart
not passed to the scheduler, a stream write queue smaller than the one that failed DR-22, too few
beat slots for 69% on ``m_axis``, and rules that cannot be tested.

Outcome
-------

The fixes that the review asks for (rings sized in words, a port field per context, a write queue per
bank) bring back part of the structure that the scheme removed, and the size by the review's count
stays over 34,000. With the changes at the pins that remained, no RTL was started, and no run of the
top-level testbench exists for this attempt. The committed datapath stays, and the top's size is
listed open with its best figure, 119,377 synthesized cells at ``NUM_AXC`` = 24 (runs 01, 02 and 13
are the three attempts).
