Run 15: tests for the surviving mutants
=======================================

Commits 9bf45c9 to b67b9e3, ``signoff run signoff/cpri_port.toml --only lock,design,bench,mutants -j 4``
and the same for ``signoff/cpri_engine.toml``, first on 62f63f9 and then on 620f989.

Every mutant of the partition's draw is put into all four ports at once, because the draw replaces
the module ``cpri_port``. A check that compares one port with another therefore cannot see it. That
is why an 8-block shift of the transmit timeline (mutant 6) survived: the transmit latency check
takes its reference from the first port that sends, and all four ports were late by the same 21.7 ns.

Two new checks catch the partition's mutants 4 and 6, and the partition's draw now passes. Port 0 of
the workload carries its load in 15 map entries of at most 16 samples, at the same payload bits as
before. The unpacker's entry queue holds 8, so after every restart its walk must wait for room, and
a wrong count of reads in flight (mutant 4) overruns the queue, and its overwritten entries send
samples to the wrong AxC or slot::

    ERROR m_axis AxC 3 slot 40: a000a300, expected 67004c00

In the rtd run, port 0 is set to frames before the timer starts, with a transmit advance
that places its first transmit position at block 4 of basic frame 246. The interface chapter makes
its first frame X = 247, and the mutant sends X = 246 eight blocks late::

    ERROR port 0 sends frame X 246 first, expected X 247, the next basic frame after tx_frame was set

.. list-table:: Mutation draws
   :header-rows: 1

   * - Draw
     - 62f63f9
     - 620f989
   * - Partition, all modules (26 of 30 needed)
     - 24 of 30 (80.0%), 1 proved equal, 1 set aside
     - 26 of 30 (86.7%), 1 proved equal, 1 set aside
   * - Partition, control logic (14 of 20 needed)
     - 18 of 20
     - 18 of 20
   * - Top, all modules (26 of 30 needed)
     - 25 of 30 (83.3%), 1 proved equal
     - 25 of 30 (83.3%), 1 proved equal
   * - Top, control logic (14 of 20 needed)
     - 15 of 20, 3 proved equal
     - 15 of 20, 3 proved equal
   * - Partition bench, CPU time of the 12 runs together (40 s allowed)
     - 24.8 s
     - 24.6 s

The partition's draw on 620f989 stopped only on its pending row (``nothing fails under the pending
row cpri_port:mutants: remove the row``), which 4857221 removes. Run again on b67b9e3, it reads
``PASS  mutants      2 of 2 items passed, 433 s``, with bench 16 of 16.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or reason
     - Result
   * - Partition 4, ``rtl/unpacker.sv:316``, bit 2 of ``walk_in_flight`` inverted
     - Port 0's workload map in 15 entries
     - caught (reset_axil, which brings up the workload's maps)
   * - Partition 6, ``rtl/cpri_port.sv:268``, bit 3 of ``in_tx_block`` inverted
     - First frame after ``tx_frame`` set before the timer starts, rtd run
     - caught (rtd)
   * - Partition 9, ``rtl/tx_fifo.sv:73``, ``~full`` stuck at 1 in the write enable
     - The transmit FIFO cannot fill at the specified clocks. The framer writes at most one block a
       strobe, 96 strobes a basic frame, which is the lane rate. The lane pops every cycle but while
       it holds a frame start in IDLE, and it leaves IDLE at a level of 8, so the writer sees at most
       about 12 of 16 words. Only a lane clock slower than its specified frequency fills it, and the
       specification gives no behaviour for that
     - survives, unreachable
   * - Partition 21, ``rtl/delay_capture.sv:113``, lane reset lost on ``capture_fraction``
     - The fraction only reaches ``RTD`` together with a valid, and every valid is taken with a new
       fraction. Proved equal by k-induction in ``tests/proofs`` (``delay_capture_fraction``)
     - survives, proved equal
   * - Partition 24, ``rtl/delay_capture.sv:184``, bit 17 of the hyperframe span times 3 stuck at 0
     - The outputs differ only for spans of 43,691 to 43,855 hyperframes, a received BFN 291 to 292
       radio frames behind the transmitted one. The delay then needs more than 32 bits of ``RTD``,
       and the specification covers round trips up to 10 ms only. The RTL saturates to 0xFFFFFFFF and
       the mutant reports the delay modulo 2^32, so a test needs the specification to state the
       saturation
     - survives, outside the specified range
   * - Partition 29, ``rtl/cpri_port.sv:286``, bit 5 of the reset value of ``cwrx_data``
     - Changes ``cwrx_data`` only while ``cwrx_valid`` is low, in reset and up to the first edge after
       it. The top registers it without using it unless the valid was set, so no engine pin changes,
       and the partition chapter gives no value for it while not valid
     - survives, not visible at the engine
   * - Top 4, ``rtl/cw_demux.sv:159``, port 2's vendor count with bit 1 at 0 in the full compare
     - The count never passes 4, so the compare differs only at 6. Proved equal by k-induction in
       ``tests/proofs`` (``cw_demux_vendor``)
     - survives, proved equal
   * - Top 23, ``rtl/reset_sync.sv:25``, ``test_mode`` stuck at 0 in one synchronizer
       (``u_port1.u_tx_fifo.u_wr_reset``)
     - Only with ``test_mode`` at 1, where the write side of one transmit FIFO leaves reset two core
       cycles later. A block it refuses then is one that the lane drops anyway, unless it is a frame
       start that meets the release of a lane reset within two cycles, and whether the lane keeps that
       frame start depends on synchronizer timing that the specification leaves open
     - survives, no test
   * - Top 28, ``rtl/packer.sv:292``, ``walk_read`` stuck at 1 in the map macro's enable
     - The macro is enabled in every idle cycle. With the last access a read it only reads, and with
       it a write it writes the same data to the same entry again. The partition's draw sets such
       mutants aside as idle RAM pins; the top's analysis does not finish
     - survives, idle RAM pins only
   * - Top 13 (``xbar_rx`` write count) and top 30 (``axc_ctx`` admission)
     - Not worked on, because the top's AxC datapath is being rebuilt
     - survive

The two proofs run with ``tests/proofs/run.sh``, in about a minute, and each was seen to fail on a
mutant that does change an output: with the reset of ``capture_valid`` also removed, and with port 2's
vendor queue full at 5 instead of 4 (found at depth 10).

Open
----

The top's draw stays under its bar, and its pending row now gives the reason of each survivor. Two
of its five survivors lie in the datapath that is being rebuilt and one is proved equal, while the
reset synchronizer's test bypass and the packer's idle map enable have no test. The survivors of the
control draws, which pass, were not worked on. The RTD range beyond 10 ms, and the value of
``cwrx_data`` while it is not valid, are not in the specification. Coverage and gatesim were not run
again with the changed bench.
