Run 20: the top's function checks with the final testbench
=========================================================

The top's bench, coverage and mutation draw ran at commit a5e4214, with the tests of run 15 for the
bank write queue and the dry transmit context: ``signoff run signoff/cpri_engine.toml -j 3 --only
lock,design,bench,coverage,mutants`` from a separate checkout (33 min)::

    PASS  bench        20 of 20 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 1978 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 20
   * - Mutants, all / control
     - 25 of 30 (83.3%)
     - 27 of 30 (90%) / 15 of 20 (75%)
   * - Line and branch coverage
     -
     - 98.8% / 96.6%
   * - ``axis_busy_pct``
     - 69.12
     - 69.12

The three survivors are those that run 15 explains: the vendor queue's full compare (proved equal to
the RTL), a reset synchronizer's test bypass, which shows only with ``test_mode`` at 1, and the
packer's map enable, which shows only on the idle pins of the map RAM. Gate-level simulation of the
top ran in run 19 with the testbench of commit 6e78b85; it was not repeated with this one.
