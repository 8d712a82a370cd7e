Run 22: what the top's AxC datapath costs, group by group
=========================================================

The top of release 1.0 synthesizes to 119,365 cells at ``NUM_AXC`` = 24, and the five units of the
AxC datapath hold about 110,000 of them. This run takes each unit's registers apart by purpose, counts
the bits and the ports through which each group is written and read, and measures the cells that
follow from them. Nothing in the design was changed.

Method
------

Each unit was synthesized alone at ``NUM_AXC`` = 24 from commit ca6e7f0 with ``tools/synth_unit.tcl``,
the level's SS libraries, cell exclusions and register policy, and 4 threads. The new target does
this from the command line, with its results in ``build/$(LEVEL)/unit/$(UNIT)/``::

    make LEVEL=cpri_engine unit UNIT=axc_ctx UNIT_CLOCKS="clk 1000" UNIT_PARAMETERS=NUM_AXC=24

``UNIT_CLOCKS`` takes its period in the libraries' unit, ps. Run 13's figures came from a period of
1.0, that is 1 ps, which synthesis cannot reach (it then builds for what is in reach). Both periods
were run. The 1 ps runs give run 13's cell and register counts exactly. The 1000 ps runs, at the
level's own clock, are the ones that the rest of this record uses.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells at 1 ps
     - Cells at 1000 ps
     - Cells a register at 1000 ps
   * - ``axc_ctx``
     - 6,519
     - 46,361
     - 44,867
     - 6.9
   * - ``xbar_rx``
     - 6,256
     - 29,084
     - 30,735
     - 4.9
   * - ``xbar_tx``
     - 8,324
     - 23,142
     - 23,435
     - 2.8
   * - ``axis_rx``
     - 2,637
     - 9,616
     - 9,548
     - 3.6
   * - ``axis_tx``
     - 335
     - 1,375
     - 1,355
     - 4.0
   * - Datapath
     - 24,071
     - 109,578
     - 109,940
     - 4.6

The register counts follow from the declarations. The RTL of ``axc_ctx`` declares 6,567 bits, and
synthesis removes bit 0 of ``rx_avail`` and ``tx_room`` in each context (48 bits) because nothing
reads it. ``axis_rx`` declares 2,638, and the top bit of the round-robin ``pointer`` is unused.

To attribute cells, copies of a unit with one group shrunk were synthesized at 1000 ps in
``build/cost/``, and ``axc_ctx`` was also run at ``NUM_AXC`` = 12 and 48. The copies are cost models
only and were not simulated.

.. list-table::
   :header-rows: 1

   * - Copy
     - Registers
     - Cells
     - Difference
   * - ``xbar_rx``, write queues 8 deep instead of 16
     - 3,944
     - 16,083
     - -2,312 registers, -14,652 cells
   * - ``xbar_rx``, read queues 8 deep
     - 5,864
     - 29,046
     - -392, -1,689
   * - ``xbar_tx``, job queues 8 deep
     - 7,516
     - 21,162
     - -808, -2,273
   * - ``xbar_tx``, stream write queues 8 deep
     - 5,884
     - 16,886
     - -2,440, -6,549
   * - ``axis_rx``, 8 reorder slots instead of 16
     - 1,531
     - 5,519
     - -1,106, -4,029
   * - ``axc_ctx``, pending sample of 16 bits instead of 32
     - 6,135
     - 41,515
     - -384, -3,352
   * - ``axc_ctx`` at ``NUM_AXC`` = 12
     - 4,095
     - 24,286
     - -2,424, -20,581
   * - ``axc_ctx`` at ``NUM_AXC`` = 48
     - 11,367
     - 86,621
     - +4,848, +41,754
   * - ``axis_rx`` at ``NUM_AXC`` = 12 and 48
     - 2,577 and 2,757
     - 9,287 and 10,095
     - 22.4 cells a context

In the tables below a cell figure is marked M where it is a measured difference (or twice the
measured half, for a whole queue), D where it is the unit less the other groups, and E where it is
estimated from the bit count: 1 cell a bit for a register loaded with no logic in front of it, and
the unit's remaining cells shared by bits among its other groups.

Contexts (``axc_ctx``)
----------------------

