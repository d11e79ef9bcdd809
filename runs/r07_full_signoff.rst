Full sign-off at both levels
============================

Run: ``signoff run signoff/ksf_bank.toml -j 4 --record`` and ``signoff run signoff/kestrel_sf.toml -j 8 --record`` side by side, on the layouts of commit 861085f (the RTL of 8b5eac1). The bank took 40 minutes, the top 52, most of it in the top's DRC.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ksf_bank``
     - ``kestrel_sf``
   * - verdict
     - FAIL: mutants
     - FAIL: electrical, ir, levels
   * - checks passed
     - 26
     - 26
   * - setup slack (worst mode and corner)
     - +74.1 ps
     - +7.4 ps
   * - hold slack
     - +12.8 ps
     - +7.3 ps
   * - clock latency, skew
     - 183 ps, 21 ps
     - 416 ps, 37 ps
   * - clock slew at typical
     - 26 ps
     - 28 ps
   * - power at the workload (estimate)
     - 31.1 mW
     - 32.6 mW
   * - static drop
     - 0.37% (limit 1%)
     - 3.28% (limit 2%)
   * - router and DRC violations
     - 0, 0
     - 0, 0

The bank passed bench, coverage, gate simulation, equivalence, RTL, crossings, structure, timing, DRC, LVS, power and IR drop. Its mutant draw, over the bank's own modules, caught 22 of 30:

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   note: survivor 17 (all): rtl/bank/ksf_bank.sv:679: 'vic_room <= ...' stuck at 1, in the logic of vic_room
   note: survivor 18 (all): rtl/bank/ksf_bank.sv:229: 'spill_sets[i] == set' inverted, in the logic of iq_ready

The survivors sit in counters and room flags that only a saturated victim queue or spill table reaches, and in idle SRAM enables. They need directed tests; the design stays as it is.

The top's failures:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew20173/A 0.3457 ns (at most 0.32)
   fail drop/VDD: 3.2051 % (at most 2), 22.4 mV at u_bi_queue.u_queue.u_ram (401.355, 36.048)
   fail ksf_bank: no run of its own has judged this GDS

The slew misses are the test-reset net of ``r06_top_crossings_eco.rst``. The drop is worst at the register file in the east column, where the grid and the die's feed points have had no design yet. The levels check follows from the bank's verdict.

Figures of both runs stand in ``runs/signoff.csv``.
