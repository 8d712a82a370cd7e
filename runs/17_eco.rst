Run 17: kit-update ECO
======================

Commits a928334 to 9f9c11d, on the partition's frozen layout of commit 62f63f9 (the first sections)
(``build/cpri_port/finish.*``, copied unchanged): ``make LEVEL=cpri_port eco eco-views eco-seeded``
and ``make check-eco-cpri_port check-eco-faults``, then ``signoff run signoff/cpri_port_eco.toml -j 4
--only lock,routing,slack,electrical,clocks,frozen`` (18 min) and a whole ``signoff run
signoff/cpri_port_eco.toml -j 4`` (1 h 1 min). ``signoff run signoff/cpri_port.toml -j 4 --only
slack,electrical,clocks,corners`` timed the frozen layout on the kit's own RC beside them. The top's
ECO did not run.

The kit update bans every SLVT flip-flop and latch and every xp33 cell, and raises wire capacitance by
12% on M1 to M3 and 6% on M4 to M7. ``flow/kit_update.py`` derives it from the installed kit into
``build/kit_update/``. The Liberty query found 162 banned cells: 26 SLVT flip-flops (the multi-bit
ones of the kit's extra libraries among them), 6 SLVT latches, 10 SLVT clock gates, whose latch is
banned with them, and 30 xp33 cells in each of LVT, RVT, SLVT and the SRAM threshold voltage. The
layer RC of the flow's estimates and the extraction rules that sign-off reads for ASAP7 (the
platform's ``rcx_patterns.rules``) were scaled layer by layer, every resistance left as it was. On the
frozen partition the flow's extraction then reads 37.00 pF of wire capacitance in place of 33.80 pF
(+9.5%).

The frozen partition needs no change. It holds no banned instance, because the frozen flow already
kept ``*xp33_*`` out and read no SLVT sequential library. On the new RC it loses 3.7 ps of setup at SS
in the flow's timing (3.2 ps in sign-off's) and gains 1.0 to 1.4 ps of hold at FF, far inside the
50 ps kept for the kit update and the 10 ps of hold that the specification asks for. The stage
swapped nothing, and repair found no setup, hold, slew or load miss against the margins of
``flow/eco.mk`` (setup 0, hold 15 ps, slew 10%)::

    eco: frozen, new RC, slow setup wns 194.0 ps tns 0.0 ps, hold wns 49.8 ps tns 0.0 ps
    eco: frozen, new RC, fast setup wns 357.4 ps tns 0.0 ps, hold wns 17.4 ps tns 0.0 ps
    eco: frozen, new RC, 0 slew, load or fanout violations
    eco: 0 banned instances before the swap
    eco: 0 added, 0 removed, 0 resized, 0 moved of 37310 cells, 0 changed (0.00%)
    drc: 0 violations after the ECO's detailed routing

``eco.def`` therefore equals ``finish.def`` byte for byte, and sign-off's figures of the ECO are
those of the frozen layout on the new RC. A first run of the stage also padded every end that met
hold narrowly, which added 510 hold buffers (1.38% of the cells) for 2 ps at FF. Hold repair now pads
only the ends under the margin.

.. list-table:: Partition before and after the kit update
   :header-rows: 1

   * - Figure
     - Frozen, old RC
     - Frozen, new RC
     - ECO, new RC
   * - Setup at SS (flow)
     - +197.7 ps
     - +194.0 ps
     - +194.0 ps
   * - Hold at SS (flow)
     - +49.1 ps
     - +49.8 ps
     - +49.8 ps
   * - Setup at FF (flow)
     - +358.7 ps
     - +357.4 ps
     - +357.6 ps
   * - Hold at FF (flow)
     - +16.4 ps
     - +17.4 ps
     - +17.4 ps
   * - Setup at SS (sign-off)
     - +202.5 ps
     - +199.3 ps
     - +199.3 ps
   * - Hold at FF (sign-off)
     - +15.0 ps
     - +16.4 ps
     - +16.4 ps
   * - Clock-pin slew at TT (sign-off)
     - 48.9 ps
     - 49.3 ps
     - 49.3 ps (limit 60)
   * - Worst slew at SS (sign-off)
     - 0.237 ns
     - 0.244 ns
     - 0.244 ns (limit 0.32)
   * - Banned instances
     - 0
     - 0
     - 0
   * - Cells changed, moved
     -
     -
     - 0, 0 of 37,310 (0.00%, limit 8%)

The ECO's fast setup reads 0.2 ps above the frozen layout's in the flow because the stage extracts
with its own router session's patches in place.

The whole sign-off run ended SIGNOFF FAIL with 27 checks passed, among them drc (0 violations), lvs,
equiv, rtl, routing, slack (39 of 39), clocks, electrical, corners, power (42.2 mW) and ir (0.57%).
Three failed:

- frozen could not run, because ``eco.def`` is ``finish.def`` itself, and sign-off does not compare a
  layout with itself (``error run: frozen.start is the final layout itself``). The identical files
  hold outline, pins, pin order and clock tree, and the ECO check holds macros and clock roots.
