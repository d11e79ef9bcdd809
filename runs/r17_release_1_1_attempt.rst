Release 1.1, first clean run
============================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` in a fresh clone of commit 0d906c6 with an empty ``build/``, started at 10:17 and ended by make at 12:58 with exit status 2. A first start at commit 40d2c78 had stopped in the top's tree stage on a misnamed method in the restitch's clean-up (fixed in 0d906c6). The clone was brought to commit dd4556e during the run, which changes only the pending list and ``scripts/cell_goals.py``. Neither is an input of a layout stage.

The bank
--------

The bank's layout came out byte-equal to bank run 9 of the working tree (``runs/r15_bank_recovery.rst``): 18,187 cells of its own, 627 setup repair, 253 hold buffers and 445 repeaters, and a final flow figure of +54.3 ps setup and +12.5 ps hold. Revision B was made by ``make eco-synth eco-layout`` in the same clone:

.. code-block:: text

   eco: 163 cells and 5 flops added
   eco: chains of 716, 712, 705, 711, 718, 706, 705, 707 flops
   eco: against the start, 168 cells added, 1 removed, 0 resized, 0 moved
   eco timing shift FF: setup 3425.84, hold 12.39

``signoff run signoff/ksf_bank.toml --record`` in the clone, without the release bars, gave ``SIGNOFF PASS ksf_bank: 28 passed``:

.. code-block:: text

   placed_cells 18187 (at most 18800)    power_mw 27.567 (at most 30.4)
   setup_slack_func_SS_ns 0.060878       hold_slack_func_FF_ns 0.012687
   ir_drop_pct 0.3276                    clock_skew_ns 0.0183
   mutants: 28 of 30 caught (2 others proved equivalent, 1 set aside); control: 19 of 20 caught
   lines 99.59%, branches 99.52%

Its power by group is 24.23 mW in the SRAMs (16.00 fixed, 8.23 from Liberty), 1.52 mW sequential, 1.08 mW combinational and 0.73 mW clock, against 27.62, 1.46, 1.28 and 0.76 mW in release 1.0.1.

By cell kind (``power/instances.tsv``), from release 1.0.1 to this run: hold buffers 0.22 to 0.01 mW, setup repair 0.22 to 0.11 mW, clock tree buffers 0.71 to 0.63 mW, registers 1.46 to 1.52 mW, clock gates 0.05 to 0.11 mW (the five SRAM gates) and repeaters 0.00 to 0.11 mW.

Revision B's configuration first failed ``frozen``, because its exceptions still named the fifteen gates that the ECO removed from the old base (``fail placement: 1 changes: _18494_ (removed)``). With the exceptions updated to the one gate that the ECO removes here, ``signoff run signoff/ksf_bank-eco.toml --record`` gave ``SIGNOFF PASS ksf_bank-eco: 29 passed``: 18,354 placed cells, 168 added and none moved, setup +43.6 ps, hold +12.5 ps, 27.67 mW, static drop 0.33%, and 28 of 30 and 19 of 20 mutants caught. ``make check-issue-loop check-issue-loop-eco`` in the clone read:

.. code-block:: text

   issue loop: worst path lane1_valid -> u_input_queue.free[3]$_SDFF_PP0_/D, setup slack 115.1 ps, reserve 80 ps
   issue loop: worst path flight_set[38]$_DFFE_PP_/QN -> slot_op[31]$_DFF_P_/D, setup slack 25.0 ps, reserve 0 ps

Both sign-offs wrote their figures to ``runs/signoff.csv``.

A sign-off run with ``--release --record`` together is refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the record must be written by a run of its own before the release run. Both banks were then signed off with ``--record`` alone in the same clone (below).

The top
-------

The top's layout failed in its final stage. Extraction found the routed database shorted and kept no parasitics:

.. code-block:: text

   [WARNING RCX-0572] Net net20026 touches metal of another net.
   [ERROR RCX-0577] 26 faults of the layout; no parasitics are kept.

The route stage had met the global router's estimate only at -226.5 ps (TNS -4,498.7 ps, against -145.8 ps in T1 of ``runs/r16_top_recovery.rst``), and its repair at global route added 3,118 buffers (``RSZ-0094 Found 562 endpoints with setup violations``). The routed repair of the route and ECO stages then needed 39 detailed routes in the ECO stage alone (9 in release 1.0.1), in the south strip's crowded band near (270, 19) um, where the global router reported up to 281% of the capacity in its last rounds. The layout differs from T1 only by the bank's views, which changed with bank runs 8 and 9, so the top's result is that sensitive to the bank's boundary timing.

.. list-table:: The top after its ECO stage, cells of its own
   :header-rows: 1

   * - class
     - 1.0.1
     - T1
     - this run
   * - setup repair
     - 3,604
     - 3,946
     - 5,906
   * - hold buffers
     - 3,980
     - 1,445
     - 1,528
   * - repeaters
     - 2,046
     - 1,969
     - 1,149
   * - own cells
     - 35,196
     - 32,706
     - 34,333

Not run in this clone: the top's views, revision B's top, the sign-off of both tops, ``make checks``, ``make checks-eco`` and ``make handoff``. Release 1.1 is therefore not marked, and release 1.0.1 stays the signed-off release.
