Back-invalidation address mend
==============================

Runs: the bench on the RTL of release 1.1 and on the mended RTL, both revisions; both levels of both revisions laid out from an empty ``build/`` in the working tree at commit babbe31 (THREADS=8); ``signoff run`` of all four configurations, first in a clone of babbe31 with the bench of release 1.1, then with ``--record`` in the working tree at commit acfc025; ``make checks`` and ``make checks-eco`` in the clone; ``make check-traces`` at commit e4e7b31.

What failed
-----------

Release 1.1 rebuilt an evicted victim line's address bits 9:8 with the new walk's bank masks when the spill that evicted it was posted in the few cycles around the core's taking of a walk commit. The line's set had not been walked, so the back-invalidation named another line, and the chiplets that held the evicted one were never invalidated. The bench had no case there. The walk run now ends with one: a bank set of 160 or above is filled with ten ``READ_SHARED`` lines, new bank masks that move the line in victim way 0 are committed, and a ``READ_EXCL`` of an eleventh line of the set is accepted at each ``clk`` edge from 10 before to 6 after the one at which the ``CTRL`` write's access phase completes, once with no walk since both resets and once after a walk. On the RTL of release 1.1 (commit b26f5aa) 10 of the 34 cases give a wrong word, at offsets -5 to -1 in both variants, in revision A and in revision B:

.. code-block:: text

   miss at walk_commit_spill no walk offset -5: back-invalidation 1190b9d4 presence 01 state 1, expected 1190bbd4 presence 01 state 1
   miss at walk_commit_spill no walk offset -5: back-invalidation 8000809190b9d4: line 1190b9d4 is not tracked
   miss at walk_commit_spill after a walk offset -1: back-invalidation 09c568e7 presence 01 state 1, expected 09c56ae7 presence 01 state 1
   walk_commit_spill: 34 cases, 20 misses
   BENCH FAIL: 20 misses in walk_commit_spill, first walk_commit_spill no walk offset -5: ...

Each case measures the edge at which the ``CTRL`` write completed and the edge at which the ``READ_EXCL`` was accepted, and fails when the offset is not the one intended (a trial at -18 stopped with ``accepted at edge -14``). In a scratch variant whose eleventh line had X's address bits 19:10, the window moved to offsets -13 to -9; that variant is not in the bench.

Cause and fix
-------------

The bank formed each spill's mask select when it posted the spill, and the victim bank read it when it merged the spill. The select read 1 from reset until the bank's first walk command and after every walk, so a spill posted before the route stage took a commit and merged after it, or posted after the commit and before the bank's first walk command, took the new masks.

The victim bank now chooses the masks as it merges the spill (commit babbe31): the new masks while a walk runs and the spill's set lies below the walk pointer, or equals it and the spilling bank has finished the set (``walk_set_done``, the route stage's ``walk_done_seen`` while no walk command is pending), and the old masks otherwise. A walk command is not issued while its set has an unresolved spill of its bank, so every spill merged for a set that its bank has walked was posted after that walk. The bank is unchanged, and its mask-select bit is no longer read at the top, where synthesis drops its queue flops. With the mend, all 34 cases pass in both revisions, and the walk run takes 4.1 s of wall time in the sign-off bench (all twelve runs 13.9 s).

A thirteenth bench run was tried first and failed sign-off's design check (``fail bench/runs: 13 runs (at most 12)``), so the cases went into the walk run, after its walk cases. The port traces end where the bench raises ``trace_end`` before them (``tests/traces/ksf_port_trace.sv``), and the comparison accepts a run that goes on past its trace only when it is listed (``TRACE_BEYOND``). Both guards fail on a bad input: without the list, ``FAIL test_walk_seed_4: the bench goes on past the trace's end``; with ``test_latency_seed_2`` listed as well, ``FAIL test_latency_seed_2: listed as going on past the trace's end, but does not``.

Traces
------

``make check-traces`` at commit e4e7b31 passed. All twelve runs are equal to the reference traces of the frozen RTL in every window, and the walk run's traced part ends at the reference's last cycle:

.. code-block:: text

   test_walk_seed_4: 16 windows equal, clk 56881 apb_clk 7110, then clk 77138 apb_clk 9642 not traced, the bench or the trace harness changed since the reference
   test_reset_both_seed_9_verilator_rand_reset_2_verilator_seed_9: 17 windows equal, clk 61187 apb_clk 7648, the bench or the trace harness changed since the reference
   PASS traces

The first verified RTL was not run again. Since the mended RTL equals the frozen RTL's reference traces in every traced window of the twelve runs, the comparison of ``runs/r09_traces.rst`` stands: 8 of 12 runs equal the first verified RTL's traces, and the other 4 differ because the frozen RTL decides a mask commit one ``clk`` cycle later. The cases after ``trace_end`` have no trace of either RTL; the first verified RTL has the same mask select as release 1.1.

Layouts
-------

