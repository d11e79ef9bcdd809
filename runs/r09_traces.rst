Port traces across RTL versions and revision B
==============================================

Runs: ``make traces TRACE_REFERENCE=HEAD``, ``make check-traces`` and ``make check-traces-eco``, and the trace recipe of ``make traces`` by hand on the RTL of 8b5eac1, of 010b564 and of two scratch variants, each run compared with ``scripts/explain_traces.py``. All used the bench and run list of commit a2a8144 at HEAD 2292bd0, with four threads at most. The port traces hash every port over windows of 4,096 cycles of its clock, and each run also keeps its full trace, so the first cycle of a difference can be found.

First verified RTL
------------------

Commit 010b564 is the first whose bench passed. It added the top RTL and the design description, without which no earlier commit can build the bench, and its message records all ten runs of that bench passing. Its own bench was run again in a scratch worktree of 010b564 (``signoff run signoff/kestrel_sf.toml --only bench -j 4``): 14 of 14 items passed in 48 s. The RTL of 010b564 (bank of 32304a7, top of 010b564) stayed unchanged until the freeze at 8b5eac1.

Frozen RTL against the first verified RTL
-----------------------------------------

Commit 8b5eac1 changed the top in two places. ``ksf_cfg_sync`` loads the staged masks once into ``commit_mask`` under a clock gate and registers ``commit_valid`` under the core reset, so a commit is decided one ``clk`` cycle later, and the route reads only ``commit_mask``. ``ksf_reset_ctrl`` passes the reset pin through a kept AND with ``scan_mode``, which is the same function while ``scan_mode`` is 0.

Under the current bench neither RTL gets past start-up. The bench expects ``apb_pready`` from the fourth ``apb_clk`` edge after ``apb_rst_n`` rises (the APB fix of e862a23), and both raise it at the second, so every run stops with ``BENCH FAIL: apb_pready not low during APB reset`` at ``clk`` edge 66 (50 in ``reset_both``). The two full traces are identical up to that point in all twelve runs (74 lines, 56 in ``reset_both``), so the current bench shows no difference between them.

To compare the two beyond start-up, e862a23's change to ``ksf_apb_regs.sv``, a file that 8b5eac1 did not touch, was applied to a copy of 010b564's RTL. The current RTL is 8b5eac1 with the same change, so the pair differs exactly by 8b5eac1. Eight runs are equal, and four differ.

.. list-table:: 010b564 with the APB fix, against the current RTL
   :header-rows: 1

   * - run
     - windows differing
     - first change
     - cause
   * - ``walk``
     - 17 of 17
     - ``clk`` 1650, ``req1_ready``
     - the one-cycle ready dip at a commit (CTRL write at ``apb_clk`` 205) comes a ``clk`` cycle later in the frozen RTL, and the later traffic follows the changed timing
   * - ``reset_apb``
     - 11
     - ``clk`` 1386, both ready flags
     - as in ``walk``, after the commit written at ``apb_clk`` 172
   * - ``spill_hold``
     - 2 (both ``apb_clk``)
     - ``apb_clk`` 4014, ``apb_prdata``
     - STATUS reads ``walk_set`` 0x1c in 010b564 and 0x1b in the frozen RTL, whose walk starts a cycle later. The core side is equal throughout.
   * - ``reset_core``
     - 16
     - ``apb_clk`` 4870, ``apb_prdata``
     - 010b564 fails the reset sweep of the commit handshake. A core reset in 15 of the 41 phases of a refused commit (phases 7 to 21) leaves the commit neither taken nor refused, where the frozen RTL flags the refusal (STATUS 0x10008 against 0x10000).

The ``reset_core`` case comes from the same change. In 010b564 ``commit_valid`` is formed from the synchronized request alone and the core reset does not clear it, while 8b5eac1 registers it under the core reset and decides on the captured masks a cycle later. The reset controller's change shows nowhere at the ports.

Frozen RTL against the current RTL
----------------------------------

Commit e862a23 changed only ``ksf_apb_regs.sv``: ``apb_pready`` is low until the APB registers leave reset, and a ``setup_seen`` flag drops an access whose setup phase came before a reset. Under the current bench every window of every run differs (124 windows), and each difference is the end of the frozen run at start-up described above. The traces are equal up to there, and the current RTL raises ``apb_pready`` two ``apb_clk`` edges later.

A scratch copy of the frozen RTL with only the ``apb_pready`` line of the fix separates the second part. Against the current RTL it differs in one run only.

.. list-table:: 8b5eac1 with the pready change alone, against the current RTL
   :header-rows: 1

   * - run
     - windows differing
     - first change
     - cause
   * - ``reset_apb``
     - 7
     - ``apb_clk`` 1388, ``apb_prdata``
     - a CTRL write set up at ``apb_clk`` 1334, in the APB reset that began at 1333, completes at 1341 once pready rises. Without ``setup_seen`` it commits the just-cleared masks, and ACTIVE0 then reads 0 instead of 0x110303. The bench counts 2 misses (``held commit, clean core`` and ``held commit, core with lines``).
   * - the other 11 runs
     - 0
     -
     -

Every difference between the frozen and the current RTL therefore comes from the APB fix: the pready timing ends every frozen run at start-up, and the held write is the only other change that any run shows.

Reference traces
----------------

