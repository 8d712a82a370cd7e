Run 23: a fourth datapath, specified and counted, stopped at its go/no-go
=========================================================================

The top of release 1.0 synthesizes to 119,365 cells at ``NUM_AXC`` = 24 (run 22), and release 1.1
sets a bar of 51,000. A fourth AxC datapath was specified from the costs measured in run 22 and
counted register by register before any RTL. The count projects a top of 75,368 cells, and a review
with no part in the scheme recounts about 75,100. The attempt stopped at its go/no-go, and release
1.0's datapath stays. The specification as it stood is kept in ``runs/23_datapath_spec.rst``.

The scheme
----------

Run 22 found the cost in groups that many ports reach every cycle, the context fields that four ports
read and update (8.6 cells a bit) and the receive write queues that four ports write at once (5.7).
The fourth datapath rests on five rules:

- Every per-context field has one writer. A fill level is the difference of two positions with a lap
  bit, each owned by one side, and an event that empties a context reaches the other sides as a flush
  toggle of the side that finds it.
- A read by AxC delivers only the fields that its consumer needs.
- Received words are held per port, in a store of five words with one write port. The word that
  closes a beat commits it, and each context has a committed position that beat reads never pass.
- Every queue depth is derived from the case that sets it.
- A receive context carried by two ports takes the samples of one owner port. The other port's
  samples are dropped and counted as receive overflows, and a lower-numbered port takes over only when
  none of the context's words waits in a store.

The five units of release 1.0 become seven, each owning the positions of its side.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``axc_config``
     - Enable, base and last of each direction, the flush toggles of the register side, and the
       register port of the contexts, which answers ``ctx_rvalid`` 4 cycles after ``ctx_valid``
   * - ``rx_context``
     - Receive write position, pending flag, frame 0 flag, owner port and overflow count. Each sample
       is decided at its context.
   * - ``xbar_rx``
     - Sample capture, the file of pending samples, a 5-word store per port, a round robin per bank
       with port words ahead of beat reads, 2 read holds per bank and the banks. A word that closes a
       beat sends a commit, and read data returns 3 cycles after the bank samples the read.
   * - ``axis_rx``
     - Receive committed, claimed and freed positions, a round robin over contexts, 6 beat slots
       released in claim order, and ``m_axis``
   * - ``tx_context``
     - Transmit read position, start and running state, underflow count and toggle, with up to four
       updates a cycle. A job leaves 3 cycles after its request.
   * - ``axis_tx``
     - Capture of ``s_axis``, transmit written, committed and freed positions, armed bit, overflow
       toggle and drop counter
   * - ``xbar_tx``
     - A 16-job queue per port, a 13-beat buffer shared by the banks, the banks and the unchanged
       7-register response path. A job releases its word when it issues, and a beat retires once both
       its words are written.

The flush toggles and their acknowledges take 10 N registers, 240 at ``NUM_AXC`` = 24.

Queue depths
------------

The depths were derived from release 1.0's traffic. Release 1.0's testbench was first run through the
sign-off command's lock, design and bench steps with 4 jobs, and 20 of 20 items passed, with
``s_axis`` at 69.12% busy. A traffic monitor was then bound into the simulator's build for the runs
``streams``, ``contention``, ``workload`` and ``regs``, which all passed.

.. list-table::
   :header-rows: 1

   * - Measured on release 1.0
     - Value
     - Depth derived from it
   * - Words waiting in a per-port store (a model on the recorded traffic)
     - 4 in ``streams``, 2 in the others
     - 5 words a port, one more for the registered grant
   * - Words in one transmit bank write queue
     - 14 at most
     - 13 beats in the transmit buffer, ``s_axis`` stalling above 10
   * - Cycles in a row in which the ports read one bank
     - up to 40
     - as above

The monitor was bound in from outside the repository and is not part of it, so these figures cannot
be repeated from the repository alone.

Go/no-go count
--------------

Each unit's registers were counted from the specification at ``NUM_AXC`` = 24 and multiplied by the
cells a register of the release 1.0 unit it resembles most, as synthesized in run 13. The units
outside the datapath add 15,200 cells. The target for the top was 48,000 cells, and a projection over
51,000 was to stop the attempt before RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Formula
     - Cells a register (from)
     - Cells
   * - ``axc_config``
     - 963
     - 36 N + 99
     - 5.3 (``regs``)
     - 5,104
   * - ``rx_context``
     - 749
     - 28 N + 77
     - 7.1 (``axc_ctx``)
     - 5,318
   * - ``xbar_rx``
     - 3,424
     - 32 N + 2,656
     - 4.6 (``xbar_rx``)
     - 15,750
   * - ``axis_rx``
     - 1,833
     - 35 N + 993
     - 3.6 (``axis_rx``)
     - 6,599
   * - ``tx_context``
     - 1,120
     - 34 N + 304
     - 7.1 (``axc_ctx``)
     - 7,952
   * - ``axis_tx``
     - 1,154
     - 35 N + 314
     - 4.1 (``axis_tx``)
     - 4,731
   * - ``xbar_tx``
     - 5,255
     - 5,255
     - 2.8 (``xbar_tx``)
     - 14,714
   * - Datapath
     - 14,498
     -
     -
     - 60,168
   * - Outside the datapath
     -
     -
     -
     - 15,200
   * - Projected top
     -
     -
     -
     - 75,368

