Release 1.1, second clean build
===============================

Runs: the layout of the first clean run of ``runs/r17_release_1_1_attempt.rst`` read again by probe scripts (THREADS=2 to 4); the bank rebuilt with a port reserve in the working tree (THREADS=8); a clean clone of commit 3c03af7 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, stopped in the top's route stage); two top route stages whose setup repair on the global routes was held to fewer kinds of moves (THREADS=8 and 4, each stopped after its repair or its detailed route); and a clean build in a fresh clone of commit b0b0a33, described under "The clean build".

Why the first clean run's top failed
------------------------------------

**The bank's port paths.** The top built on bank run 9 started its route stage 391.6 ps short at the global router's estimate, against 227.5 ps for T1. Its worst path ends at a bank pin, and the bank's view charges 220.2 ps of setup there:

.. code-block:: text

   Startpoint: g_victim[0].u_victim.evict_word[5]$_DFFE_PP_
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
        ...
      195.1   64.2 1676.9 v u_bank0/lane0_valid (ksf_bank)
                    -220.2 1285.3   library setup time
                            -391.6   slack (VIOLATED)

The top's paths through a bank pin spend what the bank leaves on its side, since the bank's timing view gives the top the bank's own delay. With the repair margin at 20 ps the bank's port paths kept less than in release 1.0.1. Worst setup slack from each input port group at SS, read on each bank's final layout with its extracted parasitics (``report_checks`` from every port of the group):

.. list-table::
   :header-rows: 1

   * - inputs
     - 1.0.1
     - run 9
     - port reserve
   * - ``lane0_valid``
     - 119.8
     - 64.6
     - 105.9
   * - ``lane1_valid``
     - 124.0
     - 99.3
     - 131.4
   * - ``move_out_ready``
     - 132.9
     - 60.1
     - 106.1
   * - ``vic_rsp_data``
     - 179.1
     - 105.8
     - 111.4
   * - ``vic_rsp_valid``
     - 188.0
     - 132.1
     - 163.3
   * - ``bank_id``
     - 144.5
     - 104.9
     - 124.6
   * - ``move_mask``
     - 131.3
     - 108.2
     - 114.7
   * - ``rst``
     - 229.4
     - 165.7
     - 268.8

Every output group kept 135 ps or more in all three. The fix gives the bank's repair 80 ps more on every path through a data port (``port_reserve`` in the bank's settings, applied by ``flow/setup_reserve.tcl`` as budgets that grow by it; sign-off and the views read the budgets alone). The bank then has 18,489 cells of its own (668 setup repair, 522 hold buffers, 444 repeaters) against 18,187, and the flow's final figures are +56.1 ps setup and +15.5 ps hold. The lane0_valid path into ``u_input_queue.count[3]`` carries the issue loop's 80 ps as well and stays 74.9 ps short of both reserves after the tree; the worst path from ``lane0_valid`` keeps 105.9 ps at sign-off's extraction.

**Markers in a strap column.** The ECO stage of the first clean run ended with 25 of the router's markers (15 shorts), all at x 270.0 to 270.8 um and 275.7 to 275.9 um in the south strip, y 4 to 21 um. These are the columns of two M5 strap pairs of the top's grid (VSS at x 270.24 to 270.36 um and VDD at 270.432 to 270.552 um), whose via stacks down to the 39 rail pairs of the strip take M3 and M4 tracks beside the route stage's densest logic. The router's own finisher (``finish_route``) left 22 of them. The first build at commit 3c03af7 had the same column: its route stage's detailed route ended with 25 markers at x 270.2 to 270.8 um ("more nets than tracks"), after a global-route repair that added 3,163 buffers and ended at -110.5 ps.

