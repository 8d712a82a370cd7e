Run 15: tests for the surviving mutants
=======================================

Commits 9bf45c9 to b67b9e3 and c27975e to 3f115c5, ``signoff run signoff/cpri_port.toml --only
lock,design,bench,mutants -j 4`` and the same for ``signoff/cpri_engine.toml``, first on 62f63f9, then
on 620f989 and last on 3f115c5.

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

Two more checks answer the top's survivors in the AxC datapath. Survivor 13 clears bit 4 of the sum
of bank 0's receive write count and the words inserted in a cycle, so the count wraps to the bottom
once the queue would hold 16 words, and the queued words are never written. No run filled the queue
past 8. Case 3 of the streams run maps five carriers on each port with two rounds of one-sample 8-bit
containers at the start of the payload and six samples each further on. Word 0 of every ring lies in
bank 0, so the second round completes a word of each carrier in bank 0 on five consecutive cycles,
four a cycle with the four ports in step, and the queue holds its full 16 words in every basic frame.
The case checks that no receive overflow is counted and that every sample reaches ``m_axis`` in order.
Under the mutant the first beats hold stale words::

    ERROR m_axis AxC 19: beat e200220079000100d80029005b000200 after frame sync is not the start of a transmitted hyperframe

Survivor 30 sits in the transmit admission of context 2. With fewer than four samples held it takes
all of them whenever fewer are requested, so the read position skips the rest and the context runs
dry early. The interface chapter gives zeros only for the samples missing, and the bench had let a
context that the test stops send zeros anywhere. Case 5 of the regs run now starves AxC 2 instead of
AxC 21, and it checks for AxC 2 and for AxC 9, which runs short on its single beat, that the first zero
on the line follows the last sample pushed::

    ERROR case 5: AxC 2 sent 134 of 136 samples and AxC 9 sent 4 of 4 before their zeros

Both checks were seen to fail with their mutant on (``+signoff_mutant=13`` in the streams run and
``+signoff_mutant=30`` in the regs run, with the arguments of the draw's ``.cmd`` files on a bench built
from the draw's ``mutated.v``), and every run passes without mutants.

.. list-table:: Mutation draws
   :header-rows: 1

   * - Draw
     - 62f63f9
     - 620f989
     - 3f115c5
   * - Partition, all modules (26 of 30 needed)
     - 24 of 30 (80.0%), 1 proved equal, 1 set aside
     - 26 of 30 (86.7%), 1 proved equal, 1 set aside
     - 26 of 30 (86.7%), 1 proved equal, 1 set aside
   * - Partition, control logic (14 of 20 needed)
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - Top, all modules (26 of 30 needed)
     - 25 of 30 (83.3%), 1 proved equal
     - 25 of 30 (83.3%), 1 proved equal
     - 27 of 30 (90.0%), 1 proved equal
   * - Top, control logic (14 of 20 needed)
     - 15 of 20, 3 proved equal
     - 15 of 20, 3 proved equal
     - 15 of 20, 3 proved equal
   * - Partition bench, CPU time of the 12 runs together (40 s allowed)
     - 24.8 s
     - 24.6 s
     - 26.6 s

The partition's draw on 620f989 stopped only on its pending row (``nothing fails under the pending
row cpri_port:mutants: remove the row``), which 4857221 removes. Run again on b67b9e3, it reads
``PASS  mutants      2 of 2 items passed, 433 s``, with bench 16 of 16.

The top's draw on 3f115c5 caught mutant 13 in the streams run and mutant 30 in the regs run, and it
stopped only on its pending row (``nothing fails under the pending row cpri_engine:mutants: remove
the row``), which c5dc255 removes. It was not run again after that. Its bench took 22.0 s of CPU
time, against 19.9 s for f02cc32 on the same machine. The partition's draw on 3f115c5, with the same
bench, reads ``PASS  mutants      2 of 2 items passed, 420 s`` and keeps its survivors.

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
   * - Top 13, ``rtl/xbar_rx.sv:104``, bit 4 of bank 0's ``write_count + insert_count`` stuck at 0
     - Twenty receive words for bank 0 in five cycles, streams case 3
     - caught (streams)
   * - Top 30, ``rtl/axc_ctx.sv:713``, ``hits < tx_fill[a][2:0]`` stuck at 0 for context 2
     - A starved context sends every sample it holds before its zeros, regs case 5
     - caught (regs)

The two proofs run with ``tests/proofs/run.sh``, in about a minute, and each was seen to fail on a
mutant that does change an output: with the reset of ``capture_valid`` also removed, and with port 2's
vendor queue full at 5 instead of 4 (found at depth 10).

Open
----

The top's draw now passes. Of its three survivors one is proved equal, while the reset
synchronizer's test bypass and the packer's idle map enable have no test. The survivors of the
control draws, which pass, were not worked on. The RTD range beyond 10 ms, and the value of
``cwrx_data`` while it is not valid, are not in the specification. Coverage and gatesim were not run
again with the changed bench.
