Specification
=============

Diaspore-CPRI (``cpri_engine``) connects four CPRI links at 24.33 Gbps to the radio baseband of the
SoC. Each link is served by one copy of the hardened partition ``cpri_port``, and the top level maps
antenna-carrier (AxC) samples between the four links and two 128-bit AXI4-Stream interfaces. The
engine is built in ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). What you see at
the engine's pins and registers is specified in the interface chapter (``doc/interface.rst``), and the
ports of the partition in the partition chapter (``doc/partition.rst``). Figures that the
implementation will measure (areas, slack, cell counts) are plan values here until a run replaces
them.

Line format
-----------

The interface chapter defines the blocks, frames, containers and control words bit by bit. The
quantities that size the design are these.

==============  ====================
Quantity        Value
==============  ====================
Line rate       24.33024 Gbps, 64B/66B, one 66-bit block per lane clock cycle (368.64 MHz, 2.7127 ns)
Basic frame     96 blocks (260.42 ns), of which blocks 0 to 5 are the control word
Hyperframe      256 basic frames (66.67 us)
Radio frame     150 hyperframes (10 ms), numbered by a 12-bit BFN
AxC payload     5,760 bits per basic frame and port
Core time base  3125/12 core cycles per basic frame, counted by an accumulator that adds 1,152 modulo 3,125
==============  ====================

Full load is 180 samples per port per basic frame in each direction, whatever the container width.
Four ports then fill 180 beats of four samples in 260.42 cycles, so each stream is busy 69.1% of the
core cycles and each bank takes 0.69 accesses a cycle. A port moves one 64-bit word a cycle at peak
and one every 2.7 cycles at line rate.

Levels and units
----------------

===============  ==========================  ======================================  ====================
Level            Instances                   Cells (plan, see "Planned size")        SRAMs
===============  ==========================  ======================================  ====================
``cpri_port``    ``u_port0`` to ``u_port3``  22,000 each                             3 ``fakeram_256x64``, 2 ``fakeram7_64x28``
``cpri_engine``  top                         17,000 of its own                       8 ``fakeram_256x64``
===============  ==========================  ======================================  ====================

.. table:: Units of the partition

   ==========================  =====  ====================
   Unit                        Clock  Function
   ==========================  =====  ====================
   ``lane_rx``                 lane   Sync-header search over 66 bit offsets, block lock, descrambler, hyperframe-start detection
   ``lane_tx``                 lane   Block encoder, scrambler and transmit state machine
   ``lane_test``               lane   Near-end loopback, PRBS31 generator and checker
   ``delay_capture``           lane   Round-trip delay from the two hyperframe-start timestamps, the bit slip and the phase code
   ``rx_fifo``, ``tx_fifo``    both   Asynchronous FIFOs with Gray pointers, each reset as a unit
   ``deframer``                core   Frame counters, receive state machine and control-word extraction
   ``framer``                  core   Builds each basic frame at the port's transmit position
   ``rx_align``, ``tx_align``  core   Alignment buffers read at fixed times from the frame timer
   ``unpacker``, ``packer``    core   Map-driven container extraction and insertion
   ``port_regs``               core   Configuration and status of the port
   ==========================  =====  ====================

.. table:: Units of the top

   ========================  ====================
   Unit                      Function
   ========================  ====================
   ``xbar_rx``, ``xbar_tx``  Crossbars between the four ports and the four banks of each direction, with bank arbitration
   ``axc_ctx``               ``NUM_AXC`` contexts with bank region, pointers, fill level, errors and one pending receive sample
   ``axis_rx``, ``axis_tx``  Stream schedulers for ``m_axis`` and ``s_axis``
   ``cw_demux``, ``cw_mux``  Timing, C&M and vendor control words
   ``frame_timer``           Radio frame from ``frame_pulse``, block strobe and the transmit position of each port
   ``regs``                  AXI4-Lite slave on ``axil_clk`` and the register bus to the ports
   ========================  ====================

SRAMs and synchronizers sit behind wrappers (``sram_256x64``, ``sram_64x28``, ``sync_bits``,
``reset_sync``), and so does any clock gate.

Sizing parameter
----------------

``NUM_AXC`` sets the number of AxC contexts. The plan value is 32, and any value from 24 to 48 is
accepted. Only the top scales with it, in ``axc_ctx`` and the context registers. The partition receives
the value on ``axc_limit`` for its map check, so one partition layout serves every build. Carriers
served grow with ``NUM_AXC``, while the line rate and the bank traffic at full load do not.

