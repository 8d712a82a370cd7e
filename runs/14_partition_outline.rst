Run 14: the partition at its final outline, and the M4 spacing class
====================================================================

The partition was rebuilt at the outline that RTL freeze derived (run 11), and the M4 spacing faults
that the top's drc found inside ``u_port1`` in run 09 were traced to the partition's power grid. The
partition's whole sign-off then ran at commit 45fc612: ``signoff run signoff/cpri_port.toml -j 4
--record`` from a separate checkout (1 h 26 min, beside other runs).

Outline
-------

The floorplan plan now takes the routed areas measured at freeze, 6,136.7 um2 of cells with taps and
2,282.3 um2 of macros, and sizes the core for 56% at 1.4 : 1. Snapped to the nearest site and row the
core is 103.63 x 144.99 um and the die 105.79 x 147.15 um, 15,566 um2 against the goal of at most
15,600. Sign-off read 55.99% utilization.

M4 end-to-end spacing at the SRAM pins
--------------------------------------

The markers of run 09 lay 17.7 um from ``u_port1``'s west edge, which is the pin column of the receive
alignment macros (placed ``MY`` at the west edge, pins facing east). The partition's own drc reads
36 of its 165 windows and had not hit them. Over the whole partition, the kit's M4 rules on the
routed layout with the macros' LEF shapes found 18 pairs of edges of rule M4.S.2, all at that column::

    M4.S.2 edge: (17.771,120.348;17.771,120.336)  edge: (17.808,120.336;17.808,120.348)

A core M5 strap (VSS, 17.712 to 17.832 um) runs over the pin column. pdngen put a via from it onto the
macro's M4 supply pin, whose M4 pad ends at 17.771 um, 37 nm from the signal wire that ends on
``addr_in[5]`` at 17.808 um, under the rule's 40 nm. The grid now takes out every M4 to M5 via within
0.1 um of an SRAM's pin column (118 in the partition), and each supply pin keeps its vias to the other
straps. After the fix the M4 rules found no M4.S.2 marker, and the deck's M1 to V6 rules over the
whole partition found none outside the kit's own cells. Sign-off's drc passed on its 36 windows,
with 15,788 markers in 13 rules that stock blocks break too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - Die
     - 108.0 x 150.4 um
     - 105.8 x 147.2 um, 15,566 um2
   * - Utilization
     - 53.7%
     - 56.0%
   * - Setup at SS / hold at FF
     - +161.0 / +13.9 ps
     - +202.5 / +15.0 ps
   * - Power, IR drop
     - 42.0 mW, 0.62%
     - 42.1 mW, 0.57%
   * - Placed cells, cell area
     - 37,285, 6,081 um2
     - 37,305, 6,075 um2
   * - M4.S.2 markers over the whole partition
     - 18
     - 0

Verdict: SIGNOFF OPEN, 27 checks passed, open on mutants alone (24 of 30, 80%, at least 85; control
27 of 30, 90%). The survivors are those of the pending list: the unpacker's walk count, the port's
input register of the transmit block, the transmit FIFO's full guard, delay capture's reset and span
sum and a reset constant of ``cwrx_data``.

The commits after 45fc612 that change the flow (port nets kept dont_touch, the top's own bank clock
buffers) leave the partition's routed layout and views byte for byte the same; this was checked by
hashing ``finish.def``, ``finish.gds`` and the views after a rebuild.