Each context holds 179 bits, 104 for receive and 75 for transmit. Every one of the 24 contexts is
updated every cycle from the outcomes of four sample ports, four request ports and the stream side,
and the fields that a port needs are read through a 24:1 AND-OR multiplexer for each port. Those
multiplexers and the per-context update logic grow with ``NUM_AXC``: 1,715 cells a context from 12 to
24 and 1,740 from 24 to 48, for 202 registers a context (177 of state and 25 of decode). At 24
contexts that is about 41,560 cells on 4,848 registers, 8.6 cells a register, against 3,300 cells on
the 1,671 registers that do not scale.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Written by
     - Read by
     - Cells
   * - Pending receive sample (``rx_pending_data``)
     - 24 x 32 = 768
     - any of 4 sample ports, the last sample admitted by rank (5:1 select a bit)
     - each of 4 sample ports through 24:1 (pairing), 128 multiplexer outputs
     - 6,700 M
   * - Fill counters (``rx_room``, ``rx_avail``, ``tx_fill``, ``tx_room``)
     - 24 x (4 x 11 - 2) = 1,008
     - own update: up to 4 ports' taken count and a stream event in one cycle, 5 candidate sums a
       counter with the taken count selecting; configuration
     - own admission (``count[2:0]`` against each port's rank, ``|count[10:2]``); register lookup
       24:1
     - 8,610 E
   * - Ring pointers (receive write column and row, read pair and row; transmit write pair and row,
       read position and row)
     - 24 x (19 + 20) = 936
     - own update: write pointer by up to 2 words from 4 ports, read position by up to 4 requests,
       the others by the claim or the beat; configuration resets them to base
     - receive write and transmit read by each of 4 ports through 24:1; read row by the claim and
       write row by the beat through 24:1; own ``row == last`` comparators (4 of 8 bits)
     - 8,000 E
   * - Configuration (enable, base, last of each direction)
     - 24 x 34 = 816
     - register port, one context a cycle (48 decoded strobes)
     - base and last by each of 4 sample and 4 request ports through 24:1; register lookup 24:1;
       own wrap comparators and admission
     - 6,970 E
   * - Per-context decode (port hits, hit counts, frame 0 flags, beat, free, commit and release
       hits, configuration strobes)
     - 24 x 25 = 600
     - 15 six-bit comparators a context (4 sample, 4 request, beat, free, commit, 4 release ports,
       the last four also against the epoch), two 3-bit hit counts
     - own update only
     - 5,130 E
   * - Error counts (overflows, drops, underflows)
     - 24 x 20 = 480
     - own saturating add
     - register lookup 24:1; drops ORed into the underflow event
     - 4,100 E
   * - State flags (epochs, pending flag, last frame 0, last port, armed, running)
     - 24 x 10 = 240
     - own update
     - epoch by 4 request ports, the claim and the beat through 24:1, and against 6 event epochs
     - 2,050 E
   * - Receive sample pipeline (decode, snapshot, word stage)
     - 837
     - one stage each
     - next stage
     - 1,660 E
   * - Transmit request pipeline (decode, snapshot, jobs, last carrier of each port)
     - 356
     - one stage each
     - next stage
     - 710 E
   * - Transmit beat path (beat and store stages, 2 x 128 data)
     - 283
     - one stage each
     - next stage
     - 560 E
   * - Register port (capture, lookup, size, answer)
     - 173
     - one stage each
     - next stage
     - 340 E
   * - Claim to fetch stage
     - 22
     - one
     - one
     - 40 E

The pending sample was the one context field that could be narrowed in a copy: 384 bits fewer cost
3,352 cells fewer, 8.7 cells a bit, so a whole sample of 32 bits in 24 contexts costs about 6,700. The
other per-context groups share the remaining 34,860 of the slope by bits (8.5 cells a bit); their
split among one another is not measured. The groups that do not scale take the intercept, 3,310 cells
(2.0 a bit).

Receive crossbar (``xbar_rx``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Written by
     - Read by
     - Cells
   * - Write queues of received words (row and word)
     - 4 banks x 16 x 72 = 4,608
     - any of 4 ports in one cycle, each at tail plus its rank: a 4:1 port select and enable at every
       entry, 4 x 16 write-enable compares of 4 bits a bank
     - the bank through 16:1 (72 bits a bank)
     - 14,652 M for the upper half, 26,080 D for all
   * - Read queues of beat requests (row and slot)
     - 4 x 16 x 12 = 768
     - stream side, one bank pair a beat
     - the bank through 16:1
     - 3,380 M
   * - Bank access registers, queue pointers, busy flags
     - 296 + 104 + 4 = 404
     - queue heads (address 2:1, write data from the write queue's multiplexer)
     - bank
     - 800 E (2 a bit)
   * - Sample capture and read response (slot tags, data)
     - 160 + 316 = 476
     - one source each
     - contexts, stream side
     - 476 E

The write queues take about 85% of the unit. Their depth of 16 at four writers a cycle costs
5.7 cells a bit, twice what the transmit stream queue below costs with one writer. Halving the depth
saved more than half of the estimate for the whole queue, so doubling the measured half (29,300)
would exceed the unit less its other groups.

Transmit crossbar (``xbar_tx``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Written by
     - Read by
     - Cells
   * - Stream write queues (row, word, slot)
     - 4 banks x 16 x 76 = 4,864
     - stream side, both banks of a pair per beat
     - the bank through 16:1 (76 bits a bank)
     - 13,100 M
   * - Job queues of each port
     - 4 ports x 16 x 25 = 1,600
     - own port's job, one a cycle
     - head register through 16:1
     - 4,550 M
   * - Bank access and arbitration (turn, queue pointers, space, address, write data, written
       slot)
     - 380
     - round robin over 4 port heads, else the queue head (address 4:1 then 2:1)
     - bank
     - 2,220 E
   * - Response select and kept upper half
     - 148 + 128 = 276
     - each port's 4:1 bank select of 64 bits, half select or the kept upper half
     - response pipeline
     - 1,610 E
   * - Job heads and job queue pointers
     - 104 + 52 = 156
     - queue head or the new job (3:1)
     - arbitration, issue
     - 910 E
   * - Response pipeline of the 7-cycle transmit response (issued, macro and output stages of the
       job, bank output, three repeat stages, output)
     - 120 + 256 + 444 + 148 = 968
     - previous stage
     - next stage
     - 970 E
   * - Request capture and releases
     - 48 + 32 = 80
     - one source each
     - contexts
     - 80 E

Receive stream scheduler (``axis_rx``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Written by
     - Read by
     - Cells
   * - Reorder buffer (128-bit beat, carrier, epoch of each slot)
     - 16 x 135 = 2,160
     - each 64-bit half by either of 2 banks (slot decode of 4 bits), carrier and epoch by the fetch
     - head through 16:1, into the output, the skid entry and the free
     - 8,060 M (with the slot flags)
   * - Slot flags and pointers (low, high, cancel, head, tail, count)
     - 48 + 13 = 61
     - low and high by 2 banks each, cancel by the fetch, all cleared at the head
     - head through 16:1
     - in the line above
   * - Round-robin choice of a context
     - 5 x 24 + 1 - 1 = 120
     - grant of 24 requests, two priority encoders
     - claim
     - 540 M (22.4 a context)
   * - Output register and skid entry
     - 270
     - reorder head or skid (2:1)
     - ``m_axis``
     - 950 D (with the 26 bits of claim slot, bank read and free)

Transmit stream intake (``axis_tx``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Written by
     - Read by
     - Cells
   * - Beat capture
     - 136
     - ``s_axis`` on accept (hold 2:1)
     - contexts
     - 270 E
   * - Commit ring (written flags, carrier, epoch, pointers) and commit
     - 32 + 112 + 13 + 8 = 165
     - flags by 2 banks each, carrier by the store
     - head through 16:1
     - 950 D
   * - Drop counter and event
     - 33
     - own increment, clear
     - register interface
     - 130 E
   * - Ready
     - 1
     - ring level and write space
     - ``s_axis``
     - in the line above

Findings
--------

The cost is in the groups that many ports reach each cycle, not in the bits. The contexts cost 8.6
cells a bit because each field is read by four ports and updated from four ports' outcomes, and the
receive write queues cost 5.7 cells a bit because four ports write them in the same cycle. Queues
with one writer and one reader (transmit stream queues, job queues) cost 2.7 to 2.8 cells a bit, and
the registers of the response pipeline about one. Four groups hold about 80% of the datapath: the
context state (41,560), the receive write queues (26,080), the transmit stream queues (13,100) and
the reorder buffer (8,060).

What was not measured
---------------------

The split of ``axc_ctx``'s per-context cost among its groups other than the pending sample is by bit
count, not measured, and so are all E figures. A whole queue's cost is twice its measured half; for
the receive write queues that overshoots, and the D figure is given instead. The port counts and
comparators come from the RTL, not from the netlist. The shrunk copies were synthesized only, and the
whole top was not synthesized again in this run.
