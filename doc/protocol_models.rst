Kestrel-SF protocol models
==========================

The ordering and replay rules of the filter are checked by two Murphi models in ``model/``. The message-level model (``ksf_messages.m``) treats every unit as a process that handles one message at a time. The bank-pipeline model (``ksf_pipeline.m``) steps the route stage, two banks, their victim bank and the back-invalidation queue one ``clk`` cycle at a time. Both are checked by Rumur with 4 threads, and ``make -C model`` (or ``make model`` at the top) runs them.

Each fix of the Kestrel-SF design review is a constant of the model that reads ``true``. The makefile also builds one variant per constant with it set to ``false``, and that variant must report an error, so every property is seen to fail once.

Properties
----------

Both models check the following.

- Ownership. A chiplet that has been answered for a line, and has not released it or been back-invalidated since, is listed in an entry that the filter still tracks or in a back-invalidation that has not left.
- One copy. No line is tracked in two places, counting main ways, victim rows, spills and moves in transit.
- Order. Requests to one line are applied in the order in which they were accepted.
- Eviction order. No request is applied to a line whose back-invalidation has not left, and none to a sector whose back-invalidation was queued before the request was accepted.
- Address. Every back-invalidation carries the address of the entry that it evicts.
- Deadlock freedom. From every reachable state, with credits returned, a state is reachable in which every queue is empty, no spill is unresolved and no walk runs. Credits can be withheld for any number of steps. In the message model that state must also have the layer's outstanding grants equal to the credits that the slice holds or that are on their way, because a core reset could otherwise clear a stuck queue.
- Unexpected messages are errors, for example a victim result that no operation waits for or that belongs to another operation, a ``spill_done`` without an unresolved spill, or a moved entry that is already in its new bank.

The pipeline model also checks that no held line is lost on the walk and that no walk read finds an entry that was moved in.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (4 threads)
   * - ``ksf_messages``
     - 2 banks, 2 sets, 1 main and 1 victim way per set, 2 chiplets, 4 lines in set 0 (two move from bank 0 to bank 1, one stays in each bank), queues of 1, layer of 1 entry, at most 3 requests per run, empty or filled start
     - 3,037,602
     - 126 s
   * - ``ksf_pipeline``
     - 2 banks, 2 sets, 2 main and 1 victim way per set, 12 lines, at most 3 requests per run, five filled start states
     - 214,054
     - 52 s
   * - ``ksf_pipeline``, revision B
     - as ``ksf_pipeline``, every menu line can also be looked up, and D has the partial tag of C
     - 819,055
     - 175 s

The message model runs with one main way, so that three lines already collide in a bank's set and the two moved lines overfill their destination. Its first version, with five lines, queues of 2 and no limit on requests, passed 170 million states in 15 minutes without finishing, and was cut to the size above. Compiling the generated C takes about 90 s for the message model. The whole of ``make -C model`` took 1,253 s for the two models and their ten variants, while other jobs shared the machine. The revision B run and its two variants took 476 s, also on a shared machine.

The five start states of the pipeline model are:

.. list-table::
   :header-rows: 1

   * - start
     - filter contents
     - requests offered
   * - 0
     - bank 0 set 0 holds A and B, C in the victim way
     - D (spills over C), C, J (same sector as C)
   * - 1
     - bank 0 set 0 holds B and C with D, bank 1 set 0 holds E and F with G
     - A and M (spills from both banks into victim row 0), D
   * - 2
     - walk of set 0 about to start, A moves from bank 0 to 1, M leaves bank 1's victim way for bank 0, N is a mover in a victim way of set 1
     - P (spills over N before set 1 is walked), E, G
   * - 3
     - set 0 walked, A moved into bank 1's victim way, set 1 under walk
     - G (spills over A), D, A
   * - 4
     - as 2, with an allocation of G queued in bank 1 ahead of the walk command
     - as 2

Variants
--------