This build sets ``NUM_AXC`` to 24, the lowest accepted value. The first synthesis (run 01 in
``runs/``) gave each partition about 34,000 placed cells, so the four partitions alone pass the
105,000 placed cells planned for the whole engine, and the smallest top comes nearest that total.

Planned size
------------

The requirements plan about 105,000 placed cells for the whole engine: about 22,000 a partition and
about 17,000 for the top's own logic. The locked limits set 44,000 cells for a partition and 34,000 for
the top, and sign-off's size check allows 1.5 times that setting in synthesized cells, so the top's bar
is 51,000.

The top misses its planned size, and so the engine as a whole misses the requirements' size. The top
and its kit-update ECO fail sign-off's size check and are not signed off (SIGNOFF OPEN on size, both
listed in ``signoff/pending``). The partition meets its bar.

.. list-table:: Planned size by level, against the measured design
   :header-rows: 1

   * - Level
     - Planned size
     - Measured
     - Runs
   * - ``cpri_port``
     - about 22,000 placed cells; bar 66,000 synthesized
     - 32,983 synthesized and 37,789 placed cells a copy
     - 27
   * - ``cpri_engine``
     - about 17,000 placed cells of its own; locked setting 34,000, bar 51,000 synthesized
     - 120,190 synthesized by sign-off's count (2.4 times the bar), 183,354 placed with the partitions
       and banks counted as one cell each; 161,889 synthesized at ``NUM_AXC`` = 48 (run 13)
     - 27, 13
   * - Whole design
     - about 105,000 placed cells and 28 SRAMs
     - 4 x 37,789 + 183,354 = 334,510 placed cells
     - 27

The top's cells hold the storage and context state that the function needs. The AxC context table
is read and updated by the four ports in each direction every cycle, beside the receive and transmit
queues that keep full load flowing through the banks. Four datapaths were tried against the planned
size:

- Two smaller datapaths, of about 57,000 and 53,000 cells, failed the top-level testbench (run 02).
- A third, specified from the frame position, did not carry full load or every carrier that the
  requirements accept, and was stopped at review before RTL at 36,200 to 41,900 cells (run 13).
- A fourth, with one writer for each context field and received words held per port, was counted
  register by register before RTL and projected 75,368 cells; it was stopped at its go/no-go (runs 22
  and 23). The cheapest structure that its review found still holds about 12,200 registers and counts
  about 49,000 cells: the storage that the testbench needs comes to about 8,300 bits even after the
  review's cuts, and the datapath takes about 4.15 cells a register.

The top therefore keeps release 1.0's datapath. Recovering area toward the fourth datapath's 66,000
to 75,000 cells is open (``doc/design_review.rst``, R1.2-1 and R1.2-2), and would still leave the top
over its bar.

Clocks and resets
-----------------

===============  ========  ========================  ====================
Clock            Period    Setup / hold uncertainty  Relation
===============  ========  ========================  ====================
``core_clk``     1.000 ns  30 / 8 ps                 Main clock
``axil_clk``     2.000 ns  40 / 8 ps                 ``core_clk`` divided by 2 in the SoC, rising edges aligned, timed synchronously
``lane<p>_clk``  2.712 ns  80 / 8 ps                 Asynchronous to every other clock
===============  ========  ========================  ====================

The lane clocks come from the SerDes. They are frequency-locked to the reference of the core clock
(1000 : 368.64 exactly) with an unknown phase, so every crossing is asynchronous but the FIFOs never
drift. Inside the partition the clock ports are ``core_clk`` and ``lane_clk``.

Each domain has its own active-low reset (``core_rst_n``, ``axil_rst_n``, ``lane<p>_rst_n``). It is
asserted asynchronously and released through ``reset_sync`` on the second edge of its clock. Every
other register uses the synchronized reset synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. Every boundary ready and outgoing valid is gated, after its boundary register, by
the asynchronously asserting reset of its domain, so that no handshake completes on an edge one cycle
or more after the assertion. A register that takes a reset of another domain as data (a decision, a
load enable or a FIFO flag) receives it through a two-flop synchronizer of its own clock, assertion
included, because registers that sample a raw assertion can see it at different edges.

