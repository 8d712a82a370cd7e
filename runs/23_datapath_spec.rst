Run 23: specification of the fourth datapath
============================================

This is the specification of the AxC datapath counted in run 23, as it stood at its go/no-go. The
datapath was never built, and the findings of its review (DR-23 to DR-35 in
``doc/design_review.rst``) are not applied. The text below is that of ``doc/spec.rst`` and
``doc/interface.rst`` at the time, on release 1.0 (commit ca6e7f0).

Units of the top
----------------

.. table:: Units of the top

   ===============================  ====================
   Unit                             Function
   ===============================  ====================
   ``axc_config``                   Region and enable of every context, the register port of the contexts
   ``rx_context``, ``tx_context``   Port side of the receive and transmit contexts
   ``xbar_rx``, ``xbar_tx``         Word stores, bank arbitration, banks and the transmit response path
   ``axis_rx``, ``axis_tx``         Stream side of the contexts and the ``m_axis`` and ``s_axis`` schedulers
   ``cw_demux``, ``cw_mux``         Timing, C&M and vendor control words
   ``frame_timer``                  Radio frame from ``frame_pulse``, block strobe and the transmit position of each port
   ``regs``                         AXI4-Lite slave on ``axil_clk`` and the register bus to the ports
   ===============================  ====================

The AxC datapath of release 1.1 is described in its own section below. Release 1.0 used
``axc_ctx``, ``xbar_rx``, ``xbar_tx``, ``axis_rx`` and ``axis_tx`` with a shared context table.

AxC datapath
------------

The datapath of the top moves samples between the four ports and the two streams through the eight
banks. Every per-context field has exactly one writer, and each side of a context keeps its own
position. A fill level is the difference of a position that the writer owns and one that the reader
owns, each with a lap bit. No counter is updated from two sides.

A position is an absolute address in the context's region: a row from ``base`` to ``last``
(``base`` + ``size`` - 1), a column below the row, and a lap bit that flips when the row wraps from
``last`` to ``base``. Two positions of one context are equal when all their bits are equal, and the
region is full when they differ in the lap bit only.

.. table:: Positions of a context

   ===========  ================  =====  =======================================  ====================
   Direction    Position          Bits   Column                                   Owner
   ===========  ================  =====  =======================================  ====================
   receive      write             11     word, 2 bits                             ``rx_context``
   receive      committed         10     beat (bank pair), 1 bit                  ``axis_rx``
   receive      claimed, freed    10     beat, 1 bit                              ``axis_rx``
   transmit     read              12     sample, 3 bits                           ``tx_context``
   transmit     written           10     beat, 1 bit                              ``axis_tx``
   transmit     committed         10     beat, 1 bit                              ``axis_tx``
   transmit     freed             11     word, 2 bits                             ``axis_tx``
   ===========  ================  =====  =======================================  ====================

A receive context holds 2 (write - 2 freed) + pending samples, and takes a sample only while write
and 2 freed do not show a full region. A beat is offered while committed differs from claimed. A
transmit context holds 4 committed - read samples for the port side, and accepts a beat while
4 written + 4 - 2 freed does not exceed 8 ``size``. ``RX_FILL`` and ``TX_FILL`` show these
differences.

Emptying a context
~~~~~~~~~~~~~~~~~~

An event that empties a context is passed by a toggle of the side that finds it. That side sets its
own positions to ``base`` with the lap bit clear and flips its toggle in the same cycle. Every other
side of the context keeps an acknowledge bit per toggle. When it sees a toggle differ from its
acknowledge, it sets its own positions to ``base``, clears its own state and copies the toggle, also
in one cycle. The epoch of a side is the parity of its own toggle and its acknowledges, and every
word, commit and release in flight carries the epoch of the side that made it. A receiver drops an
item whose epoch differs from its own. A side whose toggle is not yet acknowledged by the other side
treats the context as empty.