.. list-table::
   :header-rows: 1

   * - model
     - constant set to false
     - error reported
   * - ``ksf_messages``
     - ``LINK_UP``
     - deadlock freedom: credits never return after a core reset
   * - ``ksf_messages``
     - ``MASK_SELECT``
     - back-invalidation with a wrong address
   * - ``ksf_messages``
     - ``WALK_HOLDS_ENTRY``
     - one copy per line
   * - ``ksf_messages``
     - ``WALK_VIA_REPLAY``
     - one copy per line
   * - ``ksf_messages``
     - ``SPILL_HOLD``
     - request applied before the back-invalidation of its line left
   * - ``ksf_pipeline``
     - ``ROW_BUSY``
     - no lost entry
   * - ``ksf_pipeline``
     - ``SPILL_HOLD_AT_WB``
     - request applied before the back-invalidation of its line left
   * - ``ksf_pipeline``
     - ``MASK_SELECT``
     - back-invalidation with a wrong address
   * - ``ksf_pipeline``
     - ``WALK_HOLDS_ENTRY``
     - deadlock freedom: the pointer advances while a mover from a victim way is still on its way to the route stage, and that move is never inserted
   * - ``ksf_pipeline``
     - ``MOVE_AFTER_WALK_READ``
     - moved entry walked twice
   * - ``ksf_pipeline``, revision B
     - ``LOOKUP_FLAG_ONLY``
     - ``LOOKUP`` reports a stale line
   * - ``ksf_pipeline``, revision B
     - ``REREAD_EXEMPT``
     - deadlock freedom: two ``LOOKUP`` operations of one set that miss in the victim bank hold each other's reread

The traces are short. Lines are named as in the start states, and cycles count from the start state.

- ``ksf_messages`` ``LINK_UP``: the layer grants a credit and the slice holds it, a core reset sets the counter to 0 while the layer still counts the grant, and the first eviction after the reset waits for a credit that never comes.
- ``ksf_messages`` ``MASK_SELECT``: after set 0 is walked, B (a line that the new masks put in bank 1) is allocated in bank 1 and then spilled over, and the victim bank rebuilds its address with the old masks.
- ``ksf_messages`` ``WALK_HOLDS_ENTRY``: the walk of set 0 in bank 0 reports done before its victim read has returned A, the pointer advances, a request for A allocates it in bank 1, and the move of A then arrives.
- ``ksf_messages`` ``WALK_VIA_REPLAY``: a request for B, routed to bank 0 before the commit, waits in the replay queue behind a victim lookup. The walk command issues past it and moves B to bank 1, and the request then allocates B again in bank 0.
- ``ksf_messages`` ``SPILL_HOLD``: from the filled start, A misses after a partial-tag match and spills B over C. A request for C from the other chiplet is applied while C's back-invalidation is still queued.
- ``ksf_pipeline`` ``ROW_BUSY``: start 1, bank 0 spills B over D at cycle 1 and bank 1 spills E over G at cycle 3. Bank 1's write restores bank 0's half as read before bank 0's write, so B is lost.
- ``ksf_pipeline`` ``SPILL_HOLD_AT_WB``: start 1, bank 1 spills at cycle 1 and bank 0 spills over D at cycle 3. Bank 0's spill waits in the victim queue, and a request for D at cycle 5 is applied in that gap.
- ``ksf_pipeline`` ``MASK_SELECT``: start 3, an allocation of G in bank 1 set 0 spills over A, which was moved in, and A's address is rebuilt with the old masks.
- ``ksf_pipeline`` ``WALK_HOLDS_ENTRY``: start 4, bank 1's walk of set 0 reports done at its write-back while its walk read of M is still queued. The pointer passes set 0 and then set 1, and the move of M reaches the route stage after the walk has ended, so it is never inserted (32 cycles).
- ``ksf_pipeline`` ``MOVE_AFTER_WALK_READ``: start 4, the allocation of G spills over M and holds bank 1's walk command behind the unresolved spill while credits are withheld. A reaches bank 1 and is inserted before bank 1's walk read, which then finds A and would send it back (18 cycles).
- ``ksf_pipeline`` revision B ``LOOKUP_FLAG_ONLY``: start 2, an allocation of P issues into bank 0 set 1, and a ``LOOKUP`` of P issues past it two cycles later. The allocation writes P back, and the ``LOOKUP``, which read the set before that write, reports P untracked (9 cycles).
- ``ksf_pipeline`` revision B ``REREAD_EXEMPT``: start 0, two ``LOOKUP`` requests for D issue three cycles apart. D is held nowhere, but its partial tag matches C in the victim way, so both go to the victim bank and miss there. Each reread then waits for the other's entry, and from cycle 8 no state is reachable in which bank 0 drains.

Findings
--------

Every case of the design review that the models contain is excluded by the specification as written: a spill over a line that a later request is about to reach, evictions during a walk, moves that spill into a victim way under walk, two banks spilling into one victim row, the walk deadlock and the double walk, and credits across a core reset. Two further cases depend on rules that the specification does not state.

**Walk command behind the route register.** The first pipeline model wrote the walk command only when the route register was empty. When the pointer advanced to set 1 while the route register held a ``RELEASE`` to set 1, the request waited for the walk of set 1 and the walk command waited for the request, so the walk never ended (start 2, about 20 cycles). The model now writes the walk command while the route register is held, as the specification's "while both ports are held" suggests. The specification should say that the walk command never waits for the route register.