**A repair without buffers (not kept).** Setup repair on the global routes with ``-skip_buffering`` still added 2,179 buffers in its buffering rows (against 3,163), ended at -114.0 ps (against -110.5 ps), and its detailed route left 23 markers in the same column. It was stopped before its routed repair. A second try held the same repair to ``-sequence {size unbuffer swap remap}`` (in a third checkout at THREADS=4, with the clean build's placement and tree) and came out the same: 2,179 buffers, 370 taken out and -114.0 ps. Both options leave the repair's buffering rows (``b``) in place, so neither brings the top near 31,500 cells: with 984 fewer buffers it would have about 34,100. Neither is kept.

The mend stage
--------------

``flow/route_mend.tcl`` runs at the end of the route and ECO stages. It reads the router's check of the routed database (``route_markers`` in ``tools/layout_steps.tcl``), puts a placement blockage 0.6 um round each marker, legalizes (the clock tree's buffers and gates stay locked), takes the blockages away, takes up the wires of the moved cells' nets and of the markers' own nets, and routes them again. Up to three rounds run, and markers left after them stop the stage. On the ECO stage's database of the first clean run, one round moved 88 cells, took up 216 wires and left no marker (7 min 14 s at THREADS=4). With no round allowed it stops with ``route mend: 25 markers left after 0 rounds`` and exit status 1.

On the first clean build of release 1.1's bank the router's check finds no marker, so the bank's stages are unchanged.

The clean build
---------------

A fresh clone of commit b0b0a33 with an empty ``build/`` ran ``make views-eco THREADS=8`` from 15:22. At 16:03 its make was stopped by mistake during the top's route stage (a ``pkill`` meant for a make of the working tree matched its command line); the route stage's layout tool ran on to its end, and the same make was started again in the clone once it had ended, after the clone had been brought to commit ec4378b. The commits between b0b0a33 and ec4378b change the ECO patch script (``scripts/eco_patch.py``), revision B's frozen exceptions and the record, and none of them is an input of a stage of revision A, so every stage that ran before the stop is the one that the later commit makes. All layouts were done at 16:49. The bank's final DEF and GDS and revision B's synthesis, DEF and GDS are byte-equal to those of the working tree, which was built the same way.

Revision B's ECO first failed on the new base with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net rst``: the patch had wired three new gates to ``rst``, the port's own net, which the layout keeps dont_touch between the port and its buffer. The patch script now takes a port's own net last, and revision B adds 179 cells and removes 10 (none moved, none resized); frozen's exceptions name the ten removed gates.

The top's route stage began its repair on the global routes at -275.5 ps (``u_bank0/lane1_valid``), against -391.6 ps in the first clean run, and ended it at -110.5 ps with 3,163 buffers added. The tree stage had met +61.0 ps (against +32.3 ps). Detailed routing left 23 markers in the strap column, and the mend took three rounds:

.. code-block:: text

   route mend: round 1, 23 markers
   route mend: round 1 moved 114 cells and took up 238 wires
   route mend: round 2, 12 markers
   route mend: round 2 moved 92 cells and took up 196 wires
   route mend: round 3, 1 markers
   route mend: round 3 moved 10 cells and took up 26 wires
   route mend: no markers after 3 rounds

The ECO stage started at -3.9 ps on extracted wires, ended at +25.8 ps, and its router's check found no marker (``route mend: no markers after 0 rounds``). The final stage read +25.7 ps setup and +15.4 ps hold.

.. list-table:: Cells of their own, ``make cell-classes``
   :header-rows: 1

   * - class
     - bank 1.0.1
     - bank
     - top 1.0.1
     - top T1
     - top
   * - setup repair
     - 1,196
     - 668
     - 3,604
     - 3,946
     - 7,059
   * - hold buffers
     - 2,421
     - 522
     - 3,980
     - 1,445
     - 1,773
   * - repeaters
     - 2
     - 444
     - 2,046
     - 1,969
     - 1,135
   * - own cells
     - 20,432
     - 18,489
     - 35,196
     - 32,706
     - 35,075

The slice has 109,031 cells of its own (35,075 + 4 x 18,489) against 116,924 in release 1.0.1.

Sign-off
--------

The banks' records were written by ``signoff run --record`` in the working tree, whose bank layouts are those of the clone, and the tops' records by the same on the clone's top layouts, copied into the working tree. In the clone, ``signoff run signoff/ksf_bank.toml --release`` and ``signoff run signoff/ksf_bank-eco.toml --release`` then gave:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``ksf_bank``
     - ``ksf_bank-eco``
     - ``kestrel_sf``
     - ``kestrel_sf-eco``
   * - setup slack, func SS
     - +75.2 ps
     - +34.3 ps
     - +18.6 ps
     - +5.6 ps
   * - hold slack, FF
     - +15.3 ps
     - +15.3 ps
     - +14.2 ps
     - +14.2 ps
   * - static drop
     - 0.33%
     - 0.33%
     - 1.06%
     - 1.06%
   * - power at the workload
     - 27.58 mW
     - 27.68 mW
     - 142.69 mW with the banks
     - 143.04 mW with the banks
   * - placed cells
     - 18,489
     - 18,658
     - 35,075
     - 35,075
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines, branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.0%, 98.6%
     - 99.0%, 98.6%

