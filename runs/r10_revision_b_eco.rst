Revision B: the ECO on the routed bank
======================================

Runs: ``make eco-synth``, ``make eco-layout``, ``make eco-eq`` and ``make checks-eco`` at commit 781a5c8, on the base bank's final database of the same commit (``build/flow/ksf_bank/final.odb``), with four threads.

The RTL change (``eco/rtl.patch``) gives each in-flight entry a LOOKUP flag, masks flagged entries out of the set compare of a LOOKUP candidate, and forwards victim hits to the replacement-word copies of waiting LOOKUPs of the set. Synthesized alone, the revised bank has 16,265 cells against the base's 16,098 (+167) and 5,685 registers (+5). No tool computes a functional patch, so ``scripts/eco_patch.py`` maps the revised netlist onto the routed one: nets are matched by simulation signatures (4,096 patterns per net, with the solver's counterexamples added, since the change only shows when an 8-bit set compare matches) and proved equal or different by a solver, and the smallest set of base nets is re-driven. ``flow/eco_revision.tcl`` then applies the edits, places the new cells beside their loads with every other cell locked, puts each new flop on the nearest leaf of its clock and into a chain ahead of a flop on that leaf, routes the touched nets and repairs setup on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 164 (159 logic, 5 flops)
   * - cells removed
     - 15 (the issue compare's gates that the new logic replaces)
   * - start cells moved or resized
     - 0
   * - nets re-driven, pins reconnected
     - 3, 4 (the enables of ``g_flight[0..3].u_repl_gate``)
   * - router violations after the incremental route
     - 154, then 0
   * - equivalence with the revised RTL's netlist
     - proved (the base's netlist fails against it, as it must)

The new flops ``flight_lookup[0..4]`` hang on the existing leaves ``clknet_leaf_30_clk`` (four) and ``clknet_leaf_23_clk`` (one), and chains 3 and 4 grew to 711 to 714 flops (limit 1,000). A scan shift through all eight chains passes.

.. list-table:: Timing of the bank, the ECO stage's own report on extracted wires
   :header-rows: 1

   * - mode, corner
     - base setup
     - revision B setup
     - revision B hold
   * - func SS
     - +119.6
     - +5.85 (-47.1 before repair)
     - +22.9
   * - func FF
     -
     - +268.5
     - +10.2
   * - shift SS
     -
     - +3,292
     - +22.9
   * - shift FF
     -
     - +3,434
     - +10.2

Issue loop at SS (``scripts/issue_loop_slack.tcl``): the base keeps 124.1 ps, against the 80 ps reserve. Revision B closes in one cycle with 18.5 ps, on ``flight_set[24]`` to ``u_input_queue.head[19]``, so the ECO spent about 105 ps of the loop, more than the plan's estimate of 40 to 50 ps, because the new compare and mask sit in front of the queue heads' load.

Own checks on revision B (``make checks-eco``): scan shift, equivalence, SLVT share (3.4%), floorplan and scan targets, flat timing in both modes at every corner (func SS setup +18.5 ps, FF hold +5.0 ps) and the issue loop pass. The X check on the revised RTL passed when run by hand (897 core and 110 APB samples); the target's bad case did not apply to the current reset controller in that run and was refreshed afterwards.

The sign-off runs of ``signoff/ksf_bank-eco.toml`` and ``signoff/kestrel_sf-eco.toml`` are recorded in ``runs/signoff.csv`` and in the table of ``runs/README.rst``.
