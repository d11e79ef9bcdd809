Release 1.1
===========

Runs: revision B's ECO layout and its views in the working tree (THREADS=8), with the flat timing check of revision B on it; ``signoff run --record`` of ``ksf_bank-eco`` and ``kestrel_sf-eco`` in the working tree on those layouts; and a clean build in a fresh clone of commit f94b150 with an empty ``build/``, brought to commit f40d038 and then to 36d876a, described under "The clean build".

Revision B's flat setup
-----------------------

**What failed.** In the clean build of ``runs/r18_release_1_1_second_run.rst``, revision B's flat func SS setup read -1.45 ps on the path from ``g_victim[0].u_victim.result_valid`` through ``u_bank0/vic_rsp_valid``. The top's part of that path reaches the bank pin about 770 ps after the bank's clock edge, against the budget of 600 ps, and closed only on the slack that revision A's bank keeps behind the pin (163.3 ps). Revision B's forwarding logic lowered that slack to 127.8 ps. Revision B's top is revision A's layout, laid out against revision A's bank views, so it may spend any slack that those views show.

**The fix.** The ECO script (``flow/eco_revision.tcl``) now keeps every bank port path at revision A's slack. Before its edits it reads the start's extracted parasitics and measures the worst setup slack of the paths from each data input and to each data output (351 ports, ``find_timing_paths`` from or to the port). After the ECO's routing and extraction it measures them again, and each port whose paths are more than 0.5 ps slower gets a reserve on its budget for the repair alone, equal to the start's slack less the repair margin of 5 ps. The script writes the constraints as the session holds them (``write_sdc``), raises the maximum delay of each such port by its reserve, and repairs. The constraints are read again, without reserves, before the database, the views and the reports are written, so sign-off and the views read the budgets alone. A port named in the reserves that has no maximum delay in the written constraints stops the stage (tried on a port name that does not exist: ``eco: no maximum delay on port nosuch``).

On the release build's bank, 125 ports got a reserve after routing. The largest drops were these (the flow's extraction, both corners loaded):

.. list-table:: Setup slack of the ECO's slowest port paths, flow extraction
   :header-rows: 1

   * - port
     - start (A)
     - B after routing
     - B final
   * - ``vic_rsp_valid``
     - 159.6 ps
     - 122.4 ps
     - 168.0 ps
   * - ``vic_rsp_data[0]``
     - 158.9 ps
     - 123.1 ps
     - 168.4 ps
   * - ``vic_rsp_data[36]``
     - 107.9 ps
     - 98.9 ps
     - 127.9 ps
   * - ``rst``
     - 265.1 ps
     - 233.4 ps
     - 284.9 ps

The script's last report lists 92 ports below the start's figure, by up to 8.1 ps (``move_out_data[21]``: 181.2 against 189.3 ps). The start's figure there comes from an extraction made in the ECO's own session, which prices a different set of nets exactly than the final stage did; read on each revision's final parasitics in one session a corner (``report_checks`` from or to every port of a group, SS), every port group of revision B is within 1.7 ps of revision A or above it:

.. list-table:: Worst setup slack by port group, final parasitics, SS
   :header-rows: 1

   * - group
     - A
     - B
   * - ``lane0_valid``
     - 105.9
     - 105.9
   * - ``move_out_ready``
     - 106.1
     - 104.8
   * - ``vic_rsp_data``
     - 111.4
     - 128.0
   * - ``move_mask``
     - 114.7
     - 113.3
   * - ``bank_id``
     - 124.6
     - 122.9
   * - ``vic_rsp_valid``
     - 163.3
     - 168.9
   * - ``move_out_data`` (output)
     - 144.1
     - 143.3
   * - ``move_out_valid`` (output)
     - 156.1
     - 183.8
   * - ``vic_req_data`` (output)
     - 344.4
     - 400.7
   * - ``vic_req_valid`` (output)
     - 390.5
     - 389.0