The top's record run ended ``SIGNOFF FAIL kestrel_sf (not signed off): 28 passed; failed: goals``:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail pending/top_repeaters: nothing fails under the pending row kestrel_sf:goals:top_repeaters: remove the row
           fail placed_cells: 35075 (at most 31500) [open: ...]

``signoff run --release`` of both tops in the clone, started at 18:28, was stopped unfinished at 19:40 with every check up to ``gatesim`` passing; ``make checks-eco``'s trace and top-layout checks were stopped unfinished too. Sign-off refuses a row under its own keys that names a figure it does not judge, so the goals that only ``make check-cell-goals`` judges (the slice's cells, hold buffers, the top's repeaters) are now listed under the project's own keys (``cell-goals:NAME``). The top's placed cells stay open under ``kestrel_sf:goals:placed_cells``. Revision B's top has no cell goal of its own and passed: ``SIGNOFF PASS kestrel_sf-eco: 30 passed``.

The slice's power at the workload is 142.69 mW against 156.93 mW in release 1.0.1; less the specification's 78 mW for the SRAMs, the logic takes 64.69 mW against 78.93 mW (18% lower, the goal was 5%). By group at the top: macros 133.47 mW (the banks' views and the top's SRAMs), combinational 4.75 mW, sequential 2.80 mW, clock 1.67 mW.

``make checks-eco`` in the clone failed ``check-timing-flat-eco``: revision B's flat func SS setup reads -1.45 ps, against +5.6 ps in ``kestrel_sf-eco``'s sign-off through the bank's views.

.. code-block:: text

   Startpoint: g_victim[0].u_victim.result_valid$_SDFF_PP0_
   Endpoint: u_bank0/rsp_data[5]$_DFF_P_
     429.22 ^ g_victim[0].u_victim.result_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1120.92 ^ rebuffer9238/Y (BUFx3_ASAP7_75t_R)       eight buffers from the east column
    1158.34 ^ u_bank0/input8787/Y (BUFx6f_ASAP7_75t_SL)
    1540.47 ^ u_bank0/rsp_data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      -1.45   slack (VIOLATED)

The top's part of this path, from the victim bank in the east column to ``u_bank0``'s ``vic_rsp_valid`` 350 um away, reaches the pin about 770 ps after the clock edge at the bank's registers (349.6 ps), against the pin's budget of 600 ps, and it closed on the slack that the bank leaves behind the pin. Revision B's ECO puts its forwarding on the ``vic_rsp_*`` paths, and its bank keeps 127.8 ps on ``vic_rsp_valid`` against 163.3 ps in revision A (``vic_rsp_data`` 102.7 against 111.4 ps); the top is revision A's layout and cannot follow. The ECO's repair would have to keep each port path at revision A's slack; that, and the ECO sign-offs after it, were not run. The rest of ``make checks-eco`` is below.

``make checks`` in the clone passed every check but ``check-cell-goals``, which failed on the slice's cells and the top's repeaters while the pending list still named them under sign-off's keys; with the keys mended, ``make check-cell-goals`` reported ``PASS cell goals but the listed ones`` (top cells 35,075, slice 109,031, repeaters 1,135 open). The flat check read func SS setup +24.6 ps, FF hold +15.4 ps, shift FF hold +10.7 ps, insertion delay at most 461.8 ps and skew 72.6 ps. ``make check-issue-loop`` read 180.0 ps against the 80 ps reserve (``cmp_target_way[1]`` to ``sram_wrepl[31]``), and revision B's 15.0 ps in one cycle (``flight_set[32]`` to ``u_move_queue.head[16]``). SLVT shares are 4.3% and 6.5%.

Found after the build
---------------------

The mend's loop over nets reused the name of its stage, so the report files of the second and later rounds were named after a net (``net9968_markers_2.rpt``); the markers and moves were as logged. The route and ECO stages did not list ``flow/route_mend.tcl`` among their inputs, so a change to it alone would not have run them again. Both are mended after the build; neither changes a layout, but the route and ECO stages of both levels run again once.
