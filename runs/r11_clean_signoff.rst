Sign-off from a clean checkout
==============================

Runs: ``make signoff THREADS=8`` in a fresh clone of commit db107e8 with an empty ``build/``, then, in the same clone at commit 43bdeae, ``make views-eco``, ``signoff run signoff/ksf_bank-eco.toml -j 11``, ``signoff run signoff/kestrel_sf-eco.toml -j 11``, ``make checks`` and ``make checks-eco``. The clone sat beside the working tree, so the lock was compared.

First run
---------

The flow rebuilt both levels of revision A to GDS and views, and the bank's synthesized netlist, final DEF and FF timing view came out byte for byte equal to the working tree's, which the sign-off of runs r08 had read. Both sign-offs of revision A passed again with equal figures. The whole run took 174 minutes.

.. code-block:: text

   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kestrel_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL kestrel_sf-eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...
           error run: files.def: there is no file build/eco/flow/kestrel_sf/final.def

It found three faults:

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix
   * - ``kestrel_sf-eco`` had no layout
     - ``make signoff`` built revision B's top GDS but not the copy of its DEF, which only ``make handoff`` made
     - ``make views-eco`` builds every view of revision B, the top's DEF and timing views included, and ``make`` runs it
   * - the ECO's edits differed from the working tree's
     - ``scripts/eco_patch.py`` chose between equal nets in the order of Python's string hashes, which change with every process (``net1170`` in place of ``_07601_``, a buffered copy of the same signal)
     - the script runs with a fixed hash seed. Two runs with different seeds in the environment now give equal edits
   * - ``make checks`` stopped at the trace check
     - the bench's build beside the four sign-off runs passed its 15-minute time-out
     - the limit is 40 minutes. A time-out is still a failure

The sign-off of ``kestrel_sf-eco`` in the working tree with the start changed to revision A's netlist passed in the meantime (30 checks, recorded in ``runs/signoff.csv``). Since revision B's top DEF equals revision A's, signoff refuses it as a start (``frozen.start is the final layout itself``), so ``[frozen]`` compares ports, netlist and clock tree with revision A's final netlist, and ``make check-top-eco`` shows that the two DEFs are equal (its bad copy, with one cell moved, fails).

Second run, revision B
----------------------

With the fixed seed the patch again adds 159 cells and 5 flops and removes 15, and equivalence holds. The layout differs from the one of runs r10, so its figures are these:

.. list-table::
   :header-rows: 1

   * - figure
     - runs r10 (working tree)
     - this run
   * - ``ksf_bank-eco`` setup at SS
     - +36.1 ps
     - +42.7 ps
   * - ``ksf_bank-eco`` hold at FF
     - +9.7 ps
     - +9.7 ps
   * - cells added, removed, moved
     - 164, 15, 0
     - 164, 15, 0
   * - issue loop at SS
     - 18.5 ps
     - 24.5 ps (``flight_set[24]`` to ``u_input_queue.head[19]``)
   * - flat func SS setup, FF hold
     - +18.5 ps, +5.0 ps
     - +24.5 ps, +5.0 ps
   * - power
     - 31.2 mW
     - 31.15 mW

.. code-block:: text

   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 98 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS kestrel_sf-eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compares with ``runs/signoff.csv``, written from the working tree's runs, and allows 2%. It passed in both runs. Revision B's top timed with the new bank views gave +14.8 ps setup and +13.8 ps hold, IR drop 1.06%, 157.0 mW, coverage 99.0% of lines and 98.6% of branches, and mutants 30 of 30 and 19 of 20 (survivor 108, an inverted ``result_answer && flight_valid[e]`` in revision B's ``result_forward``). That survivor has no directed test yet, and whether it shows at the ports was not worked out. The bank's survivors are the four of revision A and one control mutant (109) of the replay queue's clock-gate enable.

Own checks and hand-off
-----------------------

``make checks`` on revision A passed (exit 0): X after reset (897 core and 110 APB samples), scan shift through 8 and 41 chains, SLVT, channels, traces, equivalence, flat timing, issue loop (124.1 ps against the 80 ps reserve) and feed points, each bad case failing as it must. ``make checks-eco`` passed eco-scan, eco-eq, X, SLVT (3.4%), floorplan, flat timing in both modes (29,559 of 29,559 clock pins with an arrival) the issue loop, the trace comparison of revision B against the base, and the comparison of revision B's top DEF with revision A's.

``make handoff`` then built all four folders under ``build/handoff/``, each with its sign-off verdict (PASS) and no pending rows.

Not run
-------

``signoff run --release`` ran on the two banks in the same clone at commit 22abd95 and gave ``SIGNOFF PASS ksf_bank: 29 passed`` and ``SIGNOFF PASS ksf_bank-eco: 30 passed``. It was not run on the two tops, and a second full ``make signoff`` from an empty ``build/`` at the last commit was not run. CI's flow jobs (``make -j 3 ci-flow ci-early``) passed in a fresh clone at commit 43bdeae in 4 minutes 51 seconds; the full ``make ci`` was not timed here.
