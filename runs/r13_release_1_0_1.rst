Release 1.0.1
=============

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit cd08bc1 (release 1.0.1) with an empty ``build/``. The clone sat beside the working tree, so the lock was compared. The make rebuilt both revisions at both levels to GDS and views, ran the four sign-offs under the release bars (the two banks side by side, then the two tops, 6 cores each), then ``make checks`` and ``make checks-eco``. It took 179 minutes and exited with status 0. ``make handoff`` in the same clone then filled the four hand-off folders (12 files each, every record ``PASS`` (release), no pending row).

The RTL, the constraints and the layout scripts are those of release 1.0. The bench gained one case, ``victim_queue_room``, and shorter waits, and the reference port traces were made again from the frozen RTL with that bench (``make traces``).

The victim-request queue
------------------------

Mutants 17 and 27 of the bank's draw change the room flag that lets a new operation issue while the victim-request queue holds 3 or fewer requests. Mutant 17 holds it at 1. Mutant 27 computes it as if a request were posted in every cycle, so that issue stops at 3 queued requests instead of 4. Both survived every earlier draw, because the victim bank took each bank's requests within a few cycles in every run and the queue never held more than 5.

``victim_queue_room``, at the end of ``test=bi_queue,seed=5``, withholds credits from a core reset on. Every bank fills sets 20 to 27 (banks 0 and 1 also 28 to 31) with 10 lines, so that both victim ways are valid. Each bank then sends three allocations that spill and evict, and five allocations whose partial tag matches a victim way but whose tag misses there. The five issue while five spill tags are free, go to the victim bank, return as misses and all spill, so each bank ends with eight unresolved evicting spills. Bank 0 comes last, while bank 1 sends RELEASEs of victim lines from chiplet 7 that rewrite rows of victim bank 0 and change nothing, so that the back-invalidation queue holds 31 words before bank 0's last spill reaches the victim bank. That spill then waits for the link at the head of victim bank 0. Four victim lookups of bank 0 follow, one in the victim bank's queue and three in the bank's, and a main hit of bank 0 after them must be answered within ten edges while the lookups stay unanswered. Credits then return and every back-invalidation is compared with the 32 predicted evictions.

.. code-block:: text

   mutant 27, ksf_bank:     caught by test=bi_queue,seed=5
     BENCH FAIL: victim_queue_room: main hit not answered within ten edges beside three queued victim requests (edge 18094, bi_queue)
   mutant 27, ksf_bank-eco: caught by test=bi_queue,seed=5 (edge 18112)
   mutant 17, both:         survived

Mutant 17 stays. Its queue can overflow only if a bank posts more than 8 requests that the victim bank does not take, and the specification's Buffers paragraph now gives the bound that traffic from the ports meets without the flag. A victim lookup or walk read keeps its in-flight entry until its result returns, so at most five are queued. A spill holds a spill tag until resolved. The victim bank stops taking a bank's requests for more than a few cycles only when a spill at its head meets more than 30 held words, and every held word is an unresolved evicting spill, at most 8 for each bank, so the stopped bank has at least 7 of its words held and no other spill of it in its queue. In ``victim_queue_room`` this gives the deepest queue that the bench reaches, 3 requests behind the stopped spill. Otherwise the victim bank serves each of its banks at least every fifth cycle. This is an argument from the RTL and a measurement, not a proof.

``make victim-queue-depth`` builds the bench with a probe (``tests/traces/ksf_victim_queue_probe.sv``) on the RTL and on the RTL with either mutant (``tests/cases/bad_rtl/victim_room_held.patch`` and ``victim_room_early.patch``), runs the twelve runs of each and prints the deepest queue of any bank after its first reset:

