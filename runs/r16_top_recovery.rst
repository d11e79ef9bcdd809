Top cell recovery
=================

Runs: ``make final-kestrel_sf`` in the working tree with the bank views of run 7 of the bank's recovery (THREADS=8), one run from placement with timing-driven placement keeping no buffers (THREADS=7, in a second checkout), and fourteen placements with regions in the floorplan, each judged at global route (THREADS=4, a third checkout with release 1.0.1's bank views). Cells are counted with ``scripts/cell_classes.py`` on each stage's DEF.

The top shares the flow's tree stage with the bank, so the chains stitched by leaf and the freed hold cells reached it as well. Its SRAMs keep the leaf-level clock buffers, since their enables come from logic in the same cycle.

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
     - global route
   * - 1.0.1
     - release
     - 35,196
     - 3,604
     - 3,980
     - 2,046
     - +27.0, +15.1
     - 26,389 edges over their adjusted capacity, all with free tracks
   * - T1
     - chains by leaf, hold cells for hold repair
     - 32,706
     - 3,946
     - 1,445
     - 1,969
     - +25.6, +15.2
     - 1 edge short of free tracks; 7% of the die over its capacity, up to 134% near (273.6, 20.5) um
   * - T2
     - T1 with timing-driven placement keeping no buffers (failed)
     - not reached
     - 2,633 at CTS
     - 480 at CTS
     - 2,223 at CTS
     - -42.8 at CTS
     - GRT-0116
   * - T3
     - regions for the route stage in the south strip, seven boxes (failed)
     - not reached
     -
     -
     -
     - -17.6 to -51.6 at placement
     - 49,436 to 63,874 edges short
   * - T4
     - a region for the victim banks and the queue in the east column (failed)
     - not reached
     - 3,653 at CTS
     - 2,487 at CTS
     - 87 at CTS
     - +38.2 at placement, +60.4 at CTS
     - 97 edges short, GRT-0116

T1's hold buffers fell from 3,980 to 1,445 (2,485 to 305 on scan inputs), and its detailed route took 1,496 s against 393 s in release 1.0.1. Its flat timing with the bank of run 7 read func SS setup +22.7 ps and FF hold +10.8 ps in both modes, insertion delay at most 461.3 ps and skew 44.1 ps.

Repeaters
---------

In release 1.0.1 the 1,990 slew buffers of the top sat on 1,043 nets between the route stage and the banks. The route stage and its sector table were placed in the east column (``u_route.g_table`` at x 396 to 422 um), so the banks' move and lane nets ran about 300 um east and back, mostly on M2 (56 mm) and M4 (50 mm):

.. code-block:: text

    150 buffers  42 nets  mean length 287.6 um  u_bank0/move_out_data -> strip
    137 buffers  40 nets  mean length 309.5 um  strip -> u_bank0/move_in_data
     80 buffers  35 nets  mean length 366.2 um  strip -> east column, u_bank0..3/move_mask
     61 buffers  39 nets  mean length 286.8 um  strip -> u_bank0..3/lane0_data

Placement made 824 of them, the tree stage none, and the route stage's routed hold repair 1,179, whose design step reports ``RSZ-9972 Found 1249 net(s) into or over blocks that need sharper edges``. T1 shows the same: ``RSZ-9972 Found 1282 net(s)``, ``Inserted 1180 buffers in 1152 nets``, and ``RSZ-9973 Switching neighbours could put 29 input(s) of blocks over their limit of slew: u_bank3/lane1_data[27] has 266.298, where repairs aim under 191.854``. Its 1,969 repeaters are 1,035 slew buffers, 14 length buffers and 920 buffers that the routed repair puts on long nets beside the banks against neighbour switching.

A region is a fence to the placer here, so a box for the route stage in the 23 um strip pushed the response merge or the configuration logic to the wrong side of it and made 15 to 55% more wire (T3). Bounding the victim banks and the queue to the east column instead (T4) let the route stage move to the strip's centre by itself (its table at x 175 to 249 um), but it pushed the configuration synchronizers under bank 3, and global routing stopped: ``GRT-1285 2108 nets must cross the edge of the area from (189.8, 0.0) to (304.4, 155.5) um, but ... the router counts 1794 tracks across it``. Detailed routing of T4 with congestion allowed was stopped after five passes at 65,911 violations.

T2 left the placement's timing buffers out, as the bank now does. Placement then met neither the slews nor setup, the tree stage added 2,223 slew buffers, and the south strip overflowed (``GRT-1285 2223 nets must cross ... the router counts 1858 tracks across it``).

Left open
---------

The top's own cells (32,706 against 31,500) and repeaters (1,969 against 1,000) are listed in ``signoff/pending``. Both are limited by the south strip's east-west capacity: the nets between the banks and the route stage cannot be made shorter without moving the configuration and response logic as well, and the strip is too narrow for the regions to leave room on both sides. Buffering the long nets at placement against M2's resistance was not run, because the routed repair's buffers come from the neighbour-switching rule on nets into the banks rather than from the wire's own resistance.
