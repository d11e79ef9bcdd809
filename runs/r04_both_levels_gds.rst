Both levels to GDS
==================

Run: ``make final`` and ``make views`` for the bank and the top, with 8 bank scan chains and 9 top chains.

Three faults were found and fixed on the way.

- The SRAM clock pins were never taken off the tree builder's macro tree, since the pin type check matched nothing. The victim SRAMs then saw 170 ps of clock slew. Each SRAM clock pin now gets a copy of the nearest ungated leaf buffer beside it.
- The bank pitch of 91.116 um put the clock pins of banks 1 to 3 off the M5 tracks, and detailed routing stopped with DRT-0073. The pitch is now a multiple of 0.432 um.
- Pins on M6 at the top's west and east edges shorted to the supply straps, so they were moved to M4.

A setup ECO on the routed database, with SS alone loaded so that port budgets count from sign-off's mean clock arrival, cleared ``scan_out[39]`` at -0.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ksf_bank``
     - ``kestrel_sf``
   * - cells without fill, taps and macros
     - 20,710
     - 36,378
   * - utilization after routing
     - 62.1%
     - 72.2%
   * - die (um)
     - 85.37 x 130.68
     - 425.57 x 155.52
   * - setup at SS, func
     - +73.0
     - +7.7
   * - hold at FF, both modes
     - +13.2
     - +1.55
   * - router violations
     - 0
     - 0

Flat timing across the hierarchy (``make check-timing-flat``) gave +8.3 ps setup and +21.7 ps hold at SS in func, +1.6 ps hold at FF, 437 ps of insertion delay and 60.2 ps of skew over every register. Shift mode could not be read flat (see the pending list).

Left open: the top's hold margin at FF of +1.55 ps, which the setup ECO ate into, 15 top pins over their slew or load limit, congestion up to 133% near x = 270 um at the top of the south strip (routed clean), and a die 425.6 um wide instead of about 415, since the deeper replay queue widened the bank.
