Interface
=========

This chapter specifies what is seen at the ports and registers of ``cpri_engine``, fully enough to
verify the engine from its pins. Every figure that a testbench needs is given here once. Times are in
cycles of the named clock. ``NUM_AXC`` is the number of antenna-carrier (AxC) contexts, 24 to 48, and
``ENGINE_CFG`` reports it. This build has 24.

Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released synchronously inside
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, ``core_clk`` divided by 2 with rising edges aligned
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low
   * - ``lane<p>_clk``
     - in
     - Lane clock of port p (0 to 3), 368.64 MHz, asynchronous to every other clock
   * - ``lane<p>_rst_n``
     - in
     - Lane reset of port p, active low

.. list-table:: SerDes, one set for each port p, on ``lane<p>_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``serdes<p>_rx_block[65:0]``
     - in
     - 66 received line bits, sampled on every rising edge; bit 0 is the earliest on the line
   * - ``serdes<p>_rx_lock``
     - in
     - SerDes receiver locked; while low the port counts no block lock
   * - ``serdes<p>_rx_phase[5:0]``
     - in
     - Receive sampling phase in 1/64 UI, static while locked
   * - ``serdes<p>_tx_block[65:0]``
     - out
     - 66 line bits to send, registered; bit 0 is sent first

.. list-table:: Baseband streams, on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - Transmit samples, AXI4-Stream handshake
   * - ``s_axis_tdata[127:0]``
     - in
     - Four samples; sample k in bits [32k+31:32k], I in the low half, Q in the high half
   * - ``s_axis_tdest[5:0]``
     - in
     - AxC number
   * - ``s_axis_tuser``
     - in
     - Hyperframe mark: the beat's first sample is the AxC's first sample of basic frame 0
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - Received samples
   * - ``m_axis_tdata[127:0]``, ``m_axis_tdest[5:0]``
     - out
     - As for ``s_axis``

.. list-table:: C&M, frame pulse, on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cm_tx_valid``, ``cm_tx_ready``, ``cm_tx_data[31:0]``, ``cm_tx_port[1:0]``
     - in, out, in, in
     - One C&M word to send on link ``cm_tx_port``
   * - ``cm_rx_valid``, ``cm_rx_ready``, ``cm_rx_data[31:0]``, ``cm_rx_port[1:0]``
     - out, in, out, out
     - One C&M word received on link ``cm_rx_port``
   * - ``frame_pulse``
     - in
     - 10 ms radio frame pulse; its rising edge is the start of a radio frame

.. list-table:: Register interface and interrupt, on ``axil_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     - Write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - Write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - Write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     - Read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - Read data
   * - ``irq``
     - out
     - Interrupt, active high level, registered on ``axil_clk``

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - in, out
     - Scan chains: bits 5:0 the top's own, then bits 8p+13:8p+6 for port p

Line format
-----------

A lane carries one 66-bit block per lane clock cycle. Bits [1:0] are the sync header and bits [65:2] the
payload, payload bit i in block bit i+2; bit 0 is sent first and received first. As in IEEE 802.3 clause
49, the header is 01 for a data block and 10 for a control block in the order of transmission, so a data
block carries bits [1:0] = ``2'b10`` and a control block ``2'b01``. The payload is scrambled by the
self-synchronizing scrambler x^58 + x^39 + 1 of IEEE 802.3 clause 49, payload bit 0 first; headers are
not scrambled. Every scrambler and descrambler state is all ones after its reset.

A basic frame is 96 blocks. Blocks 0 to 5 are the control word and blocks 6 to 95 carry 5,760 payload
bits, payload bit k in bit k mod 64 of block 6 + k/64. A hyperframe is 256 basic frames, numbered X = 0
to 255. A radio frame is 150 hyperframes, numbered HFN = 0 to 149, and radio frames are numbered BFN =
0 to 4095.

