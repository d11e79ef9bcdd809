Kestrel-SF design review
========================

Each finding against the plan is listed with the case that fails, its severity, the fix that the specification now carries, and the testbench run or model that covers it. Testbench runs are named by their plusargs, followed by the task or phase inside the run. The models are ``model/ksf_messages.m`` and ``model/ksf_pipeline.m``, which ``make -C model`` runs together with one variant of each model per fix, in which the fix is undone and the model must report an error.

Plan findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Uniform addresses nearly always miss. Once every set has spilled, every miss reads its victim row, so each victim bank gets 1.0 reads and 0.33 spill writes per cycle on one port, which limits the slice to about 1.5 lookups per cycle.
     - high
     - The replacement word keeps a valid bit and a 10-bit partial tag for each victim way and a victim LRU bit. A miss reads the victim bank only on a partial-tag match, and a spill costs one read and one write (about 0.67 accesses per cycle for a pair of banks).
     - ``test=workload,seed=1``, task ``test_workload`` (``lookups_per_cycle`` of 2.0 after every set has spilled, ``victim_port_busy_pct``)
   * - R2
     - The 256x128 victim macro has no write mask. Banks 0 and 1 spill into set 17 four cycles apart, and the second write restores bank 0's half from its stale copy, so the first spilled entry and its back-invalidation are lost.
     - high
     - ``ksf_victim`` owns every read-merge-write, and a row is busy for both banks from its read to its write.
     - ``test=eviction_order,seed=6``, task ``victim_row_two_banks`` and the shared victim row phase of ``test_eviction_order``, ``ksf_pipeline`` (two banks spill into one row), variant ``ROW_BUSY``
   * - R3
     - A victim-bound operation holds its in-flight entry from edge 3 to about edge 12. With every miss victim-bound, a bank needs about 4.75 of its five entries, and the slice falls to 1.7 to 1.9 lookups per cycle.
     - high
     - The bank picks the spill way from its partial tags, posts the spill and releases the entry at write-back. Only a partial-tag match holds an entry across the round trip, so five entries remain enough.
     - ``test=workload,seed=1``, task ``test_workload``, ``ksf_pipeline`` (five entries, no deadlock)
   * - R4
     - With an 8-entry input queue and in-order ports, a bank that receives two requests in a cycle stalls the ports 9 to 18 times in 10,000 cycles at a third modifying, so the slice reaches about 1.998 lookups per cycle.
     - medium
     - The input queue has 16 entries, and the route stage stops by a free count that includes the requests in its own register.
     - ``test=workload,seed=1``, task ``test_workload`` (also prints the most outstanding requests of each port, which bounds the queues' occupancy)
   * - R5
     - Two requests per cycle cannot be compared with 32 queued back-invalidations through the queue's one read port, which the link also needs. An eviction decided at cycle c reaches the queue at c+2, so a request to its sector routed at c+1 passes unchecked.
     - high
     - A flop table of sector keys in ``ksf_route`` holds every back-invalidation from the cycle in which ``ksf_victim`` produces it until it leaves on the link (32 entries for the queue and 4 for words in transit).
     - ``test=eviction_order,seed=6``, task ``eviction_trial`` (a request to the evicted sector at each cycle from c+1 to c+4), ``ksf_messages``, ``ksf_pipeline``
   * - R6
     - A request on port 0 to bank 1, set 9 is held by a sector match. A request on port 1 to the same set one cycle later is not held and is served first.
     - medium
     - While any request is held, the route stage holds both ports.
     - ``test=eviction_order,seed=6``, sector hold phase of ``test_eviction_order`` (the models take one route queue in acceptance order and do not cover it)
   * - R7
     - Moves were issue candidates held by the walk hold until every bank had finished the set, inserts included, so the walk deadlocked. Exempting moves alone lets a move reach bank 1 before bank 1's own walk read of the set, which then sends the moved entry back with a wrong address.
     - high
     - Moves are exempt from the walk hold, and a move into set s is sent only after the destination bank's own walk read of s has completed.
     - ``test=walk,seed=4``, sets 40 and 41 of ``test_walk`` and task ``walk_move_spill_victim``, ``ksf_messages``, ``ksf_pipeline``, variant ``MOVE_AFTER_WALK_READ``
   * - R8
     - ``rst_n`` falls just before an edge at which ``req0_valid`` and ``req0_ready`` are high. The fabric retires the request and the port register is reset on that edge, and ``apb_pready`` does the same on ``apb_rst_n``. A credit counter reset to its full count while back-invalidations are unreturned lets the slice send more words than the layer can hold.
     - high
     - Port outputs are lowered before the logic behind them resets (see case 5). The credit counter starts at 0 after a core reset, and the layer grants its free entries again (see case 4).
     - ``test=reset_core,seed=7``, transfer phase sweep of ``test_reset_core``, ``test=reset_apb,seed=8``, task ``apb_reset_phase``, ``test=bi_queue,seed=5``, task ``credit_reset``, ``ksf_messages``
   * - R9
     - The farthest top sinks lie about 570 um from the clock entry at the southwest corner and need about 350 ps at SS, over the 300 ps planned for the trunk.
     - medium
     - About 250 ps is budgeted to each bank's clock pin and at most 250 ps inside a bank, with the far top sinks balanced to the bank registers. The total stays within 595 ps.
     - insertion-delay and skew script on the first clock tree of each level and on the flat design

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - P spills over line X in set s, and Q for X follows one cycle later. Q has passed the sector check before the back-invalidation of X exists, so without a hold in the bank it is applied and answered before that back-invalidation leaves.
     - high
     - A candidate is not issued while its set has an unresolved spill of this bank, and the spill is unresolved from the write-back that releases P's in-flight entry until ``spill_done``. The sector table covers the requests that are routed later.
     - ``test=spill_hold,seed=12``, task ``spill_then_same_line``, ``ksf_pipeline``, variants ``SPILL_HOLD_AT_WB`` and ``SPILL_HOLD``
   * - 2
     - During a walk, a spill evicts an entry that was moved into the bank. The victim bank rebuilds its address with the old bank masks and back-invalidates a line that was never held.
     - high
     - The victim bank rebuilds the evicted entry's address with the new bank masks once the spilling bank's own walk read of the set has removed the movers, and with the old masks before.
     - ``test=walk,seed=4``, task ``walk_evict_moved``, ``ksf_pipeline``, variants ``MASK_SELECT`` of both models
   * - 3
     - A move is inserted into a full set and spills into a victim way while the walk read of that set is still removing a mover from it. The walk result then clears the valid bit that the spill has just set, and the spilled entry is lost to the bank.
     - high
     - The walk keeps its in-flight entry until the victim result has returned and the replacement word is written. The move-out buffer has 10 entries, one for each main and victim way of a set.
     - ``test=walk,seed=4``, task ``walk_move_spill_victim``, ``ksf_pipeline``, variants ``WALK_HOLDS_ENTRY`` of both models
   * - 4
     - After a core reset the slice's credit counter is 0, but the die-to-die layer cannot tell when to grant its free entries again. If it keeps its old grants the link stops, and if it grants during the reset the credits are lost.
     - high
     - The new output ``bi_link_up`` is low while the core is in reset. The layer voids its grants while it is low and grants its free entries after it rises.
     - ``test=bi_queue,seed=5``, task ``credit_reset``, ``ksf_messages``, variant ``LINK_UP``
   * - 5
     - With assertion asynchronous, ``rst_n`` falls just before an edge at which a handshake completes, and the register behind the port is reset on that edge, so the transfer is lost.
     - high
     - The reset is synchronized for assertion as well as release. The port outputs fall at the synchronizer's output, two edges before the rest of the core is reset, so no port accepts a transfer that the logic then discards.
     - ``test=reset_core,seed=7``, transfer phase sweep of ``test_reset_core``, ``test=reset_apb,seed=8``, task ``apb_reset_phase`` (not modelled)
   * - 6
     - A commit starts a walk while a bank's mask select still reads 1, as it does after reset and after every walk. A spill into a set not yet walked, posted before the commit and merged by the victim bank after it, or posted after the commit but before the bank's first walk command, is rebuilt with the new bank masks. Its back-invalidation then names a line other than the evicted one.
     - high
     - The victim bank chooses the bank masks as it merges the spill, from the set under walk and the spilling bank's report that it has walked that set, and does not read the mask select.
     - ``test=walk,seed=4``, task ``walk_commit_spill`` (a spill at each edge from 10 before to 6 after the commit's APB write completes, with no walk since reset and after a walk)

The models also found two cases that the specification leaves open. Both are described in the Kestrel-SF protocol models document and listed with their directed tests among the model cases in the test inputs.

Revision B plan
---------------

The plan of bank revision B was reviewed on its own. Its testbench tasks run inside the named runs on the revision B sources, and the model is the revision B run of ``ksf_pipeline``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Two ``LOOKUP`` operations of one set miss in the main ways, match the partial tag of a line in a victim way and miss in the victim bank. Read literally, the revised issue rule holds each reread after a victim miss by the other's unflagged entry, so neither entry is released and the slice stops. The plan named neither the holds that the reread meets nor the number of returned misses that can wait for it.
     - high
     - None in the RTL, where the reread already meets no set hold, full-table hold or victim-queue hold. The specification now states the exemption and why it is safe, and that up to four returned ``LOOKUP`` operations of one set wait for their rereads in their own in-flight entries.
     - ``ksf_pipeline`` revision B, in which D has the partial tag of C, and variant ``REREAD_EXEMPT``. ``test=eviction_order,seed=6``, task ``lookup_victim_miss`` (pairs and fours of same-set victim misses, and a miss beside a hit, each followed by a main hit and an allocating miss of the set).
   * - B2
     - The interface promised ten edges to every ``LOOKUP`` of a one-port, one-per-cycle stream that misses in the main ways. One whose address bits 19:10 match a victim-way line goes to the victim bank and, on a miss there, completes 16 edges after its request. The requests of its set that are accepted four or more cycles after it wait for that answer.
     - medium
     - The guarantee is limited to streams in which every ``LOOKUP`` hits a main way or has address bits 19:10 unlike those of every victim-way line of its set. Any other ``LOOKUP`` is answered as in revision A.
     - ``test=latency,seed=2``, task ``lookup_stream`` (48 same-set ``LOOKUP`` operations one a cycle on one port, alone and with a victim hit or a victim miss at the 21st).
   * - B3
     - The row for revision A's same-set stream said that the replay queue fills. In fact the port's limit of 32 outstanding responses stops the stream first, and the replay queue never holds more than about 30 requests.
     - low
     - The row is corrected.
     - None needed. The row only describes revision A, which is unchanged.
   * - B4
     - The victim bank section reads as if the victim hit of a ``LOOKUP`` rewrote its row, and the latency row left out that the victim lookups of one set are served one row read at a time. The RTL never writes a row for a ``LOOKUP``, and it reads one row at most every second cycle.
     - low
     - Both sections are corrected. With four victim hits in one set the last replacement-word write enters the issue register at edge 17.
     - ``test=replacement,seed=11``, victim hit phase of ``lookup_overlap`` (three victim hits of one set in flight together), ``test=eviction_order,seed=6``, task ``lookup_victim_order``
   * - B5
     - The ECO figures gave only the added cells, not the cells moved, and gave no timing for the flag's own D input or for the forwarding path from ``vic_rsp_*``.
     - low
     - The estimates now include about 240 cells added or moved, two gates (40 to 50 ps at SS) on the flag input, and the base layout's slack on the issue loop (124.1 ps) and on the forwarding path (265.8 ps).
     - ``make checks-eco`` (issue loop at SS on revision B's layout, 24.5 ps of slack in one cycle) and the ``[frozen]`` check of ``signoff/ksf_bank-eco.toml`` (159 cells and 5 flops added, none moved), both in the run of the run record "Sign-off from a clean checkout".
   * - B6
     - The plan did not name the clock of the flags. If a flag were on its entry's gated leaf and its gate missed ``cmp_hold``, the flag would stay set while its ``LOOKUP`` waits for the victim bank.
     - low
     - The flags are plain flops on ``clk``, on an ungated leaf as ``flight_valid`` is, and the specification states this.
     - No directed test, since there is no gate to miss. ``lookup_overlap`` and ``lookup_victim_order`` exercise the clear at ``cmp_hold``.
   * - B7
     - Wording. "In the three cycles before that decision" took in the decision's own edge. The row for a ``LOOKUP`` behind a victim-bound one was hard to read. "No other two requests to one set overlap" left out the port-error requests. The walk row implied that ``victim`` keeps its value across the move.
     - low
     - The sentences are rewritten. Port-error requests belong to no set, and after the move ``victim`` follows where the moved line was placed.
     - None needed for the wording. ``test=walk,seed=4``, task ``lookup_walk``, checks the answers across the walk.
