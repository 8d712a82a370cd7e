Run 24: release 1.1, with the frozen check on both ECOs
=======================================================

Release 1.1 keeps the datapath of release 1.0, because the fourth datapath stopped at its go/no-go
(run 23). What changes is around the design: each ECO's frozen check now compares the ECO with the
frozen layout read into a database, the mutation check in CI takes eight threads, and each level gets
a picture by unit. The RTL, constraints and layouts are those of release 1.0, and the layouts that
this run built equal those of the working tree byte for byte (``finish.def``, ``finish.gds``,
``finish.spef`` and ``eco.def`` of both levels, compared by hash).

The frozen check on an unchanged ECO
------------------------------------

The kit update leaves both levels as they are (run 21), so each ECO's DEF equals the frozen DEF byte
for byte, and sign-off refused to compare a final layout with itself ("frozen.start is the final
layout itself"). ``make LEVEL=... eco`` now also reads the frozen DEF into a database
(``flow/frozen_db.tcl``, in OpenROAD), and each ECO's configuration names that database as the start.
Outline, pins, pin order and clock tree are then compared, and pass at both levels::

    PASS  frozen       4 of 4 items passed, 91 s
            pass outline: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The two 'tool:' rows for the frozen check are dropped from ``signoff/pending``.

Whole runs recorded
-------------------

The partition and its ECO were each signed off in a whole run with ``--record`` in the working tree at
commit 2c670a2, at ``-j 4`` each, beside the CI run below:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/cpri_port.toml -j 4 --record``
     - SIGNOFF PASS, 28 passed
     - about 75 min
   * - ``signoff run signoff/cpri_port_eco.toml -j 4 --record``
     - SIGNOFF PASS, 29 passed
     - about 80 min

Both wrote the same 15 figures that ``runs/signoff.csv`` already held for them, so the file did not
change. The record check is not applicable in a run that records, and the release run below compares
with these rows. The rows of the top and its ECO still come from the recordings of run 21 on the same
layouts. A whole recorded run of each takes about three hours together, and one sign-off of the top
at a time fits in the machine's memory (38 GB used at the peak of this release run), so they were not
made before the release run.

CI
--

``bash .ci/run`` in a clean clone of commit b0f3225, with the mutation check at ``-j 8`` beside the
other stream's four threads, ended ``ci: 10 passed, 0 failed in 1240 s``. The machine was shared with
the two recorded partition runs above (a load of 15 to 20 on 15 cores), so the time is longer than
on a machine of its own.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - Time
   * - Mutants (``-j 8``)
     - 1,240
   * - Lock, design, bench and coverage
     - 141
   * - Partition through detailed placement, equivalence, floorplan and views
     - 120
   * - Partition early check
     - 307
   * - Top synthesis and early check
     - 458
   * - Own checks' damaged cases
     - 68

The stream beside the mutants took 1,094 s. The landing of commit ca6e7f0 took 1,366 s with the
mutants at ``-j 4``.

Release run
-----------

``git clone`` of commit 2c670a2 into an empty folder, ``build/`` linked to an empty folder of its own,
and ``make signoff``, with the steps side by side as in run 21.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - Partition to GDS, views and pictures
     - 06:32
     - 2 min 49 s
     - done
   * - Top to GDS and pictures, with the closing pass
     - 06:35
     - 21 min 38 s
     - done
   * - Partition ECO and its views, frozen database
     - 06:35
     - 3 min 57 s
     - done
   * - Top ECO, frozen database
     - 06:57
     - 7 min 53 s
     - done
   * - Floorplan checks, own checks, ECO checks
     - 06:35 to 07:05
     - under 40 s each
     - passed
   * - Partition sign-off
     - 06:35
     - 46 min 23 s
     - SIGNOFF PASS, 28 passed
   * - Partition ECO sign-off
     - 07:22
     - 57 min 27 s
     - SIGNOFF PASS, 29 passed
   * - Top sign-off
     - 07:22
     - 1 h 50 min
     - SIGNOFF OPEN, 28 passed, open on size
   * - Flat timing, IR split, routed utilization
     - 09:12
     - 10 s
     - passed
   * - Top ECO sign-off
     - 09:12
     - 4 min 16 s
     - SIGNOFF FAIL: the machine's disk was full
   * - Top ECO sign-off, run again
     - 09:19
     - 1 h 44 min 56 s
     - SIGNOFF OPEN, 29 passed, open on size

The build and sign-off steps took longer than in run 21 because the recorded partition runs shared
the machine until 07:08. The top ECO's sign-off failed 4 minutes in, on every check that reads the
layout, with ``Error: close for final.odb failed: basic_ios::clear: iostream error``, and the bench
build failed alike: the disk had filled with the build folders of earlier runs. With those removed
(about 85 GB), the step was run again in the same checkout by the command that the Makefile gives
it, ``signoff run signoff/cpri_engine_eco.toml -j 12``, and its log replaces the failed one. Nothing
else was run again. The verdicts::

    signoff-port: SIGNOFF PASS cpri_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff-port-eco: SIGNOFF PASS cpri_port_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff-top: SIGNOFF OPEN cpri_engine (not signed off): 28 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff-top-eco: SIGNOFF OPEN cpri_engine_eco (not signed off): 29 passed; open: size; not applicable: lock, antenna, rebuilt, faults

Every own check passed: the floorplan checks of both levels, the layout checks, scan shift through
the 8 chains of the partition and the 38 of the top, control outputs after reset, the IR split
(1.898% of 3.0%), flat timing at both corners, and the ECO checks (no banned cell, 0 of 37,310 and 0
of 183,991 cells changed, macros and clock roots in place). ``lock`` is not applicable in a clean
checkout. The record check passed at every level::

    PASS  record       17 of 17 items passed, 0 s

The top's figures equal run 21's, as its layout does: setup +57.4 ps at SS and hold +13.5 ps at FF,
clock-pin slew 26.4 ps at TT, latency 466 ps and skew 33.8 ps, 275.4 mW, IR drop 1.33%, coverage
98.8% of lines and 96.6% of branches, mutants 27 of 30 and 15 of 20 in control, drc clean on 292
windows, 119,365 synthesized and 183,979 placed cells. The partition ECO reads setup +199.3 ps,
hold +16.4 ps, 42.2 mW and 0.57%. ``make handoff`` in the same checkout afterwards built the 44
hand-off files of both levels, frozen and ECO, in 2 min 57 s.

Not done: whole recorded runs of the top and its ECO, and a CI time measured on a landing.
