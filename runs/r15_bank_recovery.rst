Bank cell and power recovery
============================

Runs: ``make cts-ksf_bank`` and ``make final-ksf_bank`` in the working tree, THREADS=4 up to run 5 and 8 after it, each from the stage that changed. Cells are counted on each stage's DEF with ``scripts/cell_classes.py``; "at CTS" means after the tree stage's setup and hold repair, before routing. Power comes from ``signoff run signoff/ksf_bank.toml --only slack,clocks,sdc,power,goals,electrical`` on run 7's layout and from the full sign-off of the release.

Release 1.0.1 had 1,753 hold buffers at CTS and 2,421 in the final layout. They ended on scan inputs (956), on the tag SRAMs' write data (837), on register D pins (494) and on input ports (370 started there). Every hold buffer was a BUFx4 or smaller, since the stock ``dont_use`` list's ``*xp*`` bars ``HB1xp67`` to ``HB4xp67``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - own cells
     - setup repair
     - hold buffers
     - repeaters
     - WNS, hold (flow)
   * - 1.0.1
     - release
     - 20,432
     - 1,196
     - 2,421 (1,753 at CTS)
     - 2
     - +119.4, +10.2
   * - 1
     - SRAM clocks gated in RTL, gates on the root buffer's output; hold cells freed for hold repair
     - at CTS 19,395
     - 1,719 at CTS
     - 984 at CTS, all HB cells
     - 4
     - +98.9, +10.0 at CTS
   * - 2
     - chains stitched again by clock leaf after the tree
     - at CTS 18,903
     - 1,836 at CTS
     - 414 at CTS
     - 4
     - +103.5, +10.2 at CTS
   * - 3
     - one BUFx12 at the SRAM pins' centre from the root, ICGx2
     - at CTS 18,870
     - 1,533 at CTS
     - 504 at CTS
     - 4
     - +103.1, +10.1 at CTS
   * - 4
     - ICGx4_ASAP7_75t_L at the SRAMs
     -
     -
     - 415 at CTS
     -
     - +105.9, +9.9 at CTS
   * - 5
     - the SRAM buffer fed from the clock pin ahead of the root
     - at CTS 18,649
     - 1,479 at CTS
     - 349 at CTS
     -
     - +101.9, +10.0 at CTS
   * - 6
     - 20 ps input minimum; 20 ps setup margin with the 80 ps reserve on the issue loop
     - 18,792
     - 1,460
     - 543
     - 5
     - +66.0, +11.1
   * - 7
     - timing-driven placement keeps no buffers
     - 18,259
     - 615
     - 291
     - 457
     - +44.6, +11.2
   * - 8
     - scan outputs without synthesis's tie buffers (failed, see below)
     - 18,449
     - 923
     - 224
     - 444
     - +41.7, +10.8
   * - 9
     - the restitch's tail walk mended
     - 18,187
     - 627
     - 253
     - 445
     - +54.3, +12.5

Causes and fixes
----------------

**SRAM write data and clock.** Run 1's report of a write-data hold path at FF showed the SRAM clocked 34 ps after the write-data registers, so a 50 ps hold at ``wd_in`` took three buffers a pin:

.. code-block:: text

   sram_wdata[5]$_SDFF_PP0_/CLK          103.38
   g_tag_sram[0].u_sram.u_ram/clk        137.20   (clock_sram_buffer_0 beside the pin)
   library hold time                      50.00

Driving each SRAM's clock gate straight from the root buffer's output put a 60 um wire on an ICGx1, which took 117 ps. A BUFx12 at the SRAM pins' centre (run 3) brought the gate to 61 ps, an ICGx4 in LVT (run 4) to 42 ps, and feeding that buffer from the clock pin itself (run 5) left the SRAM 19 ps ahead of its write-data registers. The tag SRAMs' write-data pins then need no hold cell, and the replacement SRAM's pins, furthest from the buffer, still take 54 to 64. Delay cells at the pins were the other choice: one HB cell a pin (288 a bank) in run 2. An early SRAM clock costs setup only on the address and write-data pins, which had 845 ps of slack, and gives the read path the same time.

**Scan order.** With the chains stitched by placement, 956 of 2,421 hold buffers ended on scan inputs, since neighbours in a chain sat on different clock leaves. Stitching again after the tree, leaf by leaf, left 26 to 108 on scan inputs.

**Port minimum.** The data inputs had a minimum input delay of 0 at the registers' mean arrival, which took 370 hold buffers. The top's fastest flop gives at least 21.8 ps (``SDFHx1`` in SLVT at FF, early derate), so the minimum is now 20 ps. The flat check confirmed it on the layouts of run 7 and the top built on them: func and shift FF hold +10.8 ps, func SS setup +22.7 ps.

**Setup margin.** Release 1.0.1 repaired every path to 100 ps so that the issue loop kept 80 ps at sign-off. Sign-off read that bank's worst path 5.1 ps above the flow's final figure (124.5 against 119.4 ps), and the routed estimate lay 3.6 ps below the tree stage's, so the margin is now 20 ps, and the 442 clock pins of the issue loop's registers get 80 ps more setup uncertainty in the repair alone. ``make check-issue-loop`` on run 7's layout read 108.9 ps (``lane0_valid`` to ``u_input_queue.count[3]``).

**Placement buffers.** Runs 1 to 6 counted over 1,100 ``rebuffer`` cells already after placement, kept by timing-driven placement's own buffering (``GPL-0107 Timing-driven: repair_design delta area: 94.843 um^2 (+2.91%)``) on paths that then had 70 ps or more of slack. With ``-keep_resize_below_overflow 0`` the tree stage's repair met setup from -157 ps after placement with 615 setup cells in all, and the placement's slew repair added 457 repeaters in their place.

**Power.** Run 7 measured 27.58 mW against 31.12 mW: the SRAMs' Liberty power fell from 11.62 to 8.23 mW with their clocks gated (``u_clock_gate.u_icg.GCLK`` toggles at 0.34 of the clock's rate), hold buffers from 0.22 to 0.01 mW and setup repair from 0.22 to 0.13 mW. Registers rose from 1.46 to 1.52 mW and repeaters from 0.00 to 0.11 mW.

Failed run
----------

Run 8's layout failed sign-off's ``equiv`` (``9 of 5685 registers' next states differ from the synthesised netlist: u_vic_queue.g_entry[0].data[21], ...``) and ``gatesim`` (``back-invalidation 000a811d8bd46a: line 1d8bd46a is not tracked``), and the equivalence tool found the netlist of the tree stage not equal to the RTL while the placed one was. The restitch walked from each ``scan_out`` back through buffers to find the chain's tail and moved the first one's input to the new last flop. In run 8 that buffer was a repair buffer on the old last flop's ``QN`` that also fed the victim queue's write data. The walk now stops at a buffer with any other load, and buffers left driving nothing are removed. Run 9's final netlist is proved equal to the RTL. Runs 1 to 7 had the same walk, and their netlists were not checked after placement; their cell counts stand, since the fault moved one pin a chain.