.. list-table:: Control word of basic frame X (payload bits before scrambling)
   :header-rows: 1

   * - Block
     - Header
     - Payload
   * - 0
     - control
     - [7:0] type: 0x78 (hyperframe start) when X is 0, else 0x4B (basic frame start);
       [15:8] X; [23:16] HFN; [35:24] BFN; other bits 0
   * - 1, 2
     - data
     - C&M word: [31:0] data, [32] valid; other bits 0
   * - 3
     - data
     - Vendor word: [31:0] data, [32] valid; other bits 0
   * - 4, 5
     - data
     - 0

An idle block is a control block with type 0x1E and every other payload bit 0. A lane sends idle
blocks when its transmit state is IDLE, and in FRAME_TX while it waits for a frame start (see the
transmit state machine). A lane in transmit state OFF drives ``serdes<p>_tx_block`` to all zeros.

Containers
----------

Samples of one AxC in one basic frame stand in containers, described by the entries of a container
map. An entry holds: enable, AxC number a, first payload bit f, sample count n (1 to 63), and width
code c (0: 16 bits, 1: 15 bits, 2: 12 bits, 3: 8 bits per component, written W). Sample j of the entry
occupies payload bits f + 2Wj to f + 2Wj + 2W - 1: the I component in the lower W bits and Q in the
upper W bits, each LSB first. On transmit each 16-bit component of the stream sample is cut to its
upper W bits. On receive each W-bit component is placed in the upper W bits of 16, with zeros below.

Each port has one transmit map (packer) and one receive map (unpacker) of 64 entries. The enabled
entries are taken in index order, and each basic frame carries, for each AxC, the samples of all its
entries in that order. Payload bits that no container covers are sent as 0 and ignored on receive.

An enabled entry is in error, raises the port's map error and is skipped, if: a is at or above
``NUM_AXC``; n is 0; f + 2Wn exceeds 5,760; f lies below the end of the previous enabled entry that was
not skipped; or it would take the samples of the frame past 180. The check is made on every basic
frame, so a corrected map takes effect at the next frame. An AxC should be carried by at most one port
in each direction. Where two ports carry one AxC, its samples are shared between them in an order that
is not specified.

Timing and alignment
--------------------

The frame timer counts the radio frame in core cycles. A block strobe is asserted when an accumulator
that adds 1,152 every cycle passes 3,125, so that 96 strobes take 3125/12 cycles, exactly one basic
frame. The timer starts when ``TIMER_CTRL.enable`` is 1 and ``frame_pulse`` rises. Each rising edge
then sets the position to block 0 of basic frame 0 of HFN 0, with BFN taken from ``TIMER_BFN``. The
first block strobe comes 3 cycles after the core clock edge that samples the rising edge. Clearing
``TIMER_CTRL.enable`` stops the timer: its strobes stop and ``TIMER_CTRL.running`` reads 0 until the
enable is set again and ``frame_pulse`` rises.

Transmit: a port in FRAME_TX queues the block of position P of the hyperframe when the timer is at
position P - ``TX_ADVANCE`` (blocks, modulo the hyperframe). A frame start block carries the HFN and
BFN of the timer position plus ``TX_ADVANCE``, a later hyperframe for an advance of 24,576 or more. Its
first frame block is block 0 of the next basic frame after ``tx_frame`` is set. The samples of a basic
frame are prepared one basic frame ahead, so that first frame carries zeros in place of samples.

The transmit position jumps when the timer starts again (a new ``frame_pulse``, or the enable set
after a stop) or a new ``TX_ADVANCE`` takes effect. A port with ``tx_frame`` set ends the frame in
progress at the jump and queues again from block 0 of the next basic frame, which also carries zeros
in place of samples. While the timer is stopped, nothing is queued. A port in FRAME_TX then sends the
blocks already queued, followed by idle blocks, and resumes as described under the transmit state
machine.

Receive: each received block is labelled with its position in the far end's hyperframe and written to
the receive alignment buffer, and the word of position Q is read when the timer is at position Q +
``RX_ALIGN_DELAY``. Reading starts at a hyperframe start. Once the port is in FRAME_SYNC and a block 0
of basic frame 0 has arrived, the first word read is the next block 0 of basic frame 0 of the read
position, and reading stops when the port leaves FRAME_SYNC. A hyperframe start that completes the
synchronization is written too, so reading can begin with it. ``RX_ALIGN_DELAY`` must be under 512
blocks, and a new value applies from the next word read. A word read before it was written, or
after 512 newer words overwrote it, raises the alignment error and is read as zeros. The receive
latency beyond the programmed delay is therefore the same on every port and after every relink, which
``RX_ALIGN_POS`` makes visible.