- mutants caught 24 of 30 (80%, at least 85), the frozen partition's open item.
- record found no row for ``cpri_port_eco`` in ``runs/signoff.csv``: no run was made with
  ``--record``.

The short run at the end gave the same result on frozen, and passed lock, routing, slack,
electrical and clocks. ``eco.gds`` was written again after the whole run, the same but for its date,
once its merge got a stamp of its own. The top's levels check reads the partition's run by the GDS's
digest, so the partition's whole run is needed again before the top's.

The seeded test turned 410 flip-flops to SLVT and 522 gates to xp33 in a copy of the frozen database.
The stage swapped all 932 for allowed twins (SLVT flip-flops for LVT, xp33 gates for xp5 or xp67),
kept the wires of the flip-flops, whose twins have the same pin shapes, rerouted 2,051 nets with no
router violation and added 73 hold buffers. Against the frozen layout 480 of 37,310 cells changed
(1.29%: 73 added, 407 resized, 0 moved). Sign-off's frozen check, run with a copy of the configuration
pointed at that layout, passed outline, pins, pin order and clock tree, counted the same 73 added and
407 resized cells and 2,198 rerouted nets, and needed no ``except``: a swapped flip-flop keeps its
clock driver.

The ECO check passes on the partition and fails its damaged case as it must, on a placed copy with a
banned flip-flop and inverter, one cell in ten moved (10.01% changed), a macro moved and mirrored
and a pin taken off the ``core_clk`` root::

    FAIL banned SLVT flip-flop: 1 instances, cfg_irq$_SDFF_PP0_
    FAIL banned xp33 RVT: 1 instances, _32816_
    FAIL changes: 3483 of 34810 cells changed (10.01%, at most 8%): 0 added, 0 removed, 2 resized, 3481 moved
    FAIL clock root core_clk: pins changed, 1 off its net (xtx_req_tag\[3\]$_SDFF_PP0_ CLK), 0 on ()

Partition ECO at the final RTL and tests
----------------------------------------

The partition ECO's whole sign-off ran again at commit 55a1fc5 (``signoff run
signoff/cpri_port_eco.toml -j 4 --record``, 55 min), with the tests of run 15::

    SIGNOFF OPEN cpri_port_eco (not signed off): 28 passed; open: frozen

Only the frozen check stays open, as a fault of the sign-off command in ``signoff/pending``, with the
own ECO check standing in. Setup at SS reads +199.3 ps and hold at FF +16.4 ps on the new RC.

Top ECO
-------

``make LEVEL=cpri_engine eco`` ran on the top of run 19 at commit 69d2837 (8 min), reading the
partition's ECO views. The top holds no banned instance either. The new RC costs the top's worst path
(a scan output across the die) 0.5 ps in the flow's timing. Hold repair added 12 buffers at the fast
corner and resized one cell, 13 of 183,975 instances (0.01%), and 24 nets were routed again with no
router violation::

    eco: frozen, new RC, slow setup wns 42.6 ps tns 0.0 ps, hold wns 38.8 ps tns 0.0 ps
    eco: frozen, new RC, fast setup wns 211.2 ps tns 0.0 ps, hold wns 13.5 ps tns 0.0 ps
    eco: hold repair added 12 cells, 0.7 um2, 0.00% of 23080.0 um2 of cells
    eco: 12 added, 0 removed, 1 resized, 0 moved of 183975 cells, 13 changed (0.01%)
    eco: eco, new RC, slow setup wns 44.6 ps tns 0.0 ps, hold wns 39.2 ps tns 0.0 ps
    eco: eco, new RC, fast setup wns 210.4 ps tns 0.0 ps, hold wns 15.1 ps tns 0.0 ps

Its sign-off ran from a separate checkout at commit 60c1d0b with every check but bench, coverage
and mutants (the RTL and testbench are the frozen ones, judged in runs 18 and 19), drc in a run of
its own (1 h 3 min at ``-j 8``)::

    PASS  frozen       4 of 4 items passed, 804 s
    PASS  slack        39 of 39 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 3777 s
    ERROR goals        error bench_axis_busy_pct: this run measured no figure bench_axis_busy_pct
    SIGNOFF FAIL cpri_engine_eco (not signed off): 22 passed; failed: size, goals

Every check that ran passed but two. size is the frozen top's open item, whose pending row for this
configuration was added after the run started. goals could not read the stream load, because the
bench was left out of this run. The power figure of this run (107.8 mW) comes without the bench's
activity and is not comparable with run 19's 275.6 mW. IR drop read 0.55%, and sign-off counted the
same 12 added and 1 resized cells and 27 rerouted nets.

.. list-table:: Top before and after the kit update
   :header-rows: 1

   * - Figure
     - Frozen, old RC
     - ECO, new RC
   * - Setup at SS / hold at FF (sign-off)
     - +50.6 / +11.3 ps (run 19)
     - +45.7 / +13.6 ps
   * - drc (292 windows)
     - clean (run 19)
     - clean
   * - Banned instances
     - 0
     - 0
   * - Instances changed
     -
     - 13 of 183,975 (0.01%, limit 8%)
   * - Outline, pins, pin order, clock tree
     -
     - held (sign-off frozen check, 4 of 4 items)