.. table:: Flush toggles of a context

   ===========  ========================  ======================  ======================  ============
   Direction    Event                     Toggle owned by         Acknowledged by         Bits
   ===========  ========================  ======================  ======================  ============
   receive      enable or region change   ``axc_config``          ``rx_context``,         3 N
                                                                  ``axis_rx``
   transmit     enable or region change   ``axc_config``          ``tx_context``,         3 N
                                                                  ``axis_tx``
   transmit     beat without room         ``axis_tx``             ``tx_context``          2 N
   transmit     underflow                 ``tx_context``          ``axis_tx``             2 N
   ===========  ========================  ======================  ======================  ============

A configuration write empties the context when it sets ``enable`` and the context was disabled or
its base or size changes. A write that clears ``enable`` stops the context without emptying it.

Receive path
~~~~~~~~~~~~

``xbar_rx`` registers the four sample buses of the ports. In the next cycle ``rx_context`` decodes
the four AxC numbers against every context and decides each sample at the context itself: the sample
is dropped, held as the context's pending sample, or completes a word with the pending sample. It
registers the decision with the word address, and ``xbar_rx`` forms the word in the cycle after from
its own delayed copy of the sample and its file of pending samples. A context can take one sample a
cycle, because it takes the samples of one port only.

A receive context takes the samples of one port at a time, its owner. The first port to deliver a
sample after the context is emptied becomes the owner, the lowest-numbered where several deliver in
the same cycle. A sample of a lower-numbered port takes over the context when none of its words waits
in a store (the write position is on an even word and equals twice the committed position). Every
other sample for the context is dropped and counted as a receive overflow. This keeps every word of a
context in one store, so words are written in order.

The first sample of basic frame 0 (``xrx_frame0`` set after a sample without it) clears the pending
flag and moves the write position back to the even word of its beat, without counting. Samples for
a disabled context, a full context or a store without room are dropped and counted in the context's
overflow count, which saturates at 255.

Each port has a word store of five words with one write port. A bank writes one word a cycle, chosen
round robin among the stores whose oldest word is for that bank. Port words go before beat reads. A
word in an odd column closes its beat, and writing it sends a commit to ``axis_rx``, which advances
the committed position. A beat is therefore never read ahead of a word still held.

``axis_rx`` chooses one context a cycle round robin among those with a beat committed and not
claimed, advances the claimed position and sends the row and pair to ``xbar_rx``. Each bank holds up
to two reads behind its writes. The words return three cycles after the bank samples the read into
one of six beat slots, which are released to ``m_axis`` in claim order. The freed position advances
when a beat leaves its slot for the output register.

Transmit path
~~~~~~~~~~~~~

``axis_tx`` registers ``s_axis`` and decides each beat in the next cycle from its own fields: a beat
for a waiting context without the mark is dropped, a marked beat or any beat of an armed context
with room is stored, and a beat of an armed context without room is dropped and empties the context.
The stored beat goes with its row, pair, AxC and epoch into the beat buffer of ``xbar_tx``, which
holds 13 beats in arrival order. A bank writes the oldest buffered word for it in a cycle in which no
port reads it. The buffer retires its oldest beat once both words are written, and ``axis_tx``
advances the committed position of the beat's context.

``tx_context`` takes the four request buses and updates every context from the ports' request strobes
and AxC numbers, up to four a cycle. Start, running state and underflow belong to it, so four ports
in lockstep start four carriers in one cycle. A waiting context with a committed beat starts at the
first request of basic frame 0 after a request without ``xtx_req_frame0``. A running context with
too few committed samples serves the samples it holds, gives zeros for the others, counts one
underflow, flips its underflow toggle and waits. Each request becomes a job (read, reuse of the
upper half read last by the port, or zero) that enters the job queue of its port in ``xbar_tx``.
Each bank serves the ports' oldest jobs round robin. A job that reads the upper half of a word sends a
release to ``axis_tx`` when it is issued, which advances the freed position, so that a stream write
never overwrites a word whose read is still queued. From the edge at which a bank samples a read to
the partition's input register is exactly 7 cycles, as before.

Queue depths
~~~~~~~~~~~~