Round-trip delay: the word sampled at lane edge k from ``serdes<p>_tx_block`` holds transmitted line
bits 66k to 66k + 65, and the word that ``serdes<p>_rx_block`` presents at lane edge m holds received
bits 66m to 66m + 65. When received bit j equals transmitted bit j - D, and the sampling phase on
``serdes<p>_rx_phase`` is φ, the port reports RTD = 16 D + floor(φ / 4), in units of 1/16 UI. It pairs
each received hyperframe start with the transmitted one of the same HFN and BFN, so round trips up to
10 ms are measured. A new value is taken at each received hyperframe start while the receive state is
FRAME_SYNC and the transmit state is FRAME_TX. Only starts transmitted since the transmit state last
entered FRAME_TX, since the last timer start and since the last break in the sequence of HFN and BFN
are paired. A received start whose HFN and BFN were not transmitted in that time, for example one
labelled later than the last start sent, gives no value and does not set the new-RTD bit. After a core
reset or a timer restart, the first value therefore comes from a hyperframe start that the port
transmitted after it.

Receive state machine
---------------------

The receive state machine follows the synchronization state machine of "Research and Design of a
WiMAX Baseband-RF Interface Based on the OBSAI Standard", section 2.2.2, with frame start blocks in
place of its characters.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Leaves
   * - UNSYNC
     - 0
     - to WAIT_FOR_HFS after ``SYNC_T`` consecutive blocks with a valid header while the lane has block
       lock
   * - WAIT_FOR_HFS
     - 1
     - to WAIT_FOR_FRAME_SYNC_T on a hyperframe start or basic frame start block, whose X sets the
       frame position
   * - WAIT_FOR_FRAME_SYNC_T
     - 2
     - to FRAME_SYNC after ``FRAME_SYNC_T`` further frame start blocks, each 96 blocks after the last
       with the expected X, HFN and BFN and the type of that X; back to WAIT_FOR_HFS on one that is
       missing or wrong
   * - FRAME_SYNC
     - 3
     - to UNSYNC after ``K_MG`` consecutive frame starts missing or wrong

Every state goes to UNSYNC when block lock is lost or, outside loopback, ``serdes<p>_rx_lock`` falls.
Block lock is the lock of IEEE 802.3 clause 49: 64 consecutive valid headers to lock, 16 invalid in 64
to slip one bit. Samples and control words are taken from the link only in FRAME_SYNC.

Transmit state machine
----------------------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Behaviour
   * - OFF
     - 0
     - Drives zeros. To IDLE when ``PORT_CTRL.tx_on`` is 1
   * - IDLE
     - 1
     - Sends idle blocks. To FRAME_TX when ``PORT_CTRL.tx_frame`` is 1 and the first frame block is ready
   * - FRAME_TX
     - 2
     - Sends frames. To IDLE when ``tx_frame`` is 0, to OFF when ``tx_on`` is 0

When the block FIFO between core and lane runs dry in FRAME_TX, for example while the timer is
stopped, the lane sends idle blocks and raises the FIFO error (``PORT_IRQ_STATUS[7]``) once. It then
waits, still in FRAME_TX, for a frame start as it does in IDLE: blocks that are not a frame start are
dropped, and it resumes with a frame start at the head of the FIFO and at least 8 blocks in it. The
latency from the timer to the pins is therefore the same after every resume. The wait raises no
further FIFO error and no transmit state change.

``TX_ADVANCE`` and ``RX_ALIGN_DELAY`` writes are ignored while the port is in FRAME_TX.

Streams
-------

Each AxC has a transmit and a receive context, each a ring of samples in its bank region. A context
holds its samples as 64-bit words of two samples (the earlier in bits [31:0]). Word w of the ring lies
in bank w mod 4 at row ``base`` + (w / 4) mod ``size``, counted modulo 256, so a region of ``size`` rows
holds 8 ``size`` samples and may wrap past row 255.