.. code-block:: text

   rtl test_bi_queue_seed_5 peak 3: PASS
   rtl test_eviction_order_seed_6 peak 1: PASS
   rtl test_latency_seed_2 peak 1: PASS
   rtl test_random_seed_10 peak 1: PASS
   rtl test_random_seed_3 peak 1: PASS
   rtl test_replacement_seed_11 peak 4: PASS
   rtl test_reset_apb_seed_8 peak 1: PASS
   rtl test_reset_both_seed_9_verilator_rand_reset_2_verilator_seed_9 peak 1: PASS
   rtl test_reset_core_seed_7 peak 1: PASS
   rtl test_spill_hold_seed_12 peak 1: PASS
   rtl test_walk_seed_4 peak 1: PASS
   rtl test_workload_seed_1 peak 3: PASS
   held test_bi_queue_seed_5 peak 3: PASS
   held test_eviction_order_seed_6 peak 1: PASS
   held test_latency_seed_2 peak 1: PASS
   held test_random_seed_10 peak 1: PASS
   held test_random_seed_3 peak 1: PASS
   held test_replacement_seed_11 peak 5: PASS
   held test_reset_apb_seed_8 peak 1: PASS
   held test_reset_both_seed_9_verilator_rand_reset_2_verilator_seed_9 peak 1: PASS
   held test_reset_core_seed_7 peak 1: PASS
   held test_spill_hold_seed_12 peak 1: PASS
   held test_walk_seed_4 peak 1: PASS
   held test_workload_seed_1 peak 3: PASS
   early test_bi_queue_seed_5 peak none: BENCH FAIL: victim_queue_room: main hit not answered within ten edges beside three queued victim requests (edge 18094, bi_queue)
   early test_eviction_order_seed_6 peak 1: PASS
   early test_latency_seed_2 peak 1: PASS
   early test_random_seed_10 peak 1: PASS
   early test_random_seed_3 peak 1: PASS
   early test_replacement_seed_11 peak 4: PASS
   early test_reset_apb_seed_8 peak 1: PASS
   early test_reset_both_seed_9_verilator_rand_reset_2_verilator_seed_9 peak 1: PASS
   early test_reset_core_seed_7 peak 1: PASS
   early test_spill_hold_seed_12 peak 1: PASS
   early test_walk_seed_4 peak 1: PASS
   early test_workload_seed_1 peak 3: PASS

Bench time
----------

The waits that were cut end in idle cycles. ``fill_set`` and ``find_victims`` can skip the 64 quiet edges after fills that make no back-invalidation, a new ``wait_settled`` waits for the answers and a count of predicted words instead, and the handshake reset cases read and write the staged masks during waits that they already make. Every case, check and FIGURE line stays, and every case still ends with ``wait_quiet`` before it counts words. Simulated time is the run's final cycle count. Wall time is each run's own walltime from the sign-off bench logs of the tops, under the load of the other sign-off, in the release 1.0 run (c84d096) and in this one.

.. list-table::
   :header-rows: 1

   * - run (before / after)
     - A, simulated us
     - A, wall s
     - B, simulated us
     - B, wall s
   * - ``test=bi_queue,seed=5``
     - 20.7 / 22.8
     - 1.15 / 1.05
     - 20.7 / 22.9
     - 1.50 / 1.16
   * - ``test=eviction_order,seed=6``
     - 17.7 / 15.7
     - 0.88 / 1.14
     - 42.4 / 26.1
     - 2.78 / 1.74
   * - ``test=latency,seed=2``
     - 9.1 / 4.4
     - 0.51 / 0.31
     - 17.5 / 10.5
     - 0.70 / 0.61
   * - ``test=random,seed=10``
     - 13.0 / 13.0
     - 1.00 / 0.81
     - 13.0 / 13.0
     - 1.17 / 0.76
   * - ``test=random,seed=3``
     - 13.0 / 13.0
     - 1.08 / 0.60
     - 13.0 / 13.0
     - 0.99 / 0.64
   * - ``test=replacement,seed=11``
     - 25.7 / 25.7
     - 1.75 / 1.84
     - 22.9 / 22.8
     - 1.27 / 1.20
   * - ``test=reset_apb,seed=8``
     - 38.6 / 36.6
     - 2.83 / 2.39
     - 38.6 / 36.7
     - 1.98 / 2.64
   * - ``test=reset_both,seed=9``
     - 80.4 / 76.5
     - 4.29 / 5.21
     - 80.3 / 76.4
     - 3.60 / 4.10
   * - ``test=reset_core,seed=7``
     - 117.5 / 106.8
     - 4.99 / 5.54
     - 117.3 / 106.6
     - 8.37 / 5.18
   * - ``test=spill_hold,seed=12``
     - 48.0 / 47.2
     - 2.48 / 2.87
     - 48.7 / 47.9
     - 2.56 / 1.96
   * - ``test=walk,seed=4``
     - 72.2 / 71.1
     - 3.71 / 3.90
     - 95.5 / 94.7
     - 5.35 / 4.22
   * - ``test=workload,seed=1``
     - 54.2 / 54.2
     - 5.93 / 4.57
     - 50.2 / 50.2
     - 4.39 / 3.60
   * - all twelve
     - 510.1 / 487.1
     - 30.6 / 30.2
     - 560.3 / 520.6
     - 34.6 / 27.8