The projection is over the stop, and the result does not rest on the ratios. At 2.8 cells a
register, the lowest of any release 1.0 unit, the 14,498 registers give 40,594 cells and a top of
55,794. A top of 48,000 needs the datapath under about 11,700 registers at 2.8, or under 9,100 at 3.6.
The storage that the testbench needs (pending samples, word stores, beat slots, the beat buffer, job
queues, the response path, bank registers and region fields) already takes about 9,500. Run 22's
figures by group point the same way. The pending sample costs 8.7 cells a bit there against the 4.6
used here, and a rough estimate from those figures gives a top of about 66,000.

Run 22 found that run 13's unit figures were synthesized at a period of 1 ps. At the level's 1 ns the
ratios of the five release 1.0 datapath units differ from run 13's by 6% at most (``xbar_rx`` 4.9
against 4.6), and with them the projection becomes about 76,100 (``regs`` was not synthesized again
and keeps 5.3). The table also keeps the 5.4% by which unit synthesis reads above the level's own run
(run 13). Taken off the whole projection, it gives about 71,500. Neither changes the outcome.

Review
------

A review with no part in the scheme read the requirements, the changed specification and interface,
and the testbench's tasks for ``streams``, ``regs``, ``contention``, ``workload``, ``relink``,
``reset_lane``, part of ``reset_core`` and the ``s_axis`` feeder. It ran nothing and did not read RTL.
Its verdict is that the no-go stands.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, specification
     - Registers, review
     - Cells a register
     - Cells at the review's count
   * - ``axc_config``
     - 963
     - 963
     - 5.3
     - 5,104
   * - ``rx_context``
     - 749
     - 697
     - 7.1
     - 4,949
   * - ``xbar_rx``
     - 3,424
     - about 3,424
     - 4.6
     - 15,750
   * - ``axis_rx``
     - 1,833
     - 1,742
     - 3.6
     - 6,271
   * - ``tx_context``
     - 1,120
     - 1,117
     - 7.1
     - 7,931
   * - ``axis_tx``
     - 1,154
     - 1,165
     - 4.1
     - 4,777
   * - ``xbar_tx``
     - 5,255
     - 5,402
     - 2.8
     - 15,126
   * - Datapath
     - 14,498
     - about 14,510
     -
     - 59,908
   * - Top, with 15,200 outside
     -
     -
     -
     - about 75,100 (75,368 by the specification)

At 2.8 cells a register for every unit, the review's count gives a top of about 55,800. The cheapest
structure that the review found takes five cuts. The claimed position is derived from the freed one
and the slots, a decided beat goes straight into the buffer, the receive read data loses a stage and a
slot, one stream write slot is reserved per bank so that the beat buffer shrinks to about 8 beats
(this one needs a traffic model), and odd samples are paired by read-modify-write in the banks
instead of a pending file. That structure comes to about 12,200 registers, about 66,500 cells at the
specification's ratios and about 49,300 at 2.8, so neither reaches 48,000. At the datapath's average
of about 4.15 cells a register, 48,000 needs about 7,900 registers, fewer than the 8,300 bits or so
that the testbench's storage takes even after the cuts.

Of the cases worked, bank collisions, odd sample counts, containers of 8, 12 and 15 bits, the
AXI4-Lite reset and receive on four ports in lockstep were handled. In ``streams`` case 3 the last
store served peaks at 5 words, exactly its depth. Full load fits on average, because six beat slots
over the 7-cycle latency give 0.857 beats a cycle against 0.737 needed, but the margin on the 69.0%
bar is thin with a demand of 69.12%. The review found 13 faults, which ``doc/design_review.rst`` lists
with their fixes.

.. list-table::
   :header-rows: 1

   * - Fault
     - Severity
     - Finding
   * - DR-23
     - Blocking
     - The transmit beat buffer is one beat short. Three beats arrive after the stall, so with a bank
       held by port reads the buffer reaches 14 of its 13 beats.
   * - DR-24
     - Serious
     - Receive beat slots carry no epoch, so a flush after a claim lets the freed position pass the
       write position.
   * - DR-25
     - Serious
     - A one-bit epoch aliases after two flushes in quick succession, and stale releases are accepted.
   * - DR-26
     - Serious
     - A flush lets a marked beat overwrite words that queued reads still need.
   * - DR-27
     - Serious
     - A transmit AxC on two ports can release a word before the other port has read it.
   * - DR-28
     - Serious
     - Realignment misses a link drop inside basic frame 0, and the transmit start has the same hole.
   * - DR-29
     - Lesser
     - A takeover keeps the old owner's pending sample.
   * - DR-30
     - Lesser
     - The beat decision of ``axis_tx`` has no rule for a disabled context or an AxC out of range.
   * - DR-31
     - Lesser
     - What a disabled context does is not stated.
   * - DR-32
     - Lesser
     - The condition for reusing an upper half is not stated.
   * - DR-33
     - Lesser
     - The specification starts a transmit context at a committed beat, the interface at a stored
       one.
   * - DR-34
     - Lesser
     - A word of the old epoch left in the old owner's store can be written after a flush.
   * - DR-35
     - Lesser
     - The register count has small errors, and the specification still names ``axc_ctx``.

Outcome
-------

No RTL was written, and release 1.0's datapath stays. The top's size stays open at 119,365
synthesized cells at ``NUM_AXC`` = 24, after four attempts (runs 01, 02, 13 and 23). A later attempt
can start from ``runs/23_datapath_spec.rst`` with DR-23 to DR-35 applied, but fixing them is not
enough, because even the review's cheapest structure misses 48,000 at 2.8 cells a register.

Nothing of the new scheme was simulated or synthesized. The registers were counted from the
specification's text and the cells taken from ratios of release 1.0 units. The traffic figures come
from a monitor kept outside the repository, and the review was made on paper. None of DR-23 to DR-35
is fixed in the kept specification.
