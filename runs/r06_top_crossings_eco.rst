Top crossings and the two-corner ECO
====================================

Run: ``signoff run signoff/kestrel_sf.toml --only crossings,structure`` on the first routed top, then the RTL fix, ``make final-kestrel_sf`` and ``--only slack,electrical,clocks``.

The first crossing search found 18,460 crossings with no entry. Two causes stood out.

- ``u_apb_regs.staged_mask`` (``apb_clk``) fed the route stage's hash and mask captures through logic. A qualified crossing may only be captured under a synchronized qualifier. ``ksf_cfg_sync`` now loads the masks once into ``commit_mask``, behind a clock gate whose enable follows from the synchronized commit request, and the route uses only that copy.
- ``rst_n`` and ``apb_rst_n`` reached hundreds of flops in func mode. Synthesis had built ``scan_mode ? ~reset_n : sync_rst`` as an OA222 with a consensus term ``(a|b)`` that has no ``scan_mode`` input, so the case analysis could not cut it. The pin now enters only through a kept AND with ``scan_mode``.

Afterwards 472 crossings remained, all listed with a scheme and reason, and crossings and structure passed.

The ECO stage had repaired setup alone at SS, which left the FF hold margin at +1.55 ps. It now repairs setup first, then hold at SS and FF with slew and capacitance, with every port buffer kept.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, func
     - +7.7 ps
     - +7.4 ps
   * - hold at FF
     - +1.55 ps
     - +7.26 ps
   * - pins over their slew limit
     - 15 (worst 137%)
     - 3 (worst 108%)
   * - unlisted crossings
     - 18,460
     - 0

The three pins left are on the net ``~u_core_reset.pin_rst``, driven by an INVx1 over about 80 um. The net is constant in func, so func repair never sees it, while sign-off counts it in both modes. Repairing it with ``scan_mode`` free broke func setup by 54 ps, and a repair under the shift constraints by 78 ps. Both were taken back. Upsizing that driver by name is the next step.