The sum stays over 30 s in two of the four configurations (``kestrel_sf`` 30.2 s, ``ksf_bank-eco`` 32.4 s) and under it in the other two (``ksf_bank`` 26.6 s, ``kestrel_sf-eco`` 27.8 s), so the target of 30 s under load is not met. The same builds vary by up to 3 s between configurations of one run, which is more than the cut. The slow runs spend their time on waits that the design sets: the commit and status handshakes of the reset runs need a core reset of 64 cycles, the array clear of 260 cycles and a status round trip of 16 ``apb_clk`` cycles in each case, and the walk run's 15 walks advance a set in about 11.5 cycles.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kestrel_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kestrel_sf-eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``ksf_bank``
     - ``ksf_bank-eco``
     - ``kestrel_sf``
     - ``kestrel_sf-eco``
   * - setup slack
     - +124.5 ps
     - +42.7 ps
     - +14.8 ps
     - +14.8 ps
   * - hold slack
     - +9.2 ps
     - +9.7 ps
     - +13.8 ps
     - +13.8 ps
   * - static IR drop
     - 0.55%
     - 0.55%
     - 1.06%
     - 1.06%
   * - power (estimate)
     - 31.1 mW
     - 31.2 mW
     - 156.9 mW
     - 157.0 mW
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.0%, 98.6%
     - 99.0%, 98.6%
   * - mutants, all and control, release 1.0
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - mutants, all and control, release 1.0.1
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bench, twelve runs' wall time under load
     - 26.6 s
     - 32.4 s
     - 30.2 s
     - 27.8 s

Each ``report.json`` has ``release`` true and nothing in ``not_run``, and the record check passed in all four (22 items at the banks, 23 at the tops) against the record of release 1.0, so no new record was written. The layouts came out byte for byte equal to those of the release 1.0 run (SHA-256 of the bank's final DEF, GDS and FF view, the top's final DEF and GDS, and revision B's bank and top DEFs).

Own checks
----------

``make checks`` passed: X after reset (897 core and 110 APB samples), scan shift through the 8 chains of the bank (longest 710 flops, 512 bits) and the 41 of the top (longest 785, 5,312 bits), SLVT 3.4% and 5.5%, channels of 8.37 um and the bank's starting utilization of 0.540, port traces equal to the reference traces in all twelve runs, equivalence of the bank's synthesized and placed netlists, flat timing (func SS setup +27.4 ps and hold +34.5 ps, FF hold +4.9 ps, insertion 453.3 ps, skew 53.8 ps), the issue loop at 124.1 ps against the 80 ps reserve, and the feed points. Each bad case failed as it must (SLVT 66.7%, a 20 um channel, the altered RTL's traces and equivalence, the bad feed points).

``make checks-eco`` passed: eco-scan (8 chains, 539 bits), eco-eq, X after reset, SLVT, floorplan, flat timing (func SS setup +24.5 ps, FF hold +5.0 ps, skew 53.2 ps), the issue loop at 24.5 ps in one cycle, ``check-traces-eco`` and ``check-top-eco``.

Left open
---------

- Mutant 17 of the bank's draw, in both revisions, for the reason above.
- Survivors 0, 9 and 108 (109 in revision B) of the bank's draw, read in the RTL as invisible at the ports and not proved.
- The bench's 30 s under load, at 30.2 s and 32.4 s in two configurations.