Transmit: a beat on ``s_axis`` appends four samples to the context of ``tdest``. A beat for a disabled
context, for ``tdest`` at or above ``NUM_AXC``, or for a context without room for four samples is
accepted, dropped and counted in ``DROP_COUNT``, so it never stalls the stream. ``s_axis_tready`` can
be low, however, while the stream write queue of a transmit bank is above its level, because port reads
of the banks go first. Each basic frame takes the context's next samples for its containers, in order.

A transmit context is either waiting or running, and its samples are placed in the hyperframe by the
mark on ``s_axis_tuser``. You set the mark on the beat whose first sample is the AxC's first sample of
basic frame 0, so the mark comes every 64 n beats for an AxC with n samples a basic frame. Enabling a
context empties it and makes it wait. A context disabled while it runs gives zeros for its containers
without counting an underflow, and ``TX_FILL`` keeps its samples until it is enabled again.

- A waiting context drops every beat without the mark, and every marked beat that comes outside the
  mark window below, and counts them in ``DROP_COUNT``. A marked beat in the window is stored,
  together with the beats after it.
- A waiting context gives zeros for its containers without counting an underflow. Once a marked beat
  is stored, the first container of the AxC in the next basic frame 0 that the packer prepares takes
  the marked beat's first sample, and the context runs from there.
- A running context takes its samples in order. If it has too few samples for a container, it gives
  zeros for the missing ones, counts one transmit underflow, empties and waits.
- A context holds a mark from the moment its marked beat is stored until the packer takes the AxC's
  samples of the next basic frame 0. A marked beat that comes while the context holds a mark, waiting
  or running, empties the context whatever its room, and is then judged as by a waiting context.
- Any other beat that finds a context without room, running or holding a marked beat, is dropped and
  counted, and the context empties and waits for the next mark.

A running context that a second mark empties also discards the samples of its running hyperframe
that it still holds. ``DROP_COUNT`` then counts its capacity less its room in beats, which includes
those samples rounded up to whole beats and any word that a port has taken but not yet read from its
bank. Discarded beats set ``ENGINE_STATUS`` bit 2 as a dropped beat does.

The packer prepares each basic frame one basic frame ahead of the line. It takes the samples of basic
frame X when the port's transmit timeline (the timer position plus ``TX_ADVANCE``) reaches block 0 of
basic frame X - 1, which is 96 blocks before the port queues block 0 of frame X. A beat must be accepted
on ``s_axis`` at least 12 blocks (about 32 core cycles) before the packer prepares the basic frame of its
first sample, that is, at least 108 blocks before the port queues block 0 of that frame. The 12 blocks
cover the beat's way through the bank write queues.

You send the marked beat of hyperframe h within the 247 basic frames before the packer prepares basic
frame 0 of h, so while the transmit timeline is in basic frames 8 to 254 of hyperframe h - 1, and no
later than the time above. The packer then prepares a basic frame 0 between any two marks of an AxC,
so a context that a port reads never holds two. The timeline that judges a mark is that of the port
that last asked for the AxC's samples (port 0 before any port has). While the timer is stopped, every
mark is taken. A running context needs no mark to keep its place, because a beat that comes too late
for it causes an underflow, and the context then waits for an on-time mark.

A late mark costs its hyperframe, in one of two ways:

- A mark that comes while the timeline is in basic frame 255 or in basic frames 0 to 7 is late for the
  hyperframe whose basic frame 0 the packer has just prepared. The context drops it and waits, and
  drops the beats after it, so ``DROP_COUNT`` counts all 64 n beats of the late hyperframe.
- A mark that comes 9 basic frames or more after the packer prepared basic frame 0 looks like an early
  mark of the next hyperframe, and the context stores it with the beats after it. The mark of the next
  hyperframe, sent in time, finds it held, empties the context and is stored in its place. The beats
  of the late hyperframe are discarded there and counted in ``DROP_COUNT`` at once, and the containers
  of the late hyperframe carry zeros. The count is every beat stored from the late mark on, the mark
  included, which is every beat of the late hyperframe sent before the next mark (64 n when all of
  them are sent).