.. table:: Queue depths and the cases that set them

   ========================  =========  ==================================================================
   Queue                     Depth      Case that sets it
   ========================  =========  ==================================================================
   Word store, each port     5 words    Testbench run ``streams``, case 3: five carriers on each of four
                                        ports in step close a word in bank 0 on five consecutive cycles.
                                        Bank 0 writes one a cycle round robin, so the port served last
                                        holds 4 words after its fifth (a model of the stores on the
                                        recorded traffic of release 1.0 gives 4 in that run and 2 in
                                        ``workload`` and ``contention``). One more covers the registered
                                        grant.
   Read hold, each bank      2 reads    One read beyond the registered ``read_busy`` of its pair.
   Beat slots                6 beats    0.74 beats a cycle (69.1% of full load over the ``m_axis_tready``
                                        duty of 15/16 in ``workload``) over a claim-to-slot latency of 6
                                        cycles plus one cycle of write priority.
   Beat buffer               13 beats   Testbench run ``streams``, case 2, at 69.1% (DR-22). Release 1.0
                                        passed at 69.12% with ``s_axis`` stalling above 10 beats and
                                        6 beats in flight behind the level (recorded peak 14 words in one
                                        bank queue, and a bank read by the ports for up to 40 cycles in a
                                        row). Here 3 beats are in flight behind the level, so 10 + 3.
   ``s_axis`` stall level    10 beats   ``s_axis_tready`` falls in the cycle after the buffer holds more
                                        than 10 beats, the same level as release 1.0.
   Job queue, each port      16 jobs    Every outstanding request can wait for a bank, because the packer
                                        is never stalled and keeps up to 16.
   ========================  =========  ==================================================================

Unit interfaces
~~~~~~~~~~~~~~~

Every unit runs on ``core_clk`` with the synchronized core reset, and every signal in the table below
leaves a register of the unit that drives it. AxC numbers are 6 bits wide, and per-context vectors are
``[NUM_AXC-1:0]``. "Next cycle" means the signal is valid in the cycle after the named cause.

