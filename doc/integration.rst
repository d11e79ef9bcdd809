Kestrel-SF integration notes
============================

Kestrel-SF is delivered as the hard macro ``kestrel_sf``, 425.574 x 155.52 um in ASAP7 for an 800 MHz core clock. Four copies of the hard macro ``ksf_bank`` (85.374 x 130.68 um) stand along its north edge, and both levels are handed off with their own views. The behaviour at the ports is defined in the Kestrel-SF interface document, and the implementation in the Kestrel-SF specification. These notes give what is needed to place, feed, clock, reset and time the slice on the die.

Each level of each revision has its own sign-off configuration. On the layouts of commit babbe31, ``ksf_bank``, ``ksf_bank-eco`` and ``kestrel_sf-eco`` pass sign-off. ``kestrel_sf`` passes every check and every target of the specification, but misses its own goal of 31,500 placed cells with 32,304 and is therefore not signed off. Each hand-off folder carries the report of its configuration's last sign-off run and the open items that apply to it, and the figures below are those of these layouts, each from the run that it names.

Views and corners
-----------------

``make handoff`` builds one folder for each revision and level, ``build/handoff/<revision>/<level>/``, where the revision is ``A`` or ``B``. ``make`` alone builds the views of both revisions without the sign-off results.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - layout of the final database with the standard cells, and for the top the banks' layout
   * - ``<level>.lef``
     - abstract with outline, pins and obstructions
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing model at each corner
   * - ``<level>.v``
     - netlist of the final layout, fillers included
   * - ``<level>.spef``
     - parasitics extracted from the final layout
   * - ``<level>.sdc``
     - constraints of mode ``func`` as the final layout was timed
   * - ``signoff.json``, ``signoff.txt``
     - report of the last sign-off run and its summary, which lists the inputs that have changed since that run
   * - ``pending.txt``
     - rows of the pending list that apply to the level
   * - ``manifest.sha256``
     - SHA-256 of every other file, for ``sha256sum -c``

The 23 SRAMs, the register file among them, have no layout in the kit, so the GDS holds them as empty cells of their own names, which the memory layouts must replace. The kit has one set of extraction rules, so one SPEF serves every corner.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - power, clock slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

The timing models are written from the final database with propagated clocks and the extracted parasitics, so their clock-to-output, setup and hold arcs include each clock's insertion delay. They model mode ``func`` (``scan_mode`` at 0) with ``scan_en`` left free, so the scan arcs are present, and the driver of the clock ports is left out. Shift mode, with its 10 ns core clock, is timed at each level by sign-off and has no view of its own.

The SRAMs have a typical Liberty view only, which every corner uses with a 10% derate on their delays. Any figure that includes an SRAM's delay, setup or hold is therefore an estimate at SS and FF: the slacks inside both levels, and every arc of the SS and FF models whose path runs through an SRAM. The SRAMs' power is assumed as well (Kestrel-SF specification, section Memories), so the IR drop figures are estimates too.

Pins
----

Every signal pin of the top lies on its west, south or east edge, and the north edge has none. The positions are those of the abstracts.

.. list-table:: ``kestrel_sf`` pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - south
     - M5
     - ``clk``
     - x = 3.984 to 4.008
   * - south
     - M5
     - ``rsp0_valid``, ``rsp0_data``, ``rsp0_ready``
     - x = 58.66 to 63.38
   * - south
     - M5
     - ``rsp1_valid``, ``rsp1_data``, ``rsp1_ready``
     - x = 110.30 to 115.03
   * - south
     - M3
     - ``rst_n``
     - x = 186.336 to 186.354
   * - south
     - M3
     - ``req0_valid``, ``req0_data``, ``req0_ready``
     - x = 191.30 to 196.00
   * - south
     - M3
     - ``req1_valid``, ``req1_data``, ``req1_ready``
     - x = 254.38 to 259.07
   * - west
     - M4
     - APB group, ``apb_clk``, ``apb_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - y = 0.77 to 26.98
   * - west
     - M4
     - ``apb_pwdata[28:21]``, which no register reads
     - y = 153.98 to 154.66
   * - east
     - M4
     - ``bi_credit``, ``bi_link_up``, ``bi_valid``, ``bi_data``
     - y = 25.54 to 32.66

