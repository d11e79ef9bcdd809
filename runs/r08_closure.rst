Closure of the base revision
============================

Runs: the flow from floorplan at both levels after each change below, ``signoff run signoff/ksf_bank.toml`` and ``signoff run signoff/kestrel_sf.toml`` on the layouts of commit 2292bd0 (RTL of e862a23), and the project's checks on the same layouts. Figures before a change come from the run that made them, named in each table.

Static IR drop
--------------

The top's drop built up at one place, the back-invalidation register file (``u_bi_queue.u_queue.u_ram``) in the east column. Its eleven M4 supply pins are 5.9 um long, so the top's 5.4 um M5 pitch crossed them with one strap a rail, and its 6.45 mW (Liberty, at the workload) passed eleven V4 cuts of 11.8 ohm and the M5 strap between the M6 crossings. Every other point of the top stayed within 0.4%. The register file now has its own mesh (M5 at 1.08 um, M6 at 2.16 um) that the M7 straps feed.

The bank's 0.37% assumed a feed at every M6 supply pin. Fed only where the top's M7 straps (then 10.8 um apart) cross them, it rose to 1.06% (VDD) and 1.09% (VSS) at the replacement SRAM, which stands east of the last crossing. The bank's SRAMs now have M5 straps at 1.08 um over their M4 pins, and the top's M7 pitch is 5.4 um, so that every SRAM column lies within 5.4 um of a crossing. Sign-off now feeds the top at the die's M8 straps (every 10.8 um from y = 5.4 um) on each M7 strap, and the bank at the top's M7 crossings with ``u_bank0``'s phase (``scripts/feed_points.py``, ``make check-feed-points``).

.. list-table::
   :header-rows: 1

   * - level, rail
     - before (feed)
     - worst place before
     - after
     - worst place after
   * - ``kestrel_sf`` VDD
     - 3.21% (every M7 strap)
     - register file
     - 1.06%
     - register file
   * - ``kestrel_sf`` VSS
     - 3.28% (every M7 strap)
     - register file
     - 1.01%
     - register file
   * - ``ksf_bank`` VDD
     - 0.37% (every M6 pin); 1.06% (top's M7 at 10.8 um)
     - replacement SRAM
     - 0.55%
     - east SRAM column
   * - ``ksf_bank`` VSS
     - 1.09% (top's M7 at 10.8 um)
     - replacement SRAM
     - 0.25%
     - east SRAM column

Before: runs/r07 and ``signoff run signoff/ksf_bank.toml --only ir`` on the old bank grid with the new feed points. After: the sign-off runs named above. The two levels add to at most 1.6%, within the specification's 3%.

Slew
----

The three pins over the slew limit were on the test-reset net, which is constant in ``func`` and so never repaired there. Placement and the routed repair now repair design rules in ``shift`` too, with ``shift``'s constraints (the routed step with a 10% margin), and the test-reset net is within its limits at every corner. A different miss then showed: single nets into bank pins that the router leads from the south strip over a bank to the north margin and back, because the strip's east-west layers are full between x = 240 and 320 um (the congestion report's 136% near (244, 23) um). Their buffers are BUFx2 at up to 270 um of wire. The routed repair's rounds that mend one of them move another net round, and are undone. Repair at global route (``repair_design`` on the global routes) inserted 5,078 buffers with a 15% margin and 7,842 with none, and detailed routing did not converge in 20 minutes, so it was taken out again. The last top layout, from the same flow with the APB fix and the top's larger repair margins, has no pin over its slew limit in either mode at any corner in the sign-off run. The detours are still there, and a change of placement can bring a pin over the limit again, since the routed repair cannot mend them.

Issue loop
----------

``scripts/issue_loop_slack.tcl`` now times every path that ends at the issue, in-flight and queue registers (442 endpoints in eight groups) from any startpoint. On the layout of 861085f the true reserve was 73.3 ps, on ``lane0_valid`` to ``u_input_queue.free[4]`` (the lane-free count, 247 ps of adder after a 750 ps input budget), and 80.7 ps through the choice logic. The bank's repairs now aim at 100 ps of setup slack, which the flow reads about 20 ps above sign-off. The reserve rose to 124.1 ps, now on ``lane1_valid`` to ``u_input_queue.nonempty``, and the bank's routed setup slack from 93 to 120 ps.

Placed cells by class
---------------------

``make cell-classes`` on the final layouts (cells, placed; taps, endcaps, fill and decap apart):

.. list-table::
   :header-rows: 1

   * - class
     - ``ksf_bank``
     - ``kestrel_sf`` (own)
   * - logic
     - 10,154
     - 17,557
   * - registers and clock gates
     - 5,781
     - 6,922
   * - clock tree
     - 461
     - 646
   * - port buffers
     - 356
     - 389
   * - setup repair
     - 1,196
     - 3,604
   * - hold buffers
     - 2,421
     - 3,980
   * - repeaters
     - 2
     - 2,046
   * - ties
     - 61
     - 52
   * - placed, own
     - 20,432 (16,093 synthesized)
     - 35,196 (24,903 synthesized)

The slice places 4 x 20,432 + 35,196 = 116,924 cells of its own and 23 SRAMs.

Hold buffers in the bank sit mostly on scan inputs (956, the chains run from neighbour to neighbour) and in front of the tag SRAMs' write-data pins (837), which want 50 ps of hold at every corner; 370 start at the bank's input ports. At the top, 2,485 end at scan inputs and 1,090 at data inputs, many of them on input ports with a minimum input delay of 0 and on the banks' ``vic_req_data`` outputs into the victim queues. The top's 2,046 repeaters (1,990 of them the routed repair's slew buffers) lie in the south strip, on the east-west nets between the east column and the banks. Neither cause is cheap to remove at this stage: the chains would need a stitch order by clock arrival, and the strip's traffic a different placement of the route stage's sector table, which timing-driven placement puts in the east column. Both stay as they are.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - insertion delay of ``clk`` (ps)
     - skew (ps)
   * - func SS
     - +27.4
     - +34.5
     - 399 to 453
     - 53.8
   * - func TT
     - +188.4
     - +12.0
     - 295 to 337
     - 42.3
   * - func FF
     - +276.5
     - +4.9
     - 235 to 272
     - 36.7
   * - shift SS
     - +3,997.5
     - +15.2
     - 399 to 453
     - 53.8
   * - shift FF
     - +4,993.3
     - +10.2
     - 235 to 272
     - 36.7

Every one of the 29,538 register and SRAM clock pins has a clock arrival in both modes. Before the top's margins went to 25 ps (setup) and 15 ps (hold), flat hold at FF was -4.1 ps on input ports into top registers (``scan_in[32]``, ``bi_credit``, ``rsp0_ready``, ``req0_data``); the top alone passed with +5 ps there.

Not run or not checked
----------------------

The bank's sign-off power and IR use one phase of the top's M7 straps (``u_bank0``'s); the other three copies see the same pitch at other offsets and were not run.
