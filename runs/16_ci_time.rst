Run 16: landing checks side by side, without routing
=====================================================

Commits 22f4652 to f6c121c, ``bash .ci/run`` from an empty build folder, with four threads for each
layout step and ``-j 4`` for each sign-off run. The step times before the change were measured on
commit 62f63f9 with the same thread counts, and the machine was shared with other jobs in both runs
(a load of 17 to 25 on 15 cores), so every time here is longer than on a machine of its own.

CI ran every step in sequence, and the partition was routed only to write the timing views that the
top's early check reads. The steps added up to 2,635 s (44 minutes), of which the mutation check took
1,882 s and routing with the views 139 s.

Two changes bring the landing time down to that of the mutation check alone. The partition's views are
now also written from ``detail_place.odb`` (``make LEVEL=cpri_port early-views``), with ideal clocks and
wires estimated from the placement, one corner a session as for the final views, and the top's early
check reads them through ``-D port_views=build/cpri_port/early_views``. It gave the same items and
figures as on the routed views (59,057 timed endpoints, 16,344 excepted). The partition still goes
through detailed placement, because the equivalence proof, the floorplan check and the own checks'
damaged cases read its netlist and DEF after port buffering and repair. The mutation check then runs
in a sign-off run of its own, beside a second stream that runs every other step in order.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - 62f63f9, in sequence
     - f6c121c, two streams
   * - Lock, design, bench and coverage
     - in the run below
     - 180
   * - Mutants
     - 1,883, with bench and coverage in one run
     - 1,939
   * - Partition lock
     - 3
     - 5
   * - Partition through detailed placement
     - 42
     - 71
   * - Equivalence
     - 18
     - 29
   * - Floorplan check and its damaged case
     - 11 (the damaged case did not run)
     - 23
   * - Partition views
     - 139 (clock tree, routing, final database and views)
     - 32 (from detailed placement)
   * - Partition early check
     - 196
     - 217
   * - Top synthesis and early check
     - 325
     - 407
   * - Own checks' damaged cases
     - 18
     - 14
   * - Landing time
     - 2,635
     - 1,939

The run ended ``ci: 9 passed, 1 failed in 1939 s``, and the stream beside the mutants took 978 s. The
mutation check gave the same verdicts as before the change, with the same ten survivors, and took a
little longer because it shares the machine. The floorplan check failed on 62f63f9 too, before any
change here: on the outline fixed at RTL freeze, its routed utilization estimate is 60.9% against 56%
with a tolerance of 3 points. Its damaged case failed as it should.

The landing time is still about 30 minutes, against the 20 aimed at, and the mutation check sets it. Of
its 1,882 s before the change, about 300 went to reading and mutating the RTL, building the bench and
running it twice without a mutant. Each of the ten survivors then ran all twelve runs (36 s of
processor time) and was held for 3.5 to 5 minutes by the proofs that look for a difference that no
output uses, 42 minutes in all of the check's four slots, or about 40% of its time. The bench runs of
all mutants took about 580 s of processor time, so a shorter bench gains little: shortening the
workload run to a third would save about 15 s. Each survivor that a better test catches saves about a
minute at ``-j 4``. The bench build takes no speed setting from ``designs/*.json`` or the
configuration, which pass only defines and the timescale to the simulator.

Not run here: a machine of its own, where ``CI_MUTANT_JOBS`` could give the mutation check the cores
that the other stream leaves. It stays at ``-j 4`` by default and that was not measured.
