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