The reference traces were made again from the current RTL (RTL of e862a23) under the bench of a2a8144. All twelve runs pass.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - ``apb_clk`` cycles
   * - ``workload``
     - 43,396
     - 5,424
   * - ``latency``
     - 7,303
     - 913
   * - ``random`` (seed 3)
     - 10,435
     - 1,304
   * - ``random`` (seed 10)
     - 10,387
     - 1,298
   * - ``walk``
     - 57,769
     - 7,221
   * - ``bi_queue``
     - 16,560
     - 2,070
   * - ``eviction_order``
     - 14,131
     - 1,766
   * - ``reset_core``
     - 93,979
     - 11,747
   * - ``reset_apb``
     - 30,843
     - 3,855
   * - ``reset_both``
     - 64,323
     - 8,040
   * - ``replacement``
     - 20,549
     - 2,568
   * - ``spill_hold``
     - 38,371
     - 4,796

``make check-traces`` then passed on the base, with all 124 windows of the twelve runs equal. Its bad case (``candidate_priority.patch``) still fails: seven runs stop with a bench failure and differ, and five stay equal.

Revision B against the base
---------------------------

``make check-traces-eco`` runs the base bench's twelve runs on the base RTL and on revision B's bank (``eco/rtl.patch`` applied as ``make eco-sources`` applies it, to the same content as ``build/eco/src/rtl``). A probe bound into each bank (``tests/traces/ksf_issue_probe.sv``) logs every request that issues, with the count of valid in-flight entries of its set, of those that are no LOOKUP and of those on its own line. The probe tracks the entries' ops itself and does not read the revision's LOOKUP flags. With the probe in, the port traces of both RTLs are identical to those without it.

The base issued 150,855 requests and none beside an in-flight entry of its set. Revision B issued 3,246 LOOKUPs beside same-set LOOKUPs (147 of them beside their own line only) and nothing else beside a same-set entry. Both benches pass every run. ``scripts/explain_traces.py`` finds each run's first differing line and the first issue at which the two revisions part, and fails unless that issue is a LOOKUP beside same-set LOOKUPs that precedes the first change at the ports.

.. list-table:: Revision B against the base, first change of each run
   :header-rows: 1

   * - run
     - windows differing
     - overlapped LOOKUPs
     - first change at ``clk``
     - first overlapped LOOKUP (bank, set), cycles before the base
     - what the ports show first
   * - ``workload``
     - 14
     - 157
     - 796
     - 1c6 at 787 (2, 47), 3
     - its response earlier, another LOOKUP's later
   * - ``latency``
     - 5
     - 89
     - 736
     - 807 at 731 (0, 03), 8
     - its response earlier
   * - ``random`` (seed 3)
     - 6
     - 339
     - 910
     - 828 at 903 (2, 00), 2
     - its response earlier, a READ_SHARED's later
   * - ``random`` (seed 10)
     - 6
     - 318
     - 885
     - 815 at 879 (0, 0b), 2
     - its response earlier, another LOOKUP's later
   * - ``walk``
     - 19
     - 214
     - 910
     - 816 at 905 (1, 29), 8
     - its response earlier
   * - ``bi_queue``
     - 8
     - 209
     - 680
     - 007 at 674 (1, 00), 3
     - its response earlier, a READ_EXCL's later
   * - ``eviction_order``
     - 7
     - 171
     - 506
     - 807 at 501 (0, 0a), 8
     - its response earlier
   * - ``reset_core``
     - 28
     - 32
     - 399
     - 831 at 383 (2, 03), 1
     - a LOOKUP of the same bank earlier, a RELEASE later
   * - ``reset_apb``
     - 11
     - 152
     - 442
     - 85f at 427 (3, 13), on its own line, 1
     - its response earlier, another LOOKUP's later
   * - ``reset_both``
     - 20
     - 261
     - 867
     - 01a at 861 (0, 01), 3
     - another LOOKUP's response earlier and later
   * - ``replacement``
     - 8
     - 1,060
     - 6,138
     - 91c at 6133 (0, 64), 8
     - its response earlier
   * - ``spill_hold``
     - 14
     - 244
     - 773
     - 807 at 768 (0, 1e), 8
     - its response earlier

Of the 146 differing windows, 12 hold a run's first change, each a LOOKUP issued beside a same-set LOOKUP of another line (of its own line in ``reset_apb``). 37 later ``clk`` windows hold overlapped LOOKUPs of their own, 68 later ``clk`` windows hold none and differ because the bench's waits and random draws follow the changed timing, and 29 are ``apb_clk`` windows whose accesses moved with the test sequence and the run's end. After a run's first change the two revisions see different traffic, so those windows are not compared cycle by cycle. What covers them is that every revision-B run passes the bench and that no request other than a LOOKUP beside LOOKUPs issues beside its set.

The check's bad case (``tests/cases/bad_rtl/eco_lookup_flag_all.patch`` on top of revision B) sets the LOOKUP flag of every in-flight entry, as the model's must-fail variant does. Its LOOKUPs then issue beside same-set requests of other kinds in ten runs, and the check fails on each of them. The bench fails in nine of those ten but passes ``workload``, where such issues occurred 97 times. In ``latency`` and ``spill_hold`` no such issue occurred, and both runs pass the check as revision B does.

Not checked
-----------

The runs of 010b564 and 8b5eac1 past start-up use scratch copies of their RTL with the APB fix, or its pready part, applied. They are not project RTL. The bench of the freeze era was not rerun on either version.
