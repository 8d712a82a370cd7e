Run 25: the corrected plan, whole recorded runs of the top and its ECO, and the traffic monitor
===============================================================================================

Release 1.2 corrects the top's planned size to the design as measured and changes no RTL, constraint,
floorplan or layout. This run takes in the corrected limits, makes the whole recorded sign-off runs of
the top and its ECO that release 1.1 left open, and adds the traffic monitor of run 23 to the
repository. The release run itself follows in a run of its own.

The corrected limits
--------------------

The top's locked limits now hold ``cells`` = 240,000, twice the planned size of about 120,000
synthesized cells at ``NUM_AXC`` = 24, and a goal of ``die_area_um2`` at most 142,400, the closed
outline. The ECO's configuration includes the same file. ``signoff lock`` passed (4 locked files
unchanged, 0 pending rows off the locked list), and the two size rows were removed from
``signoff/pending``, which is now empty. At commit 42c8f4a, in an output folder of its own::

    $ signoff run signoff/cpri_engine.toml --only size,bench,placement,goals -j 8 --out build/try/engine_sg
    PASS  size         2 of 2 items passed, 55 s
    PASS  bench        20 of 20 items passed, 57 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_axis_busy_pct=69.12 bench_cycles=78727 synth_cells=1.1936e+05 die_area_um2=1.4235e+05 ...

A first try with ``--only size,goals`` gave ERROR on goals, because neither figure is measured by
those two checks; the bench and placement checks measure them.

The layouts that the runs below judge
-------------------------------------

The machine was replaced between two sessions of this run, and its cache with it, so the layouts were
built again from the committed files at commit cd88fd4 with ``make``: the partition to GDS with its
views and pictures (3 min 22 s), then the top to GDS with its closing pass beside the partition's ECO
(11 min 27 s), then the top's ECO (4 min 18 s), 19 min 7 s in all. In the router's own reports the
closing pass ended at setup +57.5 ps over all paths and the top's ECO at +50.3 ps at the slow corner
(sign-off measured +57.4 ps and +50.4 ps in run 24). Both
levels' pictures by unit came out byte for byte equal to the committed ones in ``doc/images/``. The
layouts' hashes (first 16 hex digits of SHA-256), for the release run to compare with::

    a65c67cf73375f72 cpri_port/finish.def
    6abb51d5210cb83f cpri_port/finish.gds
    aff427b749e1cf4b cpri_port/finish.spef
    a65c67cf73375f72 cpri_port/eco.def
    87f8a5c3a18c5c0e cpri_port/eco.spef
    b429d478473d9f8d cpri_port/finish.v
    88338df6c49e6aeb cpri_engine/finish.def
    a1e8e33ed2a77673 cpri_engine/finish.gds
    f602de73c2df17d0 cpri_engine/finish.spef
    88338df6c49e6aeb cpri_engine/eco.def
    f4e1b1e31108fc77 cpri_engine/eco.spef
    123a67cb2e43be4b cpri_engine/finish.v

Whole recorded runs
-------------------

The top's sign-off reads the verdict of each hardened block's own run on the same GDS (its levels
check), and counts each partition copy with that run's power. A first whole recorded run of the top
on the rebuilt layouts (13:29 to 14:46, ``-j 12``) was made before any run of the partition on this
machine: every other check passed, and it ended ``SIGNOFF FAIL cpri_engine (not signed off): 28
passed; failed: levels`` with ``fail cpri_port: no run of its own has judged this GDS``. Its power
figure, 107.11 mW, counted the top without its four partitions, and the recording had written it to
``runs/signoff.csv`` in place of 275.883 mW; that change was undone and the run is not a record. (An
earlier attempt, in the session before the machine was replaced, was stopped after 1 h 30 min with
the machine.)

The partition and its ECO were then signed off in their own runs on the rebuilt layouts, without
``--record``, so that the record check compared them with their recorded rows, and the top's run was
made again:

.. list-table:: Sign-off runs of run 25, in the working tree at commit cd88fd4
   :header-rows: 1

   * - Run
     - Threads
     - Time
     - Verdict
   * - ``signoff run signoff/cpri_port.toml``
     - 10
     - 40 min
     - SIGNOFF PASS, 29 passed; record 17 of 17 figures equal
   * - ``signoff run signoff/cpri_port_eco.toml``
     - 4
     - 69 min
     - SIGNOFF PASS, 30 passed; record 17 of 17 figures equal
   * - ``signoff run signoff/cpri_engine.toml --record``
     - 12
     - 1 h 29 min
     - SIGNOFF PASS, 29 passed; levels passed on the partition's run above
   * - ``signoff run signoff/cpri_engine_eco.toml --record``
     - 12
     - 1 h 42 min
     - SIGNOFF PASS, 30 passed; frozen and levels passed

