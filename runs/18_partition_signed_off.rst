Run 18: the partition signed off
================================

With the tests of run 15 the partition's whole sign-off ran again on the layout of run 14, which the
flow rebuilds byte for byte at this commit: ``signoff run signoff/cpri_port.toml -j 4 --record`` at
commit f02cc32, from a separate checkout (1 h 10 min).

::

    PASS  mutants      2 of 2 items passed, 4171 s
    SIGNOFF PASS cpri_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 18
   * - Mutants, all / control
     - 24 of 30 (80%) / 90%
     - 26 of 30 (86.7%) / 90%
   * - Line and branch coverage
     - 98.3% / 95.6%
     - 98.3% / 95.7%
   * - Setup at SS / hold at FF
     - +202.5 / +15.0 ps
     - +202.5 / +15.0 ps
   * - Power, IR drop
     - 42.1 mW, 0.57%
     - 42.1 mW, 0.57%
   * - Die, utilization
     - 105.8 x 147.2 um, 56.0%
     - the same

The four survivors are those of run 15: the transmit FIFO's full guard (the FIFO cannot fill at the
specified clock rates), delay capture's span bit 17 (a far end 291 radio frames behind), the reset
value of ``cwrx_data`` (never reaches a pin) and a mutant proved equal to the RTL. This run is the
partition's whole run that the top's levels check reads.
