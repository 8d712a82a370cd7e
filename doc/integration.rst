Integration notes
=================

``cpri_engine`` is delivered as a hard block of 465.3 x 305.9 um (142,345 um2 by sign-off's count) that
contains four placed copies of the ``cpri_port`` partition (105.8 x 147.2 um each), eight bank SRAMs and
the top's own logic. Its 564 signal pins of the SerDes and lane clocks are on the north edge, one group
above each partition, and its 543 other signal pins are on the south edge, all on M5. The block routes
on M1 to M7. The outline is a locked goal of the top's sign-off, and of its ECO's, at no more than
142,400 um2, so that a later release keeps the block's footprint in the SoC or states the change. The
pins, registers and line format are specified in the interface chapter (``doc/interface.rst``). The
outline, pins and figures below are those of the layouts of run 27 (commit ca1f6fb), built at the
outlines of run 21.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Edge
     - What the SoC provides
   * - ``core_clk``
     - 1.0 GHz
     - south
     - The main clock. The engine's tree is balanced to its own registers, banks and partitions.
   * - ``axil_clk``
     - 500 MHz
     - south
     - ``core_clk`` divided by 2, with its rising edges aligned to those of ``core_clk`` at the pins
   * - ``lane0_clk`` to ``lane3_clk``
     - 368.64 MHz
     - north
     - The parallel clock of each SerDes lane

Each clock enters at its pin and has no tree outside the block. ``core_clk`` and ``axil_clk`` enter on
the south edge, and the top's tree balances ``core_clk`` to its own registers, its banks and the four
partition clock pins, against the insertion delay in the partition's timing view. The insertion
delays that sign-off reads are given in the README with the run that made them.

The engine times every path between ``axil_clk`` and ``core_clk`` as synchronous and balances the two
trees against each other, so you must derive ``axil_clk`` from ``core_clk`` by a divider with aligned
rising edges. The lane clocks are asynchronous to everything, and every crossing goes through a
synchronizer or an asynchronous FIFO. They must still be frequency-locked to the reference of
``core_clk`` (1000 : 368.64), because a frequency offset would slowly fill or drain the FIFOs. Each
lane clock goes from its pin straight into its partition without a tree at the top, so its insertion
delay is the partition's own.

Resets
------

Every reset is active low and belongs to one clock domain. Assertion is asynchronous, and release is
synchronized inside the engine, so you may drive the reset pins from any source. Registers other than
the synchronizers clear on clock edges, so keep each clock running while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Use
   * - ``core_rst_n``
     - ``core_clk``
     - Resets framing, contexts, FIFOs and every register, configuration included
   * - ``axil_rst_n``
     - ``axil_clk``
     - Resets the AXI4-Lite slave only and keeps the configuration
   * - ``lane<p>_rst_n``
     - ``lane<p>_clk``
     - Resets link p for a relink while the other links run

No order of release is needed for correct operation. The usual bring-up is as follows:

#. Start all clocks with every reset asserted.
#. Release ``core_rst_n`` and ``axil_rst_n`` in either order. Register accesses are served once both
   are released.
#. Program the contexts, maps, synchronization counts and ``TIMER_BFN``, then set
   ``TIMER_CTRL.enable`` before the next frame pulse.
#. Release each ``lane<p>_rst_n`` once its lane clock is stable, and switch the port on through
   ``PORT_CTRL``.

A core reset clears the configuration, so software must program the engine again after it. A lane
reset alone leaves the configuration in place, and the port resumes from ``PORT_CTRL`` when it ends.
What each reset alone does at the pins is given in the interface chapter.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input / output delay
     - What the engine expects
   * - SerDes
     - ``lane<p>_clk``
     - 1.1 / 1.0 ns
     - One 66-bit block every lane cycle each way at fixed latency, bit 0 the earliest on the line.
       ``serdes<p>_rx_phase`` is static while ``serdes<p>_rx_lock`` is high.
   * - Baseband streams
     - ``core_clk``
     - 400 / 450 ps
     - AXI4-Stream sink and source of 128 bits with the AxC in TDEST. Each stream is busy 69.1% of
       the cycles at full load.
   * - C&M
     - ``core_clk``
     - 550 / 550 ps
     - 32-bit valid and ready each way with the port number beside the data
   * - Frame pulse
     - ``core_clk``
     - 550 ps
     - A rising edge every 10 ms, driven from a ``core_clk`` register
   * - AXI4-Lite and ``irq``
     - ``axil_clk``
     - 900 / 900 ps
     - One transaction at a time with 16-bit byte addresses. ``irq`` is a level.

The delays are those of the SoC outside the pins, as in the engine's constraints. Inputs are assumed
to be driven by ``BUFx2_ASAP7_75t_R`` and outputs to see 5 fF, so a longer SoC route needs its own
buffer near the pin. Every functional pin is registered inside the engine.

The SerDes must have fixed latency in both directions, because the reported round-trip delay and the
equal receive latency across ports and relinks both rely on it. Any latency the SerDes adds is part of
the fibre delay that software reads in ``RTD``.

The engine samples ``frame_pulse`` on ``core_clk`` without a synchronizer, so drive it from a register
on that clock and hold it high for at least one cycle. The first block strobe comes 3 cycles after
the edge that samples the rising edge. If ``m_axis_tready`` is held low, receive contexts fill and
their samples are dropped and counted, so the sink must keep up with 69.1% of the cycles at full load.

Scan
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Chains
     - Clock
   * - ``scan_in[0]``, ``scan_out[0]``
     - Top, register interface
     - ``axil_clk``
   * - ``scan_in[5:1]``, ``scan_out[5:1]``
     - Top, core logic
     - ``core_clk``
   * - ``scan_in[8p+7:8p+6]``, ``scan_out[8p+7:8p+6]``
     - Port p, lane logic
     - ``lane<p>_clk``
   * - ``scan_in[8p+13:8p+8]``, ``scan_out[8p+13:8p+8]``
     - Port p, core logic
     - ``core_clk``
   * - ``scan_en``, ``test_mode``
     - Shift enable and test mode for every chain
     - 

A port's scan pins lie on the south edge directly below port p's partition. The top's own scan pins,
``scan_en`` and ``test_mode`` lie near the middle of the south edge.

Each chain is stitched by location after placement, with 1,031 to 1,391 registers in a partition's
chain. ``build/LEVEL/reports/scan_chains.txt`` lists every chain's registers in shift order, and the
order of the top's chains is given by its own report followed by each partition copy's. Scan shift
runs at 100 MHz, with every clock at 10 ns and ``scan_en`` and ``test_mode`` at 1. Each
chain stays within one clock domain, so shift every clock (``core_clk``, ``axil_clk`` and the four lane
clocks) together. ``test_mode`` bypasses the reset synchronizers, which makes the reset pins act
directly during test. In functional operation tie ``scan_en`` and ``test_mode`` to 0.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M7 over the whole block, and the SoC grid connects
to them on M7. Keep SoC signal routing over the block above M7. The static IR-drop limit of 3% per
rail is the block's own, measured from its M7 pins and shared out as 1.0% in each partition and 2.0%
in the top; the project's IR split check holds the sum. The SoC's drop down to those pins is not part
of it. The IR-drop figures count 3 mW for each ``fakeram_256x64`` and 0.8 mW for each
``fakeram7_64x28``, which are assumed values, so the IR-drop results are estimates.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/frozen/LEVEL`` and
``build/handoff/eco/LEVEL`` for the frozen design and for the kit-update ECO, at the partition and
the top. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - Layout of the level, the top with the partition merged in. The kit has no layout for the
       SRAMs, so the GDS carries only their outlines.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with outline, pins and routing blockages
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the level at SS, TT and FF, each written in a session of its own from an SDC
       without the port drivers
   * - Netlist
     - ``LEVEL.v``
     - Final Verilog netlist of the level, the partition as a module instance at the top
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the level. The kit has one set of extraction rules, so the three files hold the
       same extraction.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes

The ECO views differ from the frozen ones as follows. The kit update bans every SLVT flip-flop and
latch and every xp33 cell, and raises wire capacitance by 12% on M1 to M3 and 6% on M4 to M7. The
frozen design uses none of the banned cells, so the ECO swaps nothing, and both levels meet the ECO's
margins on the new capacitance, so it changes nothing: the ECO layouts, netlists, outlines, pins,
macros and clock roots are the frozen ones (runs 17 and 21). The ECO's parasitics and Liberty views
come from the new extraction rules and its timing from the new capacitance.

The SRAMs come with typical-only Liberty, and the engine carries a 10% derate on them. Every timing
figure that passes through an SRAM, the block's Liberty model among them, is therefore an estimate.