The verdict lines, as the runs printed them::

    SIGNOFF PASS cpri_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpri_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cpri_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cpri_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's run, excerpts from its output and its report::

    PASS  size         2 of 2 items passed, 136 s
    PASS  slack        39 of 39 items passed, 1807 s
    PASS  power        8 of 8 items passed, 2957 s
            note: each cpri_port counts with the 42.19 mW of its own run
    PASS  ir           2 of 2 items passed, 3948 s
    PASS  drc          3 of 3 items passed, 5328 s
            note: the deck ran on 292 of the die's 1457 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.1936e+05 die_area_um2=1.4235e+05 ... power_mw=275.88 period_ns=1
             setup_slack_ns=0.057356 hold_slack_ns=0.013536 ...
    ir drop/VDD: 1.3361 % (at most 2), 9.35 mV at u_port0
    clocks: latency 466 ps at SS, skew 33.8 ps, clock-pin slew 26.4 ps at TT

The top's recording wrote the same 15 figures that ``runs/signoff.csv`` held from the recordings of
parts of run 21, so the file did not change: the top's rows now come from a whole run, with the same
values. The ECO's recording likewise wrote the same 15 figures (setup +50.4 ps at SS, hold
+13.6 ps at FF, 276.6 mW), so ``runs/signoff.csv`` is unchanged by this run.

Each top run took 12 threads, alone or beside the partition's ECO run at four; the machine showed 24
to 25 GB of its 47 GB in use whenever it was sampled during them.

The traffic monitor
-------------------

Run 23 derived its queue depths from a traffic monitor bound into the simulator's build from outside
the repository. The monitor is now ``sim/traffic/traffic_monitor.sv``, an optional build kept apart
from the locked testbench, which it leaves unchanged: it binds into ``xbar_rx``, ``xbar_tx`` and
``axis_rx`` and prints each depth once at the end of a run as a ``TRAFFIC`` line. The per-port store
of received words is a model on the recorded traffic (each port queues the bank of every word it
completes, and each bank takes one word a cycle from the queue heads in round robin), as in run 23;
the bank write queues are those of the RTL.

``make traffic`` runs ``streams``, ``contention``, ``workload`` and ``regs`` with the monitor in the
project's simulator (about 7 s on two jobs), and ``scripts/traffic_table.py`` makes the queue-depth
table (``build/traffic/queue_depths.rst``) and compares it with run 23's figures
(``sim/traffic/run23_figures.csv``). At commit ea94772 it repeated run 23's table::

    * - Words waiting in a per-port store (a model on the recorded traffic)
      - 4 in ``streams``, 2 in the others
    * - Words in one transmit bank write queue
      - 14 at most
    * - Cycles in a row in which the ports read one bank
      - up to 40
    not compared: streams: tx_cycles_without_space is 157, the reference 152
    traffic table PASSED: 32 of 32 compared reference figures equal (4 printed and not compared)

The cycles without room in the transmit buffer follow the testbench's random stalls of
``m_axis_tready``, whose stream differs between simulators: run 23's Verilator build gave 152 in
``streams``, this simulator 157, and the simulator's own Verilator-compatible build 165, with the
lane clocks' start phases also differing by under 1 ns. That figure is printed beside run 23's and not
compared; every depth is compared. Two runs of ``make traffic`` gave the same ``TRAFFIC`` lines.

The monitor fails on a bad input in two ways:

- ``make check-traffic-faults``, part of ``make checks-faults`` and so of CI, gives the table's check
  damaged copies of a passing case (``tests/cases/traffic/``): a missing figure, a run ending in
  ``BENCH FAIL``, a line that does not parse and the wrong run's output each fail with their own
  message, and a transmit queue depth changed from 14 to 13 fails the comparison with run 23.
- With a damaged copy of the RTL, the transmit banks' space level lowered from 10 to 6 in
  ``xbar_tx.sv`` (outside the repository), the testbench still passed every run, and ``make traffic``
  failed: ``streams: tx_bank_write_queue_max is 11, the reference 14`` and ``workload:
  tx_bank_write_queue_max is 9, the reference 10``.

CI
--

The landing of commit 48790fb (release 1.1's record) passed CI in 866 s, 14 min 26 s, with the
mutation check at eight threads beside the other steps' four; that is the landing time stated in the
README, under the 20 minutes that CI must keep.

CI now has eleven steps, the traffic monitor's among them. A first local run of commit da66376 passed
all eleven steps and then failed on its own count ("-1 of 10 steps gave no verdict"), because the
expected number of steps was still ten; commit cd88fd4 expects eleven, and so the count was seen to
fail once on a wrong input. ``bash .ci/run`` in a clean clone of commit cd88fd4, with an empty
``HOME``, at a lower priority beside the layout build above (a load of 11 to 12 on 15 cores), ended
``ci: 11 passed, 0 failed in 920 s``:

.. list-table:: Step times of the local run (s)
   :header-rows: 1

   * - Step
     - Time
   * - Mutants (``-j 8``), which set the time
     - 920
   * - Bench and coverage
     - 134
   * - Partition lock, flow through detailed placement, equivalence, floorplan and views
     - 116
   * - Partition early check
     - 146
   * - Top synthesis and early check
     - 239
   * - Own checks' damaged cases
     - 37
   * - Traffic monitor (``make traffic``)
     - 10

The traffic step adds 10 s to the stream beside the mutants, which ends well before them; the
landing of this run's commits measures CI again.
