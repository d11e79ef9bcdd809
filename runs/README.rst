Runs
====

Each row is a run that decided something. Times are at SS for setup and at the worst of SS and FF for hold, in ps. Overflow is the global router's, DRC the router's markers on the routed database. Area is the standard-cell area without fill and taps, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - both
     - synthesis
     - estimate only
     -
     -
     -
     -
     - bank 5,933 with SRAMs, top 6,699
     - ``r01_first_synthesis.rst``
   * - bank, first pass
     - ``ksf_bank``
     - routed, filled
     - +90.2
     - 0
     - +0.99
     - 0
     - 0 (10 before the south strip)
     - 2,679
     - ``r02_bank_first_pass.rst``
   * - top, first placement
     - ``kestrel_sf``
     - placement
     - -84.2
     - -1,170
     -
     -
     -
     - 6,695 (synthesis)
     - ``r03_top_first_place.rst``
   * - both levels to GDS
     - both
     - GDS, views
     - bank +73.0, top +7.7
     - 0
     - bank +13.2, top +1.55
     - 0 after detailed routing
     - 0
     - bank 3,687
     - ``r04_both_levels_gds.rst``
   * - bank sign-off, first full run
     - ``ksf_bank``
     - sign-off
     - +74.1
     - 0
     - +12.8
     -
     - 0 (deck)
     - 3,687
     - ``r05_bank_signoff.rst``
   * - top crossings and ECO
     - ``kestrel_sf``
     - GDS
     - +7.4
     - 0
     - +7.26
     - 0 after detailed routing
     - 0
     -
     - ``r06_top_crossings_eco.rst``
   * - full sign-off, both levels
     - both
     - sign-off
     - bank +74.1, top +7.4
     - 0
     - bank +12.8, top +7.3
     -
     - 0 (deck)
     - bank 3,687
     - ``r07_full_signoff.rst``
   * - closure of the base revision
     - both
     - sign-off
     - bank +124.5, top +14.8
     - 0
     - bank +9.2, top +13.8
     -
     - 0 (deck)
     - bank 3,669
     - ``r08_closure.rst``
   * - port traces across RTL versions and revision B
     - ``kestrel_sf``
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``r09_traces.rst``
   * - revision B, ECO on the routed bank
     - ``ksf_bank``
     - sign-off
     - +36.1
     - 0
     - +9.7
     -
     - 0 (deck)
     - 3,687
     - ``r10_revision_b_eco.rst``
   * - sign-off from a clean checkout, both revisions
     - both
     - sign-off
     - A: bank +124.5, top +14.8; B: bank +42.7, top +14.8
     - 0
     - A: bank +9.2, top +13.8; B: bank +9.7, top +13.8
     -
     - 0 (deck)
     - bank 3,669 (A), 3,687 (B)
     - ``r11_clean_signoff.rst``
   * - release 1.0 from an empty ``build/``, release bars
     - both
     - sign-off
     - A: bank +124.5, top +14.8; B: bank +42.7, top +14.8
     - 0
     - A: bank +9.2, top +13.8; B: bank +9.7, top +13.8
     -
     - 0 (deck)
     - bank 3,669 (A), 3,687 (B)
     - ``r12_release.rst``
   * - release 1.0.1 from an empty ``build/``, release bars
     - both
     - sign-off
     - A: bank +124.5, top +14.8; B: bank +42.7, top +14.8
     - 0
     - A: bank +9.2, top +13.8; B: bank +9.7, top +13.8
     -
     - 0 (deck)
     - bank 3,669 (A), 3,687 (B)
     - ``r13_release_1_0_1.rst``
   * - power of release 1.0.1 by group (no new run)
     - both
     - sign-off reports
     -
     -
     -
     -
     -
     -
     - ``r14_power_breakdown.rst``
   * - bank runs 1 to 5: SRAM clock gates and drivers, chains by leaf, hold cells
     - ``ksf_bank``
     - clock tree
     - +98.9 to +105.9
     - 0
     - +9.9 to +10.2
     -
     -
     - 3,524 to 3,578 (run 5 and run 1)
     - ``r15_bank_recovery.rst``
   * - bank runs 6 to 9: input minimum, setup margin and reserve, no placement buffers
     - ``ksf_bank``
     - routed, filled
     - +41.7 to +66.0
     - 0
     - +10.8 to +12.5
     - 0
     - 0
     - 3,488 (run 9)
     - ``r15_bank_recovery.rst``
   * - bank run 8, restitch moved a logic buffer (failed sign-off's equiv and gatesim)
     - ``ksf_bank``
     - sign-off
     - +50.4
     - 0
     - +10.8
     -
     - 0 (deck)
     - 3,519
     - ``r15_bank_recovery.rst``
   * - top T1, chains by leaf and hold cells
     - ``kestrel_sf``
     - routed, filled
     - +25.6
     - 0
     - +15.2
     - 1 edge short
     - 0
     - 5,351
     - ``r16_top_recovery.rst``
   * - top T2, no placement buffers (failed)
     - ``kestrel_sf``
     - global route
     - -42.8 at CTS
     - -46.0 at CTS
     - +15.1
     - GRT-0116
     -
     -
     - ``r16_top_recovery.rst``
   * - top T3 and T4, regions for the route stage or the victim column (failed)
     - ``kestrel_sf``
     - global route
     - -51.6 to +38.2 at placement
     -
     -
     - 97 to 63,874 edges short
     -
     -
     - ``r16_top_recovery.rst``
   * - release 1.1, first clean run (failed at the top's extraction)
     - both
     - bank sign-off; top ECO stage
     - top -226.5 at global route
     - top -4,498.7 at global route
     - bank +12.5 (flow)
     - up to 281% near (295.3, 22.8) um
     - top 26 shorts
     - bank 3,488
     - ``r17_release_1_1_attempt.rst``
   * - bank with the port reserve
     - ``ksf_bank``
     - routed, filled
     - +56.1 (flow), +75.2 at sign-off
     - 0
     - +15.5 (flow), +15.3 at sign-off
     - 0
     - 0
     - 3,511
     - ``r18_release_1_1_second_run.rst``
   * - top on it, clean clone of 3c03af7 (stopped)
     - ``kestrel_sf``
     - detailed route
     - -110.5 at global route
     - -3,589.3 at global route
     - +15.1
     - up to 139% near (269.0, 21.7) um
     - 25 markers in the strap column
     -
     - ``r18_release_1_1_second_run.rst``
   * - top, global-route repair without buffering rows (two tries, stopped)
     - ``kestrel_sf``
     - global route, detailed route
     - -114.0 at global route
     - -4,059.9 at global route
     - +15.2
     -
     - 23 markers in the strap column
     -
     - ``r18_release_1_1_second_run.rst``
   * - release 1.1, clean build with the mend stage
     - both
     - sign-off
     - bank +75.2, top +18.6
     - 0
     - bank +15.3, top +14.2
     - up to 139% near (269.0, 21.7) um
     - 0 after three mend rounds
     - bank 3,511, top 5,458
     - ``r18_release_1_1_second_run.rst``
   * - revision B's ECO with each port path repaired to revision A's slack
     - ``ksf_bank`` B
     - sign-off, flat timing
     - bank +41.7, flat +22.7
     - 0
     - +15.3
     -
     - 0
     - 3,535
     - ``r19_release_1_1.rst``
   * - release 1.1 from an empty ``build/``, release bars
     - both
     - sign-off
     - bank +75.2 (B +41.7), top +18.6
     - 0
     - bank +15.3, top +14.2
     - up to 139% near (269.0, 21.7) um
     - 0 after three mend rounds
     - bank 3,511 (B 3,535), top 5,458
     - ``r19_release_1_1.rst``
   * - back-invalidation address mend, both levels from an empty ``build/``
     - both
     - sign-off
     - bank +75.2 (B +41.7), top +40.3 (B +46.4)
     - 0
     - bank +15.3, top +12.4
     - up to 136% near (272.5, 22.8) um
     - 0, no mend round
     - bank 3,511 (B 3,535), top 5,271
     - ``r20_back_invalidation_mend.rst``
