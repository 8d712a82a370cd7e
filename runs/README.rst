Runs
====

Each row is one run that decided something, with its record beside this file. Setup slack is at SS
and hold at FF, with 5% derate and the specification's uncertainty; before the clock tree the clocks
are ideal. Areas are cell area without macros unless the row says otherwise. ``runs/signoff.csv``
holds the figures of the last recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01
     - 2711f9d
     - cpri_port
     - detail_place
     - +87.6 / 0
     - not timed
     - not routed
     - not routed
     - 7,099 um2 synthesized with macros
   * - 01
     - 2711f9d
     - cpri_engine
     - detail_place
     - -30.6 / -138.1
     - not timed
     - not routed
     - not routed
     - 21,559 um2 synthesized with banks
   * - 02
     - 452db57
     - axc_path
     - synthesis
     - +1 to +4 (estimate)
     - not timed
     - none
     - none
     - 101,552, 56,947 and 53,043 cells
   * - 03
     - 9a40cbc
     - cpri_port
     - GDS, full sign-off
     - +152.4 / 0
     - +9.8
     - 0
     - 0
     - 5,953 um2, die 107.8 x 150.1 um
   * - 03
     - 9a40cbc
     - cpri_engine
     - global route
     - -40.5 / reset bounds
     - +8.3
     - 4,362
     - not routed
     - die 472.4 x 287.3 um
   * - 04
     - 3fbd783
     - cpri_port
     - GDS, full sign-off
     - about +135 / 0
     - +9.02
     - 0
     - 0
     - die 107.9 x 150.4 um, 54% utilization by the router's report
   * - 05
     - 2be48eb
     - cpri_engine
     - bench and mutants
     - none
     - none
     - none
     - none
     - none
   * - 06
     - 0be6af0
     - cpri_engine
     - GDS
     - +40.5 / 0
     - +8.3
     - 28
     - 0
     - die 474.0 x 298.9 um, 65% utilization by the router's report
   * - 07
     - 0be6af0
     - cpri_engine
     - sign-off, stopped
     - +37.3 / 0
     - +7.6
     - none
     - not finished
     - 166,682 cells, 20,735 um2
   * - 08
     - 9316dfe
     - both, flat
     - flat timing, scan shift
     - -20.5 (reset bound, port 3)
     - -0.5 (SerDes input, port 0)
     - none
     - none
     - layouts of runs 04 and 06
   * - 09
     - a869ac0
     - cpri_engine
     - full sign-off, FAIL
     - +37.3 / 0
     - +7.6
     - none
     - 8 (M4.S.2)
     - 166,682 cells, 20,735 um2
   * - 10
     - fe540f4
     - cpri_engine
     - bench, review cases
     - none
     - none
     - none
     - none
     - 10 of 12 runs pass
   * - 11
     - e5868ab
     - cpri_port
     - full sign-off, FAIL
     - +161.0 / 0
     - +13.9
     - 0
     - 0
     - 6,081 um2, die 108.0 x 150.4 um, 53.7%
   * - 12
     - 240ed9c
     - cpri_engine
     - sign-off without drc, FAIL
     - +69.8 / 0
     - +11.4
     - 0
     - not run
     - 180,555 cells, 22,458 um2, die 474.2 x 299.2 um
   * - 13
     - 45fc612
     - cpri_engine
     - synthesis of units, review
     - none
     - none
     - none
     - none
     - 119,377 cells at NUM_AXC 24, 161,889 at 48
   * - 14
     - 45fc612
     - cpri_port
     - full sign-off, OPEN (mutants)
     - +202.5 / 0
     - +15.0
     - 0
     - 0 (36 windows; whole die M4 and BEOL rules clean)
     - 6,075 um2, die 105.8 x 147.2 um, 56.0%
   * - 15
     - b67b9e3
     - both
     - mutation draws
     - none
     - none
     - none
     - none
     - partition 26 of 30, top 25 of 30
   * - 16
     - f6c121c
     - both
     - CI, 1,939 s
     - none
     - none
     - none
     - none
     - none
   * - 18
     - f02cc32
     - cpri_port
     - full sign-off, PASS
     - +202.5 / 0
     - +15.0
     - 0
     - 0 (36 windows)
     - 6,075 um2, die 105.8 x 147.2 um, 56.0%
   * - 19
     - 6e78b85
     - cpri_engine
     - sign-off, drc apart; FAIL on stale pending rows
     - +50.6 / 0
     - +11.3
     - 0
     - 0 (292 windows)
     - 183,963 cells, 22,688 um2, die 465.3 x 305.9 um
   * - 20
     - a5e4214
     - cpri_engine
     - bench, coverage, mutants
     - none
     - none
     - none
     - none
     - mutants 27 of 30
   * - 17
     - 60c1d0b
     - cpri_engine ECO
     - sign-off without bench, drc apart
     - +45.7 / 0
     - +13.6
     - 0
     - 0 (292 windows)
     - 13 of 183,975 instances changed
   * - 21
     - 1f5aa20
     - cpri_engine
     - closing pass on the routed top
     - +52.1 / 0 (flow)
     - +15.1 (flow)
     - 0
     - 0 (router)
     - 23 of 183,975 cells changed
   * - 21
     - 1f5aa20
     - both levels and ECOs
     - ``make signoff`` from a clean checkout
     - top +57.4 / 0
     - top +13.5
     - 0
     - 0 (36 and 292 windows)
     - release run: partition PASS, top FAIL on record, ECOs open
   * - 22
     - ca6e7f0
     - cpri_engine datapath units
     - unit synthesis
     - not timed
     - not timed
     - not routed
     - not routed
     - 109,940 cells in the five datapath units at ``NUM_AXC`` = 24
   * - 23
     - f178cf0
     - cpri_engine datapath
     - specification and register count
     - not timed
     - not timed
     - not routed
     - not routed
     - 75,368 cells projected, over the 51,000 stop
   * - 24
     - 2c670a2
     - both levels and ECOs
     - ``make signoff`` from a clean checkout
     - top +57.4 / 0
     - top +13.5
     - 0
     - 0 (36 and 292 windows)
     - release 1.1: partition and its ECO PASS, top OPEN on size, top ECO OPEN on size
   * - 25
     - cd88fd4
     - both levels and ECOs
     - whole recorded sign-off runs of the top and its ECO
     - top +57.4 / 0
     - top +13.5
     - 0
     - 0 (36 and 292 windows)
     - whole runs: all four SIGNOFF PASS, top and top ECO recorded with the same figures
   * - 26
     - 6c4fa96
     - both levels and ECOs
     - rebuild for seven faults at the pins, whole recorded sign-off runs
     - top +45.1 / 0
     - top +14.4
     - 0
     - 0 (36 and 292 windows)
     - partition and its ECO PASS, top OPEN on size (119,783 cells), top ECO OPEN on size
   * - 27
     - ca1f6fb
     - both levels and ECOs
     - rebuild for faults at resets and late marks, scan pins below each partition, whole recorded
       sign-off runs
     - top +97.6 / 0
     - top +14.2
     - 0
     - 0 (36 and 292 windows)
     - partition and its ECO PASS, top OPEN on size (120,190 cells), top ECO OPEN on size