=================  ========================
Reset alone        Effect inside the engine
=================  ========================
``core_rst_n``     Stops every framer, deframer and context and clears every core register, configuration included. Both FIFOs of every port reset. During the reset a lane in IDLE or FRAME_TX sends idle blocks, and after it the cleared ``PORT_CTRL`` takes every lane to OFF.
``axil_rst_n``     Holds the AXI4-Lite slave not ready and abandons a transaction in progress. The configuration is kept and the core keeps running.
``lane<p>_rst_n``  Takes port p to UNSYNC and its transmit state to OFF and empties its two FIFOs. The other ports keep running.
=================  ========================

Each asynchronous FIFO resets as a unit. The reset of either domain resets both pointer sides through
a reset synchronizer in each domain, and the reader sees the FIFO empty until both sides are out of
reset. A lane therefore sends idle blocks, and a deframer stays in UNSYNC, whichever side was reset.
Requests and events between ``axil_clk`` and ``core_clk`` use toggle handshakes, so that none is missed
or seen twice whatever the phase of the two clocks. The outcome at the pins is given in the interface
chapter.

Modes
-----

Two modes are signed off. In ``func`` the clocks run as above with ``scan_en`` and ``test_mode`` at 0.
In ``shift`` every clock runs at 10 ns (100 MHz) with ``scan_en`` and ``test_mode`` at 1. ``test_mode``
bypasses the reset synchronizers and enables the clock gates, so that every scan flip-flop is
controllable from the pins.

Data flow
---------

Received blocks pass through block lock, the descrambler and hyperframe-start detection in the lane
domain, then cross in ``rx_fifo``. The deframer runs the receive state machine and extracts the control
words, the receive alignment buffer releases each word at its fixed time, and the unpacker cuts it into
samples. The receive crossbar writes the samples into the receive banks, and the stream scheduler
offers them on ``m_axis``.

Transmit samples arrive on ``s_axis`` and are written into the transmit banks. The packer requests
them through the transmit crossbar and places them into the transmit alignment buffer. The framer adds
the control word at the port's transmit position, and ``tx_fifo`` carries the blocks to the scrambler
and encoder in the lane domain.

Synchronization follows the receive and transmit state machines of "Research and Design of a WiMAX
Baseband-RF Interface Based on the OBSAI Standard", section 2.2.2. The receive states are UNSYNC,
WAIT_FOR_HFS (where the reference waits for its frame boundary characters), WAIT_FOR_FRAME_SYNC_T and
FRAME_SYNC, with ``SYNC_T``, ``FRAME_SYNC_T`` and ``K_MG`` programmable. The transmit states are OFF,
IDLE and FRAME_TX. Delay compensation uses the same section's model, delta = T0 + D + B + P. You read
the round-trip delay of each port in ``RTD`` and program ``RX_ALIGN_DELAY`` and ``TX_ADVANCE`` from it.
These two change only outside FRAME_TX, as the reference requires. Near-end loopback and the PRBS31
test pattern follow the self-test of "Design and Implementation of the PCI Express Physical Layer".

Memories
--------

==================================================================  ==================  ====================
Instances                                                           Macro               Use
==================================================================  ==================  ====================
``u_port*/u_rx_align/u_ram0``, ``u_ram1``                           ``fakeram_256x64``  Receive alignment, even and odd words (512 words, 1.48 us)
``u_port*/u_tx_align/u_ram``                                        ``fakeram_256x64``  Transmit alignment (256 words)
``u_port*/u_unpacker/u_map``, ``u_port*/u_packer/u_map``            ``fakeram7_64x28``  Container maps, written over the register bus
``u_bank_rx0`` to ``u_bank_rx3``, ``u_bank_tx0`` to ``u_bank_tx3``  ``fakeram_256x64``  AxC sample buffers, each context striped over the four banks of its direction by word address
==================================================================  ==================  ====================

Every macro is single-port. A ``fakeram_256x64`` is 16.72 x 42.0 um with all signal pins on one
42 um side, and a ``fakeram7_64x28`` is 14.63 x 6.0 um. The macros have typical-only Liberty, so their
timing carries a 10% derate and every figure that rests on them is an estimate.

Each alignment read pointer is one register with its increment beside its macro, so that loop closes
in one cycle. The fixed-time read always wins the macro. A write that meets it waits in a holding
register (receive, one per macro) or a four-entry queue (transmit, because the packer can write one
word a cycle). A read of a word not yet written, or already overwritten, raises an alignment error.
Transmit bank reads do not consume, so a context with an odd sample count reads the same word again
for its second half. Each receive context keeps one pending sample and writes whole words, because the
macro has no write mask.

