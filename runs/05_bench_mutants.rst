Run 05: testbench under the sign-off command, and its mutants
============================================================

Commits dd15ce5 to 2be48eb, ``signoff run signoff/cpri_engine.toml --only lock,design,bench,mutants``.

The first bench run under the sign-off command failed three of eleven runs. reset_core found the
container maps kept over a core reset, which the specification clears, and cm_vendor found a C&M
receive queue of six words instead of four: both were RTL faults and were fixed (dd15ce5). relink
failed only under the sign-off command's random initial values, because the bench observed the
receive states by polling and could miss WAIT_FOR_HFS, which may last one block; the far end now holds
frame starts until the state has been read. After these, all eleven runs passed, in 19.95 s together,
with ``FIGURE axis_busy_pct 69.11``.

The first mutation check caught 22 of 30 mutants in the draw over all modules (26 needed) and 13 of
20 in control logic (14 needed), in 935 s. New checks for context register read-back, a receive
context filled from two ports at once, status cleared by a core reset, several PRBS errors in one
block and block lock after exactly 64 valid headers brought it to 26 of 30 and 15 of 20 (2be48eb).

.. list-table:: Survivors after 2be48eb
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - rtl/cw_demux.sv:160, vendor queue full compare
     - No input changes an output: the count never exceeds 4, and the mutant changes the compare only
       at 6
   * - rtl/xbar_rx.sv:101, bit 4 of a bank write queue count
     - No run filled a queue past 11; the queue is marked busy at 8, so 16 is not reached
   * - rtl/packer.sv:287, map RAM enable while idle
     - Changes only the RAM's pins while idle
   * - rtl/reset_sync.sv:25, test_mode bypass (two mutants)
     - The specification defines no pin behaviour with ``test_mode`` at 1 outside scan, so the bench
       keeps it at 0; a scan-mode bench would catch them
   * - rtl/port_regs.sv:198, reset value of ``map_wait``
     - Changes only the latency of a map access after a core reset, which the specification leaves
       open
   * - rtl/deframer.sv:340, kind of the block-3 word
     - Changes the kind only while its valid is low
   * - rtl/unpacker.sv:382, flush
     - Shows only if the alignment delay changes in FRAME_SYNC while the far end is not framing; the
       bench's far end is a fibre loop and cannot do that. This is a weakness of the bench
   * - rtl/axc_ctx.sv:733, reset of ``tx_epoch``
     - Nothing that carries an epoch survives a core reset

The partition's own configuration draws its mutants from the partition's modules alone and caught 24
of 30 in run 04, which stays open in ``signoff/pending``.