.. list-table:: Signals between the units
   :header-rows: 1

   * - Signal
     - From
     - To
     - Timing and meaning
   * - ``rx_enable``, ``rx_base[7:0]``, ``rx_last[7:0]``, ``rx_flush`` (toggle)
     - ``axc_config``
     - ``rx_context``, ``axis_rx``
     - Per context, static between writes
   * - ``tx_enable``, ``tx_base[7:0]``, ``tx_last[7:0]``, ``tx_flush`` (toggle)
     - ``axc_config``
     - ``tx_context``, ``axis_tx``
     - Per context, as above
   * - ``look_index[5:0]``
     - ``axc_config``
     - ``rx_context``, ``axis_rx``, ``tx_context``, ``axis_tx``
     - Context read by the register port
   * - ``look_rx_write[10:0]``, ``look_rx_pending``, ``look_rx_overflows[7:0]``
     - ``rx_context``
     - ``axc_config``
     - The cycle after ``look_index``
   * - ``look_rx_freed[9:0]``
     - ``axis_rx``
     - ``axc_config``
     - The cycle after ``look_index``
   * - ``look_tx_read[11:0]``, ``look_tx_running``, ``look_tx_underflows[7:0]``
     - ``tx_context``
     - ``axc_config``
     - The cycle after ``look_index``
   * - ``look_tx_committed[9:0]``
     - ``axis_tx``
     - ``axc_config``
     - The cycle after ``look_index``
   * - ``sample_valid[3:0]``, ``sample_axc[3:0][5:0]``, ``sample_frame0[3:0]``
     - ``xbar_rx``
     - ``rx_context``
     - The cycle after the port's ``xrx_*``
   * - ``take_valid[3:0]``, ``take_word[3:0]``, ``take_axc[3:0][5:0]``, ``take_bank[3:0][1:0]``, ``take_row[3:0][7:0]``, ``take_epoch[3:0]``
     - ``rx_context``
     - ``xbar_rx``
     - The cycle after ``sample_*``: the sample is held (``take_word`` 0) or closes the word at bank and row
   * - ``store_room[3:0]``
     - ``xbar_rx``
     - ``rx_context``
     - The store of the port has two free words
   * - ``rx_committed[9:0]``, ``rx_freed[9:0]``, per context
     - ``axis_rx``
     - ``rx_context``
     - Registered fields
   * - ``commit_valid[3:0]``, ``commit_axc[3:0][5:0]``, ``commit_epoch[3:0]``
     - ``xbar_rx``
     - ``axis_rx``
     - The cycle after the bank samples a word of an odd column
   * - ``read_valid``, ``read_pair``, ``read_row[7:0]``, ``read_slot[2:0]``
     - ``axis_rx``
     - ``xbar_rx``
     - The cycle after the claim
   * - ``read_busy[1:0]``
     - ``xbar_rx``
     - ``axis_rx``
     - A read hold of the pair is in use
   * - ``rdata_valid[3:0]``, ``rdata_slot[3:0][2:0]``, ``rdata_word[3:0][63:0]``
     - ``xbar_rx``
     - ``axis_rx``
     - 3 cycles after the bank samples the read
   * - ``request_valid[3:0]``, ``request_axc[3:0][5:0]``, ``request_tag[3:0][3:0]``, ``request_frame0[3:0]``
     - ``xbar_tx``
     - ``tx_context``
     - The cycle after the port's ``xtx_req_*``
   * - ``job_valid[3:0]``, ``job_kind[3:0][1:0]``, ``job_bank[3:0][1:0]``, ``job_row[3:0][7:0]``, ``job_half[3:0]``, ``job_tag[3:0][3:0]``, ``job_release[3:0]``, ``job_axc[3:0][5:0]``, ``job_epoch[3:0]``
     - ``tx_context``
     - ``xbar_tx``
     - 3 cycles after ``request_*``, one per request and in request order
   * - ``release_valid[3:0]``, ``release_axc[3:0][5:0]``, ``release_epoch[3:0]``
     - ``xbar_tx``
     - ``axis_tx``
     - The cycle after a job with ``job_release`` is issued
   * - ``tx_committed[9:0]``, ``stream_flush``, ``stream_ack_underflow``, per context
     - ``axis_tx``
     - ``tx_context``
     - Registered fields
   * - ``underflow_flush``, ``port_ack_stream``, per context
     - ``tx_context``
     - ``axis_tx``
     - Registered fields
   * - ``beat_valid``, ``beat_pair``, ``beat_row[7:0]``, ``beat_axc[5:0]``, ``beat_epoch``, ``beat_data[127:0]``
     - ``axis_tx``
     - ``xbar_tx``
     - The cycle after the ``s_axis`` capture
   * - ``beat_space``
     - ``xbar_tx``
     - ``axis_tx``
     - The buffer holds at most 10 beats
   * - ``retire_valid``, ``retire_axc[5:0]``, ``retire_epoch``
     - ``xbar_tx``
     - ``axis_tx``
     - The cycle after the oldest beat has both words written

The units keep the connections of release 1.0 to the rest of the top. ``xbar_rx`` takes
``xrx_*`` and ``xbar_tx`` takes ``xtx_req_*`` and drives ``xtx_rsp_*``. ``axis_rx`` drives
``m_axis_*`` and ``axis_tx`` takes ``s_axis_*``, drives ``drop_event`` and ``drop_count[31:0]`` and
takes ``drop_count_clear``. ``axc_config`` takes ``ctx_valid``, ``ctx_write``, ``ctx_addr[9:0]`` and
``ctx_wdata[31:0]`` from ``regs`` and answers on ``ctx_rvalid`` and ``ctx_rdata[31:0]`` exactly 4
cycles after ``ctx_valid``. ``rx_context`` drives ``rx_overflow_event`` and ``tx_context`` drives
``tx_underflow_event``, each for one cycle per cycle with an event.

Register count
~~~~~~~~~~~~~~