If the mark of the next hyperframe is late as well and comes after the context has started on the
stored one, the containers of that next hyperframe carry the samples of the late one, and the first
mark sent in time after that puts the AxC right again.

A lost or late beat therefore costs the samples up to the next mark, and every later sample is sent in
the basic frame it was meant for. ``TX_FILL`` shows whether a context runs. A port takes samples for
every basic frame while its ``PORT_CTRL.tx_frame`` is 1, whether or not its lane sends them (during a
lane reset, for example), so its contexts keep their place in the hyperframe.

Receive: samples taken from the link in FRAME_SYNC are appended to the receive context of their AxC.
When a context holds four or more samples, a beat of four samples in arrival order is offered on
``m_axis``. Contexts with beats waiting are served round robin, so beats of different AxCs interleave
in an order that is not specified, while the samples of one AxC stay in order. A sample for a full or
disabled context, or one whose word finds the write queue of its bank full, is dropped and counted as
a receive overflow.

The samples of a hyperframe always start a beat. A receive context that takes its first sample of
basic frame 0 while it holds one to three samples of an unfinished beat discards those samples, without
counting them. Such a partial beat is left behind by a link that dropped, by an overflow, or by a port
that enabled the context in the middle of a hyperframe.

Enabling a context (``enable`` from 0 to 1) empties it. Its region must not overlap another enabled
context's region of the same direction; where regions overlap, the samples read are not specified.

C&M and vendor words
--------------------

A word on ``cm_tx`` is queued for its port (four words each) and sent in the next free C&M block of a
basic frame in FRAME_TX, two at most a frame. ``cm_tx_ready`` is registered: it is high at most every
other cycle, and only if the queue of the port on ``cm_tx_port`` in the cycle before has room. A word
for a full queue therefore waits on the interface, with ``cm_tx_valid``, ``cm_tx_data`` and
``cm_tx_port`` held as AXI4-Stream requires, until that queue sends a word, and words for the other
ports wait behind it. A word offered in the cycle in which ``cm_tx_port`` changes can, however, be taken
for a full queue, because ``cm_tx_ready`` follows the port of the cycle before. It is then held inside
until that queue has room, ``cm_tx_ready`` stays low, and the words behind it wait. After
``cm_tx_port`` changes while ``cm_tx_valid`` is low, ``cm_tx_ready`` may stay low for one cycle.
Received C&M words with valid set are offered on ``cm_rx`` in order of arrival
for each port, and ports are served round robin. A received word that finds the port's receive queue
full is dropped and sets ``ENGINE_STATUS`` bit 3. The queue holds four words, the one offered on
``cm_rx`` included.

Vendor words go through registers in the same way: a write to ``VENDOR_TX[p]`` queues a word for
block 3 of a later frame, and a read of ``VENDOR_RX[p]`` pops the oldest received one. Received vendor
words queue four deep for each port, and one that finds the queue full is dropped and sets
``ENGINE_STATUS`` bit 4.

A queued C&M or vendor word is held in the engine until a frame has carried it to the pins. It counts
as sent once its block is on ``serdes<p>_tx_block``, because the SerDes takes that block at the next lane
edge whatever reset follows. When the frame that took it is not sent, or is cut before its block (a
lane reset, ``prbs``, or ``tx_on`` or ``tx_frame`` cleared), the word goes in a later frame, so each
accepted word is sent in order and once.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Stops every framer, deframer and context, clears all core registers (configuration included)
       and every FIFO between core and lane. During the reset a lane that was in IDLE or FRAME_TX sends
       idle blocks, and a lane in OFF stays there. After it the cleared ``PORT_CTRL`` takes every lane
       to OFF. ``s_axis_tready``, ``cm_tx_ready``, ``m_axis_tvalid`` and ``cm_rx_valid`` are low, and
       the register interface accepts no request. An access already accepted and not yet answered is
       answered with SLVERR (a read returns 0), unless the core had already carried it out; then it is
       answered OKAY, a read with the value read.
   * - ``axil_rst_n``
     - Holds every ``s_axil_*ready`` and ``*valid`` output low and ``irq`` low. A transaction in progress
       is abandoned. The configuration is kept and the core side keeps running, and it sees no request
       that was not made: the handshake between the two domains is reset from either pin, so a reset of
       one side alone neither repeats nor invents an access.
   * - ``lane<p>_rst_n``
     - Takes port p to UNSYNC and its transmit state to OFF, and empties both of its FIFOs. The other
       ports keep running. When the reset ends the transmit state follows ``PORT_CTRL`` again: IDLE,
       then FRAME_TX from the next basic frame start.