Pipeline and timing budgets
---------------------------

The RTL is pipelined for 700 ps of logic and wire per core cycle, about 12 to 15 simple gate levels at
SS. The rest of the cycle is spent as follows.

===================================  ===
Share of the 1,000 ps cycle at SS    ps
===================================  ===
Clock-to-output of a scan flip-flop  100
Logic and wire                       700
Setup of the capturing flip-flop     45
Uncertainty, 5% OCV derate and skew  100
Margin for the kit update            50
===================================  ===

The block-lock shifter over 66 offsets, the funnel shifters of the packer and unpacker, and the bank
arbiters are the deep logic and are pipelined from the start. Constraints are written in ps and fF,
the units of the ASAP7 libraries.

The packer walks the map of basic frame X + 1 when the timer reaches block 0 of basic frame X, so it
has a whole basic frame (260 cycles) to fetch at most 180 samples, whatever the container width. It
requests one sample a cycle at most, each with a 4-bit tag, and keeps up to 16 requests outstanding.
From the edge at which a transmit bank samples its address to the register that captures the sample
inside a partition is exactly 7 core cycles on every bank and port pair without contention. The seven
registers are the bank output register, the crossbar select register, three repeater registers
across the top, the top's output register at the partition pins and the partition's input register.
Short paths keep all seven. Each bank serves the four ports round robin and queues the stream side's
writes behind them, so a round trip takes about 12 cycles with contention and a port can sustain more
than one sample a cycle, against 0.69 at full load.

The four banks are arbitrated apart, so samples return in any order. The packer holds each return in a
16-slot reorder buffer by its tag and retires the slots in request order into its funnel shifter, which
writes only complete 64-bit words into the transmit alignment buffer. A line word that takes parts of
two samples, as with 15-bit and 12-bit components, is therefore always assembled in line order.

.. table:: Port budgets of the top

   =======================  ======================================  ==================  ====================
   Interface                Ports                                   Clock               Input / output delay
   =======================  ======================================  ==================  ====================
   SerDes                   ``serdes<p>_*``                         ``lane<p>_clk``     1.1 / 1.0 ns
   Baseband                 ``s_axis_*``, ``m_axis_*``              ``core_clk``        400 / 450 ps
   C&M and frame pulse      ``cm_*``, ``frame_pulse``               ``core_clk``        550 / 550 ps
   AXI4-Lite and interrupt  ``s_axil_*``, ``irq``                   ``axil_clk``        900 / 900 ps
   Scan                     ``scan_in``, ``scan_out``, ``scan_en``  each chain's clock  50% of the period
   =======================  ======================================  ==================  ====================

Every port is registered at the boundary, driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

The partition's budgets follow from the top's. Every core-side partition port is timed on a path from
a register of the top to a register of the partition, or the reverse. The cycle less 30 ps of
uncertainty is split between the two levels, so each core-side port gets 450 ps of input and output
delay and the partition keeps about 520 ps for its own side. A lane-side port sees the top's SerDes
budget plus 50 ps of top wiring between the engine pin and the partition pin.

.. table:: Port budgets of the partition

   =========================  ==================  =====================  ==========
   Ports                      Clock               Delay                  Derivation
   =========================  ==================  =====================  ==========
   South edge, functional     ``core_clk``        450 ps in, 450 ps out  The top's share of a register-to-register path across the edge
   ``serdes_rx_*``            ``lane_clk``        1.15 ns in             1.1 ns at the engine pin plus 50 ps of top wiring
   ``serdes_tx_block``        ``lane_clk``        1.05 ns out            1.0 ns at the engine pin plus 50 ps of top wiring
   ``scan_*``, ``test_mode``  each chain's clock  50% of the period      As at the top
   =========================  ==================  =====================  ==========

Floorplan of the partition
--------------------------

The partition is a portrait rectangle about 1.4 high to 1 wide, sized for 56% utilization of the
routed design (standard cells with every buffer and tap, plus macros, over the core area). Scan adds 11
to 13% to the synthesized cell area, and repair and the clock tree add 8 to 24% more, so the outline is
derived as follows. Values are plan values from the first synthesis estimate.