Each unit's registers are counted from this section at ``NUM_AXC`` = 24 and multiplied by the cells
per register of the release 1.0 unit it resembles most, from the unit synthesis of run 13. The units
outside the datapath add 15,200 cells. The projected top must stay at or under 48,000 cells, and a
projection over 51,000 stops the attempt before RTL.

.. list-table:: Registers and projected cells at NUM_AXC = 24
   :header-rows: 1

   * - Unit
     - Main groups (bits)
     - Formula
     - Registers
     - Cells per register
     - Cells
   * - ``axc_config``
     - regions and enables 816, toggles 48, access 99
     - 36 N + 99
     - 963
     - 5.3 (``regs``)
     - 5,104
   * - ``rx_context``
     - positions 264, flags and owners 120, overflows 264, acknowledges 24, decisions 77
     - 28 N + 77
     - 749
     - 7.1 (``axc_ctx``)
     - 5,318
   * - ``xbar_rx``
     - capture 160, delay 128, pending samples 768, stores 1,600, banks 296, read holds 128, read data 272, other 72
     - 32 N + 2,656
     - 3,424
     - 4.6
     - 15,750
   * - ``axis_rx``
     - positions 720, acknowledges 24, round robin 96, slots 816, output 135, other 42
     - 35 N + 993
     - 1,833
     - 3.6
     - 6,599
   * - ``tx_context``
     - positions 288, state 120, underflows 216, toggles 72, decode 164, read stage 136, jobs 124
     - 34 N + 304
     - 1,120
     - 7.1 (``axc_ctx``)
     - 7,952
   * - ``axis_tx``
     - capture 137, positions 744, state 96, beat 144, drops 33
     - 35 N + 314
     - 1,154
     - 4.1
     - 4,731
   * - ``xbar_tx``
     - capture 48, job queues 1,688, beat buffer 1,927, banks 560, response path 988, strobes 44
     - 5,255
     - 5,255
     - 2.8
     - 14,714
   * - Datapath
     -
     -
     - 14,498
     -
     - 60,168
   * - Outside the datapath
     -
     -
     -
     -
     - 15,200
   * - Projected top
     -
     -
     -
     -
     - 75,368

The projection is 75,368 cells, over the 51,000 that stops the attempt, so no RTL is written for
this datapath. The result does not rest on the ratios: at 2.8 cells per register, the lowest of any
unit, the 14,498 registers alone give 40,594 cells and a top of 55,794. A top of 48,000 needs the
datapath under 11,700 registers at that ratio and under 9,100 at 3.6. The storage that the testbench
needs (pending samples, word stores, beat slots, the beat buffer, job queues, the response path, bank
registers and the region fields) already takes about 9,500.

Interface changes
-----------------

Two paragraphs of the interface were changed. In release 1.0 an AxC carried by two ports has its
samples shared between them in an order that is not specified in both directions, and a received
sample is dropped when its word finds the write queue of its bank full.

Containers
~~~~~~~~~~

An enabled entry is in error, raises the port's map error and is skipped, if: a is at or above
``NUM_AXC``; n is 0; f + 2Wn exceeds 5,760; f lies below the end of the previous enabled entry that was
not skipped; or it would take the samples of the frame past 180. The check is made on every basic
frame, so a corrected map takes effect at the next frame. An AxC should be carried by at most one port
in each direction. Where two ports carry one AxC on transmit, its samples are shared between them in
an order that is not specified. On receive, a context takes the samples of one port at a time: the
first port to deliver a sample after the context is emptied, the lowest-numbered where several
deliver in the same cycle. A lower-numbered port takes the context over at its first sample that
finds none of the context's words waiting to be written. Samples of any other port are dropped and
counted as receive overflows.

Streams
~~~~~~~

Receive: samples taken from the link in FRAME_SYNC are appended to the receive context of their AxC.
When a context holds four or more samples, a beat of four samples in arrival order is offered on
``m_axis``. Contexts with beats waiting are served round robin, so beats of different AxCs interleave
in an order that is not specified, while the samples of one AxC stay in order. A sample for a full or
disabled context, or one whose word finds the word store of its port full (five words), is dropped and
counted as a receive overflow.