The bank's pins all lie on its south edge, which faces the top's south strip. Every signal pin is on M3 and the clock pin on M5. The groups run west to east.

.. list-table:: ``ksf_bank`` pins
   :header-rows: 1

   * - layer
     - pins
     - position (um)
   * - M3
     - ``scan_en``, ``scan_in``, ``scan_out``, ``rst``, ``bank_id``, ``lane*``, ``lane_free``
     - x = 25.27 to 34.51
   * - M5
     - ``clk``
     - x = 42.672 to 42.696, the centre of the edge
   * - M3
     - ``move_*``, ``walk_read_done``, ``move_pending``, ``init_done``
     - x = 46.15 to 55.67
   * - M3
     - ``rsp_valid``, ``rsp_data``
     - x = 64.87 to 67.05
   * - M3
     - ``vic_req_*``, ``vic_rsp_*``, ``spill_done_*``
     - x = 73.44 to 80.37

Supplies
--------

Each level has one supply pair, ``VDD`` and ``VSS``. The top's supply pins are its M7 straps, 0.544 um wide, which run north to south over the whole die in a ``VDD`` and ``VSS`` pair every 5.4 um. The die's M8 straps must run every 10.8 um from y = 5.4 um and land on every M7 strap that they cross, because the figures below assume those feed points and no others. Inside the top, the M7 straps feed the banks where they cross the banks' supply pins, which are M6 straps 0.288 um high across the bank's full width, a pair every 5.4 um.

The specification allows 3% of static drop on each rail, 1% inside a bank and 2% at the top.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - fed at
     - share
     - ``VDD``
     - ``VSS``
     - worst at
   * - ``ksf_bank``
     - the top's M7 straps over ``u_bank0``
     - 1%
     - 0.33% (2.28 mV)
     - 0.23% (1.63 mV)
     - the replacement SRAM's clock gate (``VDD``), an input buffer at the south edge (``VSS``)
   * - ``kestrel_sf``
     - the die's M8 straps
     - 2%
     - 1.06% (7.41 mV)
     - 1.01% (7.06 mV)
     - the back-invalidation register file

The figures are those of each level's sign-off run on the layouts of commit babbe31. The other bank copies see the same strap pitch at other phases. The bank of revision B has 0.33% (2.30 mV) on ``VDD`` and 0.23% (1.63 mV) on ``VSS`` in its own sign-off run.

Clocks
------

``clk`` enters at the top's south edge on M5, 4 um from the southwest corner, and ``apb_clk`` at the west edge on M4. The two clocks are asynchronous. Each level has its own tree from its clock pin. The top's tree drives the banks' clock pins about 200 ps ahead of the top's registers, so that the registers of both levels are clocked with about the same latency (Kestrel-SF specification, section Clock tree).

.. list-table:: Insertion delay from the clock pin, ``func``
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, every register and SRAM
     - 362.7 to 444.0 ps
     - 271.8 to 333.3 ps
     - 220.0 to 271.7 ps
   * - ``clk``, mean at the port registers
     - 412.0 ps
     - 307.2 ps
     - 247.9 ps
   * - ``apb_clk``, every register
     - 247.6 to 256.8 ps
     - 182.2 to 192.5 ps
     - 144.6 to 155.9 ps
   * - ``apb_clk``, mean at the port registers
     - 244.3 ps
     - 183.2 ps
     - 148.2 ps