The machine started with an empty ``build/``. Both levels were laid out from synthesis (``make views THREADS=8``, then ``make views-eco``): the bank in 57 s, the top in 6 min 55 s, revision B in 2 min 44 s. The bank's RTL and flow are unchanged, and its figures in sign-off equal those of release 1.1 in every recorded item (18,489 cells, 3,511.4 um2, setup +75.2 ps, hold +15.3 ps, 27.58 mW), as do revision B's (18,712 cells, +41.7 ps, 27.69 mW); revision B's ECO again adds 172 cells and 5 flops and removes 10.

The top was laid out again on the mended RTL. Synthesis gave 25,008 cells (24,903 in release 1.1). The repair on the global routes started 65.0 ps short (``u_bank3/clk`` to ``scan_out[24]``, against 275.5 ps at ``u_bank0/lane0_valid`` in release 1.1) and added 1,086 buffers, the global routes peaked at 136% near (272.5, 22.8) um, and detailed routing left no marker, so the mend stage ran no round.

.. list-table:: The top, release 1.1 against the mended RTL
   :header-rows: 1

   * - figure
     - release 1.1
     - babbe31
   * - own placed cells
     - 35,075
     - 32,304
   * - setup repair
     - 7,059
     - 3,623
   * - hold buffers
     - 1,773
     - 1,282
   * - repeaters
     - 1,135
     - 1,799
   * - slice placed cells
     - 109,031
     - 106,260
   * - setup at SS, sign-off
     - +18.6 ps
     - +40.3 ps
   * - hold at FF, sign-off
     - +14.2 ps
     - +12.4 ps
   * - power at the workload, with the banks
     - 142.69 mW
     - 142.34 mW
   * - flat func SS setup, FF hold; shift FF hold
     - +24.6, +15.4 ps; +10.7 ps
     - +36.7, +15.2 ps; +5.7 ps
   * - insertion delay and skew, flat, SS
     - 461.8 ps, 72.6 ps
     - 444.0 ps, 37.2 ps
   * - static drop, ``VDD``, ``VSS``
     - 1.06%, 1.01%
     - 1.06%, 1.01%

Revision B's top has the same layout, with revision B's banks: setup +46.4 ps, hold +12.4 ps, 142.70 mW, flat func SS setup +25.9 ps.

The top's own cells stay over the goal of 31,500 and its repeaters over 1,000, and both stay listed in ``signoff/pending`` with the new figures. The slice's 106,260 cells meet the goal of 107,000, so its row was removed. Of the repeaters, 1,758 are slew buffers on the long nets between the east column, the south strip and the banks.

Sign-off
--------

In the clone, with the bench of release 1.1, ``ksf_bank`` and ``ksf_bank-eco`` gave SIGNOFF PASS (lock not applicable there, having no locked files beside it), and both tops passed every check but ``record`` (the top's cell area moved from 5,457.9 to 5,271.0 um2, and revision B's setup slack from +18.6 to +46.4 ps) and, for ``kestrel_sf``, the open goal of its own cells. ``make checks`` and ``make checks-eco`` passed there.

Record
------

``signoff run --record`` in the working tree at commit acfc025, the two banks side by side and then the two tops, with the bench of commit a325c58 (``-j 6``):

.. code-block:: text

   SIGNOFF PASS ksf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ksf_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN kestrel_sf (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kestrel_sf-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The banks' recorded figures did not move. The tops' cell area, slacks, power, synthesized cells, timed endpoints and wire length moved and were recorded. Mutants: 28 of 30 and 18 of 20 in the bank in both revisions, 30 of 30 and 20 of 20 in the top. Mutant 94 of the bank's control draw (``walk_start`` stuck at 0 in the logic of ``walked_set``), caught in release 1.1, now survives: ``walked_set`` forms only the bank's mask-select bit, which the top no longer reads, so no port of the slice shows it. Coverage: bank 99.6% of lines and 99.5% of branches, top 99.0% and 98.6%. The twelve runs took 10.4 to 12.8 s of wall time summed, with the two record runs of a pair side by side.

``make check-traces-eco`` at commit acfc025 passed (``PASS traces explained``): every run's first change in revision B comes from a ``LOOKUP`` issued under the new rule.

The clean build
---------------

A fresh clone of commit 4d5fe53 with an empty ``build/`` ran ``make signoff THREADS=8`` from 12:06 to 13:10 (63 min 44 s), with ``.ci/run`` in another fresh clone beside it for its first 3 minutes. Every final DEF, netlist, parasitics file and GDS of both revisions at both levels, and the bank's views, are byte-equal to the working tree's. The sign-off runs, without the release bars:

.. code-block:: text

   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN kestrel_sf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kestrel_sf-eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in all four, so the recorded figures hold. ``make checks`` (scan shift, flat timing, issue loop, SLVT, channels, traces, equivalence, feed points, cell goals) and ``make checks-eco`` (all nine) passed, the make exited 0, and ``make handoff`` filled the four folders (``handoff build/handoff/B/kestrel_sf: sign-off PASS, 0 pending rows``). ``.ci/run`` passed in 2 min 57 s with an empty ``HOME``.

Not done: no run with the release bars, under which ``kestrel_sf`` fails on its open goal, so no release was marked.