**Walk command overtaking replayed requests.** A request to set s that was routed to its old bank before the walk and is waiting in the replay queue must be applied before that bank's walk read of s. If the walk command issues from the input queue past it, the request is later applied in the old bank and allocates a second copy of a line that has moved. The models send the walk command to the replay tail like a request while the replay queue holds anything, and the variant ``WALK_VIA_REPLAY`` shows the failure.

Decisions
---------

The specification left these points open, and the models take the following choices. Each should be written into the specification.

- The walk command goes to the replay tail like a request while the replay queue is not empty, and is written into the banks while the route register holds its requests.
- The bank's walk hold for set s starts when its walk command issues and ends when the pointer advances. Requests to s that were queued earlier are applied first.
- A spill is unresolved from the write-back that releases its operation's in-flight entry. Setting the hold when the victim bank takes the spill leaves a gap in which a replayed request to the set issues (variant ``SPILL_HOLD_AT_WB``).
- The mask select is the new masks when the spill's set is below the walk pointer, or is the set under walk and the bank's own walk read of it has completed. It is the old masks otherwise.
- The pointer advances only when every move of the set has been written back in its new bank, not when it has left the move queue.
- A victim walk read waits while the route stage has no room for the moves that it returns.
- Moves take a spill tag like an allocating request.
- The die-to-die layer must see ``bi_link_up`` low, and the credits that it sent before must have arrived, before ``bi_link_up`` rises again. The low time of at least 68 cycles covers both if the layer's view of ``bi_link_up`` and the credit wire together take fewer cycles.
- In the message model, a ``READ_EXCL`` removes every other holder at the point where it is applied, because the fabric snoops them from its response, and a core reset also clears what the chiplets hold.

Revision B
----------

Revision B of the bank lets a ``LOOKUP`` issue past the in-flight ``LOOKUP`` operations of its set, as the bank revision B section of the Kestrel-SF specification describes. The pipeline model carries it behind the constant ``REVISION_B``, which reads ``false``, and the makefile runs a copy with it set to ``true`` that must report no error. In that run every menu line can also be looked up, each in-flight entry has the lookup flag, and a ``LOOKUP`` takes its main hit and victim match from the set as read at issue. Victim results go to the oldest waiting request for their line, as the bank's wait queue gives, and a ``RELEASE`` is also offered while only ``LOOKUP`` requests of its line are pending. D (3) has the partial tag of C (2) in that run only, so that a request for D from start 0 goes to the victim bank and misses, and is then re-read as a main miss. The reread meets no set hold, as in the bank. One check is added: a ``LOOKUP`` must report its line as tracked exactly when the filter holds it outside the back-invalidation queue at the point where the ``LOOKUP`` is applied. With ``LOOKUP_FLAG_ONLY`` undone, every request entry is flagged, and with ``REREAD_EXEMPT`` undone, a reread waits like a revision B ``LOOKUP`` candidate while another unflagged entry of its set is in flight. Both variants must fail.

The run found no error in 819,055 states, so ownership, one copy, order, eviction order, address and drain hold under the revised rule, also when two ``LOOKUP`` operations of one set miss in the victim bank together. The ``REREAD_EXEMPT`` variant shows that the run reaches that case. A separate run with an added invariant that no two ``LOOKUP`` operations of one set are in their victim round trips together reported the invariant violated from start 1, so the model reaches the overlap that the forwarding of victim hits covers.

What the models leave out
-------------------------

- Request and response ports, the skid buffers and the response merge. Requests enter one route queue in acceptance order, so the port-0-first rule and the two-port hold are taken as given.
- Presence and state beyond the holder bits. The pipeline model has one chiplet, and neither model keeps ``SHARED`` and ``EXCLUSIVE`` apart.
- Partial-tag aliases in the pipeline model, where partial tags are exact except for D and C in the revision B run, so victim misses occur only in the message model and in that run.
- Parity and array errors, the ``BAD_OP`` and ``PARITY`` paths, ``LOOKUP`` outside the revision B run, the pseudo-LRU beyond one bit, the overflow bit and the clear after reset.
- The victim LRU bit, since the pipeline model has one victim way per set. The forwarding of victim hits between ``LOOKUP`` operations of one set is therefore argued in the specification and not checked. As in revision A, every decision in the model takes the write-back slot, so the model issues fewer ``LOOKUP`` operations back to back than the bank does.
- APB, the configuration crossing, commits refused or taken at once, and the reset synchronizers. Reset is modelled only in the message model, as one atomic step with ``bi_link_up``.
- Queue depths, which are 1 or 2 instead of 16, 32 or 10, so the models show back-pressure at every stage but not the sizes that the throughput needs. Throughput and latency are left to the workload run.
- Runs longer than 3 requests from each start state.