The ranges are those of the project's flat timing check over both levels (``make check-timing-flat``), and the means those of the top's sign-off run, both on the layouts of commit babbe31. The two runs extract the parasitics separately, and the sign-off run times the banks from their timing views, so a mean can lie a few picoseconds outside the flat range. The lowest ``clk`` figures are the banks' SRAMs, which are clocked ahead of the banks' registers. The port budgets of the specification count from the mean arrival at the port registers. The fabric, the die-to-die layer and the APB master must therefore clock the registers that face the slice with that latency, or take any difference from their own share of each budget. The timing models carry the latency in their arcs, so a timing run with them needs no further adjustment.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is sampled by the synchronizer of its own domain, so its clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 64 cycles (80 ns)
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4 cycles
   * - both, as at power-up
     - both
     - each its own minimum, at the same time, and ``rst_n`` low until at least 60 ns after ``apb_rst_n`` falls

At power-up both resets must act together, since only then are the active hash masks cleared (Kestrel-SF interface, section Resets). The slice then comes up as follows.

#. ``req*_ready``, ``rsp*_valid``, ``bi_valid`` and ``bi_link_up`` are low from the second ``clk`` edge after ``rst_n`` falls, and ``apb_pready`` from the second ``apb_clk`` edge after ``apb_rst_n`` falls.
#. ``apb_pready`` rises at the fourth ``apb_clk`` edge after ``apb_rst_n`` rises.
#. The core leaves reset within four ``clk`` edges after ``rst_n`` rises, and ``bi_link_up`` rises on the fourth edge after that.
#. The core clears its arrays for 260 cycles at most and raises ``req0_ready`` and ``req1_ready`` only when the clear ends. ``STATUS.init_done`` shows the end of the clear within 16 ``apb_clk`` cycles.
#. The hash masks are 0, so the hash is the identity. A commit of new masks before the first request takes effect at once, without a walk.

Either reset alone resets its own domain and leaves the active masks unchanged, except for a core reset that closely follows an APB reset (Kestrel-SF interface, section Resets). A commit or status handshake in flight at a reset has the outcomes given in the Kestrel-SF interface document (section Resets).

Back-invalidation link
----------------------

The link has no handshake beyond credits. The slice's credit counter is 0 when ``bi_link_up`` rises and counts up to 32, and each cycle with ``bi_credit`` high gives one credit. The die-to-die layer must void every grant made while ``bi_link_up`` was low and grant its free entries, at most 32, once it rises. Credits given while ``bi_link_up`` is low are ignored. The slice sends a word only while it holds a credit, so with credits withheld it stops accepting requests soon after, and resumes with nothing lost once credits return (Kestrel-SF interface, section Back-invalidation link).

Revisions
---------

Revision B is a functional ECO of ``ksf_bank`` alone, in which a ``LOOKUP`` may overlap other ``LOOKUP`` operations of its bank set. Its ports, words, registers and minimum reset times are those of revision A. A stream of same-set ``LOOKUP`` requests is answered at one per cycle instead of one every four cycles, and a ``LOOKUP`` answered from a main way can leave before an earlier ``LOOKUP`` of its set that is answered from a victim way (Kestrel-SF interface, section Revision B, and Kestrel-SF specification, section Bank revision B).

The ECO is made on the routed bank of revision A, whose clock tree, macros, pins and outline stay frozen. The top's netlist and placement are unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - revision B
   * - ``ksf_bank`` GDS, netlist, SPEF, constraints
     - from the ECO'd layout of the bank
   * - ``ksf_bank`` timing models
     - written from the ECO'd layout, as for revision A
   * - ``ksf_bank`` abstract
     - written from the ECO'd layout, with the outline and pins of revision A
   * - ``kestrel_sf`` netlist, SPEF, constraints
     - those of revision A
   * - ``kestrel_sf`` GDS
     - the top's final database of revision A, streamed with the bank layout of revision B
   * - ``kestrel_sf`` timing models and abstract
     - written from the top's final database of revision A with the bank's timing models of revision B

Revision B is signed off with its own configurations, ``ksf_bank-eco`` and ``kestrel_sf-eco``. Its hand-off needs the bank's ECO layout and a sign-off run of each configuration, and ``make handoff`` stops with the name of the missing file until they exist.