===============================================  ==============
Step                                             Area (um2)
===============================================  ==============
Synthesized standard cells                       3,200
After scan, +11 to 13%                           3,550 to 3,620
After repair and clock tree, +8 to 24%           3,840 to 4,480
Planned cells with taps (middle of both ranges)  4,200
Macros, 3 x 702 + 2 x 88                         2,280
Core area at 56%                                 11,600
Outline at 1.4 : 1                               91 x 127 um
===============================================  ==============

Across the two ranges the routed utilization lands between 53% and 59%. The outline is therefore
re-derived from the first routed partition and fixed at RTL freeze (design review DR-6). At freeze
the routed partition holds 6,137 um2 of standard cells with taps and 2,282 um2 of macros, 8,419 um2
in all, in a core of 105.8 x 148.2 um (53.7%). At 56% that gives a core of 15,034 um2, or
103.6 x 145.1 um at 1.4 : 1, the outline for the final layout. The floorplan plan takes these two
measured areas (``ROUTED_CELL_AREA``, ``ROUTED_MACRO_AREA``) and snaps the core to the nearest whole
site and row, 103.63 x 144.99 um, so the die is 105.79 x 147.15 um (15,567 um2). It is portrait
because four partitions side by side then span about 390 um instead of 530 um, which shortens the
crossbar.

SerDes pins and ``lane_clk`` are on the north edge and every other pin is on the south edge. The lane
logic and the FIFOs form a band along the north edge. In the middle band the two receive alignment
macros are stacked against the west edge with their pin side facing east (``MY``), and the transmit
macro stands against the east edge with its pin side facing west (``R0``). The packer, the unpacker
and both maps form the band along the south edge next to the crossbar pins. The partition routes on M1
to M6.

.. figure:: images/cpri_port_units.png
   :width: 300

   The routed partition of release 1.0 by unit (``make LEVEL=cpri_port image-units``). Logic cells
   whose names keep no unit are drawn in the unit of most of the cells that their nets join.

Floorplan of the top
--------------------

The top places the four partitions in a row with channels of at most 10 um, which sets the die width
at about 480 um with the measured partition. A band of rows 6.48 um high lies between the partitions and
the north edge. Each port's SerDes pins and lane clock are on the north edge above its partition, and
the band takes the SerDes inputs' hold buffers over their pins; without it they landed in the channels
and every SerDes net ran along the die edge (run 06). Below the partitions lies a band of the eight bank
macros, receive and transmit interleaved, upright with their pin sides facing west into the gap beside
each bank. Turned to face north, their M4 pin squares stood 24 nm from the supply stripes and left
about 2,400 shorts and spacing faults. The crossbar logic sits between the bank pins and the partition
pins, with each bank's address and data registers beside its pin edge. Because every
context is striped over all four banks of its direction, each port reaches every bank and the crossbar
spans the whole width. The stream, C&M, frame pulse, AXI4-Lite, scan and ``core_clk`` pins are on the
south edge. Each port's scan pins stand straight below the partition's own scan pins, because from the
middle of the edge port 3's scan inputs crossed 280 um of the die and missed the 50 ps kit-update margin
(run 26). The top routes on M1 to M7. The die was about 390 x 210 um as a plan value and was
re-derived together with the partition outline (run 19): it closed at 465.3 x 305.9 um, 142,345 um2
(run 21). That outline is now a locked goal of the top, ``die_area_um2`` at most 142,400, which its
ECO configuration includes as well, so that a later release cannot grow the die unseen.

Two weaknesses of this floorplan are open for a later area and power release (R1.2-1 and R1.2-2 in
``doc/design_review.rst``): the receive crossbar's write queues, which every port writes, are placed
at the west end of the lower band beside banks rx0 and tx0, away from banks 1 to 3 (the picture below),
and the lower band's logic sits at about 40% utilization (``BAND_UTILIZATION``).

.. figure:: images/cpri_engine_units.png
   :width: 540

   The routed top of release 1.0 by unit (``make LEVEL=cpri_engine image-units``), drawn in the same
   way. Most of the transmit crossbar lies beside its banks, but the receive crossbar's write queues,
   which every port writes, gather at the west end beside banks rx0 and tx0.

Clock trees and scan
--------------------