The ECO now adds 233 cells (179 before), removes the same 10 and moves none; 300 may be added or moved. The flow's final figures are +9.65 ps setup at SS and +15.48 ps hold at FF (+7.58 ps and +15.48 ps before).

**Result.** ``make check-timing-flat FLAT_BANK=build/eco/flow/ksf_bank`` on the working tree's layouts (the rule that ``make checks-eco`` runs):

.. code-block:: text

   flat func SS: hold wns 33.6 tns 0.0, setup wns 22.7 tns 0.0
   flat func FF: hold wns 15.4 tns 0.0, setup wns 281.1 tns 0.0
   flat shift SS: hold wns 30.3 tns 0.0, setup wns 4114.7 tns 0.0
   flat shift FF: hold wns 10.7 tns 0.0, setup wns 5059.6 tns 0.0

Revision B's flat func SS setup is +22.7 ps (revision A: +24.6 ps); insertion delay 461.8 ps and skew 70.7 ps at SS.

The trap list of the sign-off tool's closing notes
--------------------------------------------------

The sign-off tool's notes on closing now say that a partition's timing views must be written in a session a corner, and from constraints without the clock port's driving cell. The views stage (``flow/views.tcl``) already does both: the make rule runs one session for each of SS, TT and FF, and the constraints leave the clock port's driver out when ``TIMING_VIEW`` is set. ``signoff/pending`` has no row whose reason starts with 'tool:', so none was tried again.

The clean build
---------------

A fresh clone of commit f94b150 with an empty ``build/`` ran ``make views THREADS=8`` from 19:52 to 21:22. Stages whose inputs were those of earlier runs were finished by the layout tool in seconds; the top's route, ECO and final stages ran in full (route stage 20:08 to 21:11). Every DEF, netlist, parasitics file and timing view of revision A at both levels is byte-equal to that of the working tree, and so to the layouts of ``runs/r18_release_1_1_second_run.rst``. The top's route stage needed the same three mend rounds (23, 12, 1, then 0 markers).