Each reset is asserted asynchronously: no handshake completes on an edge one cycle or more after the
assertion, because every boundary ready and outgoing valid is gated by the reset itself. Release
takes effect two to three edges of the domain's clock later. The register interface takes either
reset through two more flops before it serves requests again, so its readies return two edges after
that. A request in the first cycle after release is served normally.

Registers
---------

The AXI4-Lite slave serves one transaction at a time. A write needs both address and data; they may
come in either order. ``wstrb`` other than 4'b1111 leaves the register unchanged and answers SLVERR
(2'b10) at any address, used or not. An address that no register uses reads 0 and answers DECERR
(2'b11). A write to a read-only register is ignored and a read of ``VENDOR_TX`` returns 0, both answered
OKAY. Reads and writes that are both waiting are served alternately, a read first after reset. Addresses
are byte addresses of 32-bit registers, and address bits [1:0] are ignored.

Where software and hardware change a register in the same core cycle, a hardware set of a status bit
wins over a write of 1 that clears it, and a counter cleared by a write in the cycle of an event reads
1 afterwards.

.. list-table:: Engine registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ENGINE_ID``
     - RO
     - 0x43505249
   * - 0x0004
     - ``ENGINE_CFG``
     - RO
     - [7:0] ``NUM_AXC``; [11:8] number of ports (4)
   * - 0x0008
     - ``IRQ_STATUS``
     - RO
     - [3:0] port p has an enabled status bit set; [4] an enabled ``ENGINE_STATUS`` bit is set
   * - 0x000C
     - ``ENGINE_IRQ_ENABLE``
     - RW
     - Enables of ``ENGINE_STATUS`` bits
   * - 0x0010
     - ``ENGINE_STATUS``
     - W1C
     - [0] transmit underflow; [1] receive overflow; [2] ``s_axis`` beat dropped or discarded; [3] C&M
       overflow; [4] vendor overflow
   * - 0x0014
     - ``TIMER_CTRL``
     - RW
     - [0] enable; [1] running (RO)
   * - 0x0018
     - ``TIMER_BFN``
     - RW
     - [11:0] BFN given at the next ``frame_pulse``
   * - 0x001C
     - ``TIMER_POS``
     - RO
     - [6:0] block, [14:7] X, [22:15] HFN of the timer
   * - 0x0020 + 4p
     - ``TX_ADVANCE[p]``
     - RW
     - [14:0] transmit advance of port p in blocks
   * - 0x0030
     - ``DROP_COUNT``
     - RO, write clears
     - ``s_axis`` beats dropped, and beats discarded by a second mark (see Streams), saturating
   * - 0x0040 + 4p
     - ``VENDOR_TX[p]``
     - WO
     - Queue a vendor word for port p (four deep; a write to a full queue is dropped and sets vendor
       overflow)
   * - 0x0050 + 4p
     - ``VENDOR_RX[p]``
     - RO, read pops
     - Oldest received vendor word of port p, 0 when empty
   * - 0x0060
     - ``VENDOR_STATUS``
     - RO
     - [3:0] receive queue of port p not empty; [7:4] transmit queue of port p full
   * - 0x1000 + 16a
     - ``RX_CTX[a]``
     - RW
     - [0] enable; [15:8] base row; [23:16] size in rows (1 to 255)
   * - 0x1004 + 16a
     - ``TX_CTX[a]``
     - RW
     - As ``RX_CTX``
   * - 0x1008 + 16a
     - ``RX_FILL[a]``
     - RO
     - [15:0] samples held; [23:16] overflows, saturating at 255 and cleared only by a core reset
   * - 0x100C + 16a
     - ``TX_FILL[a]``
     - RO
     - [15:0] samples held; [23:16] underflows, saturating at 255 and cleared only by a core reset;
       [24] running

.. list-table:: Port registers, at 0x4000 + 0x1000 p plus the offset
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``PORT_CTRL``
     - RW
     - [0] ``tx_on``; [1] ``tx_frame``; [2] ``loopback`` (near-end); [3] ``prbs`` (send and check PRBS31)
   * - 0x004
     - ``PORT_STATUS``
     - RO
     - [1:0] receive state; [3:2] transmit state; [4] block lock; [5] ``serdes<p>_rx_lock``; [12:6] bit
       slip, the bit offset (0 to 65) at which block lock settled
   * - 0x008
     - ``PORT_IRQ_STATUS``
     - W1C
     - [0] receive state changed; [1] transmit state changed; [2] transmit map error; [3] receive map
       error; [4] receive alignment error; [5] transmit alignment error; [6] new RTD; [7] FIFO error;
       [8] PRBS error
   * - 0x00C
     - ``PORT_IRQ_ENABLE``
     - RW
     - Enables of ``PORT_IRQ_STATUS``
   * - 0x010
     - ``SYNC_CFG``
     - RW
     - [7:0] ``SYNC_T`` (reset 16); [11:8] ``FRAME_SYNC_T`` (reset 2); [15:12] ``K_MG`` (reset 3); each
       must be at least 1
   * - 0x014
     - ``RX_ALIGN_DELAY``
     - RW
     - [8:0] blocks
   * - 0x018
     - ``RTD``
     - RO
     - Round-trip delay in 1/16 UI
   * - 0x01C
     - ``RX_ALIGN_POS``
     - RO
     - [31] valid; [23:16] HFN, [15:8] X, [6:0] block, as received, of the word read at the timer's
       last hyperframe start
   * - 0x020
     - ``PRBS_ERRORS``
     - RO, write clears
     - Payload bits in error in PRBS mode, saturating
   * - 0x024
     - ``ALIGN_ERRORS``
     - RO, write clears
     - Alignment errors, saturating
   * - 0x400 + 4e
     - ``RX_MAP[e]``
     - RW
     - Receive map entry e: [0] enable; [6:1] AxC; [19:7] first bit; [25:20] samples; [27:26] width code
   * - 0x800 + 4e
     - ``TX_MAP[e]``
     - RW
     - Transmit map entry e, as ``RX_MAP``

A map entry written while its frame is being walked takes effect in that frame or the next, which of
the two is not specified. An interrupt bit is set on every event, ``irq`` is high while any enabled bit
is set, and it falls within 8 ``axil_clk`` cycles after the last one is cleared. The FIFO error bit is set
when a block is lost between core and lane, because the receive or transmit FIFO was full or the transmit
FIFO was empty in FRAME_TX without ``prbs``, as at a lane reset during traffic.

Loopback and test pattern
-------------------------

Loopback and PRBS follow the self-test of "Design and Implementation of the PCI Express Physical
Layer" (loopback and test-pattern chapters). With ``loopback`` set, the receiver takes each block at the
lane edge at which ``serdes<p>_tx_block`` presents it, as a loop of no delay would, in place of
``serdes<p>_rx_block``, and ignores ``serdes<p>_rx_lock``. The transmitter still drives the pins. D is
then 0, so RTD reads floor(φ / 4). With ``prbs`` set, the transmitter sends data blocks whose payload is
PRBS31 (x^31 + x^28 + 1), unscrambled, in IDLE and FRAME_TX, and still drives zeros in OFF. The receiver
compares the received payload with its own PRBS31, counting each differing bit in ``PRBS_ERRORS``. The
checker seeds itself from the first block that arrives with block lock after ``prbs`` is set, so the far
end's pattern must arrive by then. Otherwise you reset the lane once both ends send the pattern.
