Release 1.0
===========

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit c84d096 (release 1.0) with an empty ``build/``. The clone sat beside the working tree, so the lock was compared. The make rebuilt both revisions at both levels to GDS and views, ran the four sign-offs under the release bars (the two banks side by side, then the two tops, 6 cores each), then ``make checks`` and ``make checks-eco``.

Before this run, ``signoff run --release`` on the two tops in the clean clone of the run record "Sign-off from a clean checkout", at commit 94d2f56 and before the walk case below, gave ``SIGNOFF PASS kestrel_sf: 30 passed`` and ``SIGNOFF PASS kestrel_sf-eco: 31 passed`` (control mutants 19 of 20, survivor 108).

Layout
------

The layouts took 29 minutes. Their results came out byte for byte equal to those of the clean clone of the run record "Sign-off from a clean checkout" (SHA-256 compared): the bank's synthesized netlist, final DEF and FF timing view and the top's final DEF and GDS of revision A; revision B's bank DEF, GDS and FF timing view and its top DEF, which equals revision A's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kestrel_sf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kestrel_sf-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` has ``release`` true and nothing in ``not_run``. The record check passed in all four (22 items at the banks, 23 at the tops).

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
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

``kestrel_sf-eco`` now catches every control mutant: the new walk case catches 108 (below), which had survived the draw of the earlier runs. Its coverage did not change (1,111 of 1,122 lines, 499 of 506 branches, as in the release run at commit 94d2f56 before the case).

The walk case of revision B
---------------------------

Mutant 108 of ``kestrel_sf-eco`` inverts ``result_answer && flight_valid[e]`` in entry 4's forwarding enable of ``u_bank1``. That entry then loads ``result_repl`` in every cycle in which its set is that of the wait-queue head and no victim hit of this bank arrives. For a ``LOOKUP`` the entry's own result overwrites the victim fields, so the earlier cases could not see it. A walk read returns no victim way: if entry 4 waits as a walk read while the shared result bus of victim bank 0 shows a lookup result, the walk writes that result's way into the set's victim LRU bit, and the next spill into the set evicts the wrong victim way.

``lookup_walk_victim_lru``, in ``test=walk,seed=4`` of revision B's bench, fills 80 sets in each of banks 0 and 1, keeps both banks busy with victim and main hits to 16 of those sets (two requests an edge) while the walk reads every set, then spills once into each of the 160 sets and compares every back-invalidation. Run alone on the bench builds of the earlier sign-off's mutant draw, with the case added:

.. code-block:: text

   RTL:        lookup_walk_victim_lru victim bank 0: 12000 lookups during the walk ... BENCH PASS
   mutant 108: BENCH FAIL: lookup_walk_victim_lru: back-invalidation 000c883f24614c was not expected (edge 76340, walk)

A version with one request an edge sent only 2,184 lookups during the walk, since the walk then ran faster, and mutant 108 survived it, so the case keeps two an edge. In this run's bench check, under the load of the other sign-off, revision B's twelve runs took 34.7 s together (the walk run 5.4 s) against the 40 s that the bench may take; revision A's took 30.6 s (walk 3.7 s) in the same run, and revision B's 28.9 s (walk 3.3 s) in the release run at commit 94d2f56, before the case. The margin to 40 s is now small, and it depends on the machine's load.

Own checks
----------

``make checks`` and ``make checks-eco`` passed in the same make, which ended with exit status 0 after 186 minutes in all. Each check's bad case failed as it should.

.. code-block:: text

   revision A
   flat func SS: hold wns 34.5 tns 0.0, setup wns 27.4 tns 0.0
   flat func SS: clock clk 29001 registers, insertion delay max 453.3 ps ..., min 399.4 ps, skew 53.8 ps
   flat func FF: hold wns 4.9 tns 0.0, setup wns 276.5 tns 0.0
   flat shift SS: hold wns 15.2 tns 0.0        flat shift FF: hold wns 10.2 tns 0.0
   build/flow/ksf_bank/final.v: 688 SLVT of 20432 standard cells, 3.4%
   build/flow/kestrel_sf/final.v: 1920 SLVT of 35196 standard cells, 5.5%
   issue loop: worst path lane1_valid -> u_input_queue.nonempty$_SDFF_PP0_/D, setup slack 124.1 ps, reserve 80 ps
   PASS traces
   revision B
   PASS scan chains of ksf_bank: 8 chains, longest 714 flops
   SCAN SHIFT PASS: 8 chains, 539 bits checked
   flat func SS: hold wns 35.3 tns 0.0, setup wns 24.5 tns 0.0  (29559 of 29559 clock pins, skew 53.2 ps)
   flat func FF: hold wns 5.0 tns 0.0, setup wns 276.6 tns 0.0
   build/eco/flow/ksf_bank/final.v: 692 SLVT of 20581 standard cells, 3.4%
   issue loop: worst path flight_set[24]$_DFFE_PP_/QN -> u_input_queue.head[19]$_DFF_P_/D, setup slack 24.5 ps, reserve 0 ps
   PASS check-traces-eco (every run's first change explained by a LOOKUP issued under the new rule)
   PASS check-top-eco

``make handoff`` in the same clone afterwards (21 s) filled the four hand-off folders, each with twelve files and a record that reads ``PASS <configuration> (release)`` and no pending row.

The bank's survivors
--------------------

The bank's draw (``ksf_bank`` and ``ksf_bank-eco``, both revisions alike) leaves five mutants. They were read in the RTL; none was simulated on its own, and no proof was run.

.. list-table::
   :header-rows: 1

   * - mutant
     - reading
   * - 0: ``u_rsp_buffer`` loads its head copy while empty without a push
     - The head copy is read only through ``rsp_data``'s select on ``rsp_buffer_nonempty``, and a push into an empty buffer loads it again. No port can see it.
   * - 9: the replacement SRAM's enable held high
     - Adds reads only, since every write (reset clear, write-back, return write) raises the enable anyway. The SRAM's output is captured only by the compare stage, whose clock gate opens the cycle after an issue. Every issue reads, apart from port-error requests, which write nothing. No port seen to change.
   * - 109 (control): the replay queue's entry 11 loads whenever the write pointer is 11
     - The entry at the write pointer is never read before the next push writes it: the head is a separate copy, and ``entry_after_head`` is used only when more than one entry is held. No port can see it.
   * - 17 and 27: the victim request queue's room flag held at 1
     - Not equivalent. The flag lets new operations issue only while every in-flight entry can still post one request to the 8-deep queue. Released spills leave their requests queued, so with the victim bank not taking requests and more than eight posted, the queue would overflow. Whether a case of the bench reaches that was not traced. No directed case was written; revision A's bench stays frozen, and such a case would go into revision B's bench.