The top builds the ``core_clk`` tree from its south pin to its own registers, its banks and the four
partition clock pins, balanced against the insertion delay in the partition's timing view. The banks
hang on the register tree at the latency of their own registers, not on an early macro tree, because
their 50 ps hold at every input would otherwise cost thousands of hold buffers. Each bank is driven
by a clock buffer of its own, placed at its clock pin and fed from the same net as the leaf buffer of
the register that drives its address, because a bank hung on that leaf slowed the clock edges of
the leaf's registers past the 60 ps limit at TT. Each lane clock runs
from its north pin straight into its partition. The ``axil_clk`` tree is balanced against ``core_clk``,
because paths between them are timed synchronously.

Hold buffers must stay under 10% of each level's cell area. The budget counts about 300 macro inputs
in a partition and 600 at the top. A partition closes hold with 10 ps to spare, because flat timing
reads hold inside a block a few ps worse than the block alone. Flat timing of the whole hierarchy, with
each partition's netlist and parasitics, is the reference for every path that crosses a partition
edge.

Each partition has 8 scan chains and the top has 6. No chain mixes clock domains. The top brings
every chain to its own ports, 38 in all, with ``scan_in[5:0]`` and ``scan_out[5:0]`` for the top's
chains and bits 8p+13 to 8p+6 for port p. In a partition chains 0 and 1 hold the lane registers and
chains 2 to 7 the core registers. At the top chain 0 holds the ``axil_clk`` registers and chains 1 to
5 the core registers. Scan shift runs at 100 MHz.

Power grid and IR drop
----------------------

The standard-cell rails run on M1 and M2, and the partition's straps run on M5 and M6, with its supply
pins (``VDD``, ``VSS``) on M6. The macros bring their supply on M4 stripes across the whole macro,
which the M5 straps connect to. The top adds M7 straps over the partitions and its own area and is fed
from the SoC grid on M7. A strap that runs over an SRAM's pin column takes no via onto the macro's
supply pins within 0.1 um of that column, because the via's M4 pad would stand closer than M4's 40 nm
end-to-end spacing to the signal wires ending on the pins.

The static IR-drop limit of 3% per rail is shared out between the levels, because a drop inside a
partition adds to the drop of the top's grid that feeds it. A partition may drop 1.0% and the top
2.0%. The macros are counted at 3 mW for each ``fakeram_256x64`` and 0.8 mW for each
``fakeram7_64x28``, which gives 10.6 mW of macro power in a partition and 24 mW in the top's banks.
These macro figures are assumed values, so every IR-drop result is an estimate.

Kit update
----------

After the frozen sign-off the kit bans every SLVT flip-flop and latch and every xp33 cell, and it
raises wire capacitance by 12% on M1 to M3 and by 6% on M4 to M7. The update is scripted from the
installed kit at build time. The ECO may change or move at most 8% of the instances of a level and
keeps the outline, pins, macros and clock roots.

Swapping an SLVT flip-flop for LVT costs about 18 ps, and the extra wire capacitance costs about 35 ps
over a full cycle of logic. Every path within about 50 ps of critical would fail after the update, so
the frozen design keeps these margins.

==========================  ====================
Rule for the frozen design  Value
==========================  ====================
Setup slack at SS           at least 50 ps
SLVT flip-flops             only on paths with more than 50 ps of setup slack
Banned cell classes         under 4% of the instances
SLVT cells                  at most 28% of the cells
==========================  ====================

Replacing the banned instances then changes under 4% of a level, which leaves about 4% of its
instances for timing repair on the new RC. At 56% utilization the ECO has little room to upsize, so
the margin is taken in the frozen design (design review DR-7) rather than left to the ECO.

The frozen flow ends the top with a closing pass on the routed layout: the ECO script, run on the
kit's own RC with nothing banned, repairs setup to 55 ps and hold to 15 ps on the extracted layout,
sizing first, with every other cell held in place. It changed 23 of 183,975 cells (16 hold buffers,
7 resized) and took the flow's worst setup path from 48.2 to 52.1 ps (run 21).

The frozen design uses none of the banned cells at either level, because the flow reads no SLVT
sequential library and keeps every xp33 cell out, so the ECO swaps nothing. On the new capacitance
the partition loses 3.2 ps of setup at SS and needs no change (run 17). The top stays above the
ECO's own margins on the new capacitance (setup +46.8 ps at SS and hold +15.1 ps at FF on the flow's
extraction) and needs no change either (run 21). Before the closing pass its ECO added 12 hold
buffers and resized one cell (run 17).
