Bank, first pass to routing
===========================

Run: ``make final-ksf_bank`` on the first bank RTL (``REPLAY_DEPTH`` 24), 4 threads.

The core is 83.11 x 130.14 um. Its height is 482 rows, the fewest that hold the east column of two tag SRAMs and the replacement SRAM (126.24 um). Its width follows from 2,679.1 um2 of cells and 3,160.1 um2 of SRAM at 0.54 starting utilization.

The first route left 10 violations where M3 pins met the vias of the bottom rail at each M5 strap. A strip of 0.54 um below the bottom row keeps the rail clear of the pins, and the next route was clean.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps, SS)
     - TNS (ps)
     - hold (ps)
     - router violations
   * - placement
     - +95.2
     - 0
     -
     -
   * - clock tree
     - +89.9
     - 0
     - +0.21
     -
   * - routed and filled
     - +90.2
     - 0
     - +0.99
     - 0 (10 before the strip)

Left open after this run: the four scan chains held 1,312 flops each, over the limit of 1,000, and the registers behind clock gates were clocked about 100 ps before the SRAMs (skew 130 to 153 ps against 100).
