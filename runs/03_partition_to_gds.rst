Run 03: the partition to GDS and its first full sign-off
========================================================

Commit 9a40cbc, ``make LEVEL=cpri_port gds views image`` (4 threads, about 7 minutes), then
``signoff run signoff/cpri_port.toml``. The top was taken through its clock tree on the routed
partition's views and stopped at global routing.

Two floorplan decisions came out of the first attempts. The SRAMs were first hung on the clock root,
which gave 760 ps of insertion and 218 ps of skew; each is now taken off the clock before the tree and
hung on the leaf of the register that drives its address. The lane band was first fenced, and global
routing overflowed along the fence's lower edge over 13% of the die, with a taller band too, because
synthesis merges logic across units and that logic landed outside the fence. The band keeps its size
in the plan but is no longer fenced, and the partition then routed with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, flow / sign-off
     - +143.0 / +152.4 ps, TNS 0
   * - Hold at FF, flow / sign-off
     - +10.1 / +9.8 ps (the partition aims at 10 ps)
   * - Global-route overflow, router violations
     - 0, 0
   * - Placed cells, cell area, macros
     - 35,502, 5,953 um2, 2,282 um2
   * - Die, utilization
     - 107.8 x 150.1 um, 53.05%
   * - Hold buffers
     - 1,171 cells, 1.5% of cell area
   * - Clock skew and latency (sign-off)
     - 17.7 ps, 173 ps
   * - Power (workload activity)
     - 42.0 mW

The sign-off run ended in SIGNOFF FAIL. drc, lvs, routing, placement, macros and grid passed. These
failed:

- bench, coverage, mutants: the reset_core, relink and cm_vendor runs of that commit (the first two
  were RTL faults, fixed in dd15ce5).
- gatesim: every run stopped at 0.5 ns with ``cm_tx_ready is high during core reset``, before the
  first clock edge has let the reset act in a netlist that starts from random values.
- structure: 26 unread inputs (``cfg_wdata[31:28]``, ``serdes_rx_phase[1:0]``, ``tmr_bfn``,
  ``tmr_hfn``) without an entry.
- crossings: the raw ``core_rst_n`` reaches the gated boundary outputs, which the specification asks
  for (DR-9), and no entry said so.
- ir: VDD 1.24% and VSS 1.27% against the partition's 1.0%, worst at ``u_unpacker.u_map``.
- slack, mode shift only: output setup -275 ps from ``core_rst_n`` to ``cfg_rvalid`` and removal -36
  ps at ``u_core_reset.stage1``, because the resets were left free in shift mode.
- electrical: 12 pins over the slew limit (worst 0.333 against 0.32 ns) and 30 input ports without a
  buffer.

The top's global route failed with 4,362 overflow in the horizontal direction, in the strip between
the partition row and the north edge. Its clock tree had 12 ps of skew, hold repair added 0.79% of
cell area, and setup at SS was -40.5 ps, all on the raw-reset bounds of the AXI4-Lite outputs.