The clone was then brought to commit 84fa70f (the ECO fix above, an input only of revision B's layout) and ran ``make views-eco THREADS=8``: revision B's layouts and views at both levels, equal to the working tree's.

Sign-off
--------

A sign-off run refuses ``--record`` with ``--release``, so the records of the moved figures were written first, in the working tree on its equal layouts. Revision A's figures did not move (equal layouts), and their records stand from ``runs/r18_release_1_1_second_run.rst``. The first record run of ``kestrel_sf-eco`` was started while the bank's record run was still going, so its copy of the build held the bank's earlier report, and it failed ``levels`` (``no run of its own has judged this GDS``) and wrote the top's own power (32.30 mW) for the slice's. Its rows were not kept, and the run was made again once the bank's report was in.

In the clone, at commit f40d038 (the bank's record):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ksf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ksf_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Then ``kestrel_sf`` at commit f40d038 (its record unchanged, since its layouts are equal), started once the bank's release report was in:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail placed_cells: 35075 (at most 31500) [open: the top places 35,075 cells of its own ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL kestrel_sf (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars refuse an open item, so the top's open cell goal fails the run; every other check passed, the record among them. ``kestrel_sf-eco`` at commit 36d876a (its new record):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 66 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kestrel_sf-eco: 31 passed; not applicable: antenna, rebuilt, faults


.. list-table:: Sign-off figures of release 1.1
   :header-rows: 1

   * - figure
     - ``ksf_bank``
     - ``ksf_bank-eco``
     - ``kestrel_sf``
     - ``kestrel_sf-eco``
   * - setup slack, func SS
     - +75.2 ps
     - +41.7 ps
     - +18.6 ps
     - +18.6 ps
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
     - 27.69 mW
     - 142.69 mW with the banks
     - 143.05 mW with the banks
   * - placed cells
     - 18,489
     - 18,712
     - 35,075
     - 35,075
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Own checks
----------

In the clone, beside ``kestrel_sf``'s release run, ``make checks`` ran from 22:06 at commit f40d038 and ``make checks-eco`` after it; the clone was brought to commit 36d876a, which changes only the record file that no own check reads, while ``make checks-eco`` ran. Both ended with exit status 0.

.. code-block:: text

   PASS scan chains of ksf_bank: 8 chains, longest 718 flops
   PASS scan chains of kestrel_sf: 41 chains, longest 797 flops
   build/flow/ksf_bank/final.v: 791 SLVT of 18489 standard cells, 4.3%
   build/flow/kestrel_sf/final.v: 2291 SLVT of 35075 standard cells, 6.5%
   PASS traces
   flat func SS: hold wns 33.6 tns 0.0, setup wns 24.6 tns 0.0
   issue loop: worst path cmp_target_way[1]$_DFF_P_/QN -> sram_wrepl[31]$_SDFF_PP0_/D, setup slack 180.0 ps, reserve 80 ps
   PASS cell goals but the listed ones

   PASS eco-scan
   PASS eco-eq
   PASS check-x-eco
   PASS check-slvt-eco
   PASS check-floorplan-eco
   PASS check-timing-flat-eco
   PASS check-issue-loop-eco
   PASS check-traces-eco
   PASS check-top-eco

Revision B's bank has 841 SLVT cells of 18,712 (4.5%), its chains are 8 with the longest at 718 flops, and its issue loop closes in one cycle with 27.0 ps (``flight_set[24]`` to ``u_move_queue.head[16]``; 15.0 ps in ``runs/r18_release_1_1_second_run.rst``). Its flat timing in the clone equals the working tree's above (func SS setup +22.7 ps).

The bench's twelve runs, summed simulated wall time from the release runs' bench logs (``Verilator: $finish ... walltime``), under the load of the other runs: ``ksf_bank`` 29.4 s, ``ksf_bank-eco`` 33.9 s, ``kestrel_sf`` 23.3 s, ``kestrel_sf-eco`` 30.5 s. The target of 30 s stays unmet in ``ksf_bank-eco`` and ``kestrel_sf-eco``.

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal
     - 1.0.1
     - 1.1
     - state
   * - bank placed cells, at most 18,800
     - 20,432
     - 18,489
     - met
   * - top placed cells of its own, at most 31,500
     - 35,196
     - 35,075
     - open (``signoff/pending``)
   * - slice placed cells, at most 107,000
     - 116,924
     - 109,031
     - open
   * - hold buffers, bank and top, at most 1,000 and 1,800
     - 2,421 and 3,980
     - 522 and 1,773
     - met
   * - repeaters at the top, at most 1,000
     - 2,046
     - 1,135
     - open
   * - bank power, at most 30.40 mW
     - 31.12 mW
     - 27.58 mW
     - met
   * - slice power, at most 153.0 mW, logic 5% lower
     - 156.93 mW, logic 78.93 mW
     - 142.69 mW, logic 64.69 mW
     - met

The open goals were each missed by three or more different attempts (T1 to T4 in ``runs/r16_top_recovery.rst``, the two repair options and the clean builds in ``runs/r17_release_1_1_attempt.rst`` and ``runs/r18_release_1_1_second_run.rst``), and release 1.1 goes out from the clean build's layouts with them open. ``kestrel_sf`` therefore fails its release run on ``goals`` alone.

Hand-off
--------

``make handoff`` in the clone, after the four release runs, filled the four folders from the release reports:

.. code-block:: text

   handoff build/handoff/A/ksf_bank: sign-off PASS, 0 pending rows
   handoff build/handoff/A/kestrel_sf: sign-off FAIL, 1 pending rows
   handoff build/handoff/B/ksf_bank: sign-off PASS, 0 pending rows
   handoff build/handoff/B/kestrel_sf: sign-off PASS, 0 pending rows

The one pending row of revision A's top is its placed cells (``kestrel_sf:goals:placed_cells``).
