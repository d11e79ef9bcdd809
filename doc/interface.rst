Kestrel-SF interface
====================

Kestrel-SF is one snoop-filter slice. It tracks, for every line that it holds, which of eight compute chiplets may have a copy. Two request ports take lookups from the fabric, two response ports return what the filter knew before each request, and a credit link carries back-invalidations to the die-to-die layer when the filter must forget a line. An APB port holds the hash masks and the status.

This document defines what is seen at the ports and at the APB registers. It is the reference for the testbench and for the reference model.

Clocks and ports
----------------

Every port but the APB group and ``apb_rst_n`` belongs to ``clk``. All outputs are driven from flip-flops and all inputs are captured in flip-flops, so no port reaches another port combinationally. The figures of this document hold for ``clk`` at 800 MHz and ``apb_clk`` at 100 MHz.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - request ready
   * - ``req0_data``, ``req1_data``
     - in
     - 64
     - request word
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - response valid
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - response ready
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 48
     - response word
   * - ``bi_valid``
     - out
     - 1
     - back-invalidation word valid, one cycle per word
   * - ``bi_data``
     - out
     - 56
     - back-invalidation word
   * - ``bi_credit``
     - in
     - 1
     - one credit for each cycle in which it is high
   * - ``bi_link_up``
     - out
     - 1
     - the credit counter is running
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous to ``apb_clk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 41
     - scan chain inputs
   * - ``scan_out``
     - out
     - 41
     - scan chain outputs

Handshakes
----------

A transfer on a valid/ready port happens at a rising edge of ``clk`` at which both signals are high. A sender that raises valid holds it and its data unchanged until the transfer. The slice never lowers ``req*_ready`` or ``rsp*_valid`` for any reason other than its own state, and ``rsp*_valid`` never depends on ``rsp*_ready`` in the same cycle.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 30:0
     - ``addr``
     - slice-local line address
   * - 33:31
     - ``op``
     - opcode
   * - 36:34
     - ``src``
     - requesting chiplet, 0 to 7
   * - 48:37
     - ``txid``
     - transaction id, returned in the response
   * - 62:49
     - reserved
     - ignored
   * - 63
     - ``parity``
     - even parity over bits 63:0 (the XOR of all 64 bits is 0)

.. list-table:: Opcodes
   :header-rows: 1

   * - ``op``
     - name
     - effect on the line's entry
   * - 0
     - ``LOOKUP``
     - none (non-allocating lookup)
   * - 1
     - ``READ_SHARED``
     - allocating: presence gains ``src``; state becomes ``SHARED``
   * - 2
     - ``READ_EXCL``
     - allocating: presence becomes ``src`` alone; state becomes ``EXCLUSIVE``
   * - 3
     - ``RELEASE``
     - presence loses ``src``; the entry is removed when presence becomes empty, and the state is otherwise kept
   * - 4 to 7
     - reserved
     - none; answered with status ``BAD_OP``

A line that the filter does not hold reads as presence 0 and state ``INVALID``. ``LOOKUP`` and ``RELEASE`` of such a line change nothing. The states are ``INVALID`` (0), ``SHARED`` (1) and ``EXCLUSIVE`` (2). An ``EXCLUSIVE`` line may be dirty in its one holder.

A request with wrong parity is answered with status ``PARITY``, whatever its op, and has no effect. Its ``txid`` and ``src`` fields are returned as received.

Response word
-------------

Every accepted request gets exactly one response, on the port that accepted it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``txid``
     - the request's transaction id
   * - 19:12
     - ``presence``
     - the line's presence before the request
   * - 21:20
     - ``state``
     - the line's state before the request
   * - 22
     - ``hit``
     - the filter held the line
   * - 23
     - ``victim``
     - the line was held in a victim way
   * - 25:24
     - ``status``
     - 0 ``OK``, 1 ``PARITY``, 2 ``BAD_OP``, 3 ``ARRAY_ERROR``
   * - 28:26
     - ``src``
     - the request's ``src``
   * - 46:29
     - reserved
     - 0
   * - 47
     - ``parity``
     - even parity over bits 47:0

With status other than ``OK``, ``presence``, ``state``, ``hit`` and ``victim`` are 0. ``ARRAY_ERROR`` answers a request whose set was read with a parity error in any of its entries or in its replacement word. Such a request has no effect. The set's entries are left in place, and the error is counted.

The fabric uses ``presence`` to decide which chiplets to snoop. It is exact for the line, except that after ``READ_SHARED`` a chiplet that has silently dropped the line is still listed.

Ordering
--------

The filter applies requests to one line in the order in which they were accepted. Requests accepted at the same edge on both ports are applied port 0 first. Every response reports the line as it stood just before its own request was applied, after every earlier request to that line.

Requests to different lines are independent, and their order is free, except that requests to one bank set are applied in the order in which they were accepted. Responses of one port may leave in any order, and no response order across ports is given.

The filter may evict a line at any time to make room. The eviction takes the line's entry as it stands at that point of the line's request order, and sends a back-invalidation with that presence and state. Requests to the line that are applied after the eviction find it untracked. A response to such a request does not leave before the back-invalidation of the eviction has left on the link. The same holds for every line of the evicted line's sector (address bits 30:4): a request to the sector that is accepted after the back-invalidation is queued waits for it to leave before it is applied.

A back-invalidation is sent for every eviction, and only for an eviction. Its presence is never empty.

Replacement
-----------

Each bank set has eight main ways and two victim ways, and starts empty after a core reset. The order of evictions follows from these rules alone, so a test that uses one set can predict which line leaves.

- An allocating request that misses takes the lowest-numbered free main way. With no free way, it takes the way that the set's tree pseudo-LRU names, and the entry there spills into a victim way.
- The pseudo-LRU is a tree of seven bits, all 0 after the clear. Bit 0 chooses the half of the ways, bit 1 the pair within ways 0 to 3 and bit 2 the pair within ways 4 to 7, and bits 3 to 6 the way within ways 0 and 1, 2 and 3, 4 and 5, and 6 and 7. In every bit, 0 chooses the lower-numbered ways. An allocating request that hits or allocates a main way points every bit on that way's path away from it. ``LOOKUP`` and ``RELEASE`` leave the tree unchanged.
- A spill goes into victim way 0 if it is free, else victim way 1 if it is free, else the way that the victim LRU bit names. After the spill, the bit names the other way. A hit in a victim way also sets the bit to the other way. The bit is 0 after the clear.
- A spill into a valid victim way evicts that way's entry, which is back-invalidated.
- ``RELEASE`` that empties an entry frees its way. An entry found in a victim way stays there.
- A moved entry is inserted as an allocating request that misses.

Back-invalidation link
----------------------

``bi_data`` carries one word in each cycle in which ``bi_valid`` is high. No handshake is needed beyond credits. The slice sends a word only while it holds a credit, and each word uses one.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 30:0
     - ``addr``
     - the evicted line
   * - 38:31
     - ``presence``
     - chiplets to invalidate
   * - 40:39
     - ``state``
     - the entry's state
   * - 44:41
     - ``seq``
     - words sent since the core reset ended, modulo 16; the first word has 0
   * - 54:45
     - reserved
     - 0
   * - 55
     - ``parity``
     - even parity over bits 55:0

The slice's credit counter is 0 when ``bi_link_up`` rises, and it counts up to 32. The die-to-die layer grants at most 32 credits that it has not seen used. ``bi_link_up`` is low while the core is in reset and rises on the fourth edge after the core logic leaves reset. The layer voids every earlier grant while ``bi_link_up`` is low, and grants its free entries again after it rises. Credits given while ``bi_link_up`` is low are ignored.

Back-invalidations leave in the order of the evictions of each bank. With credits withheld, a bank stops taking requests once one of them meets a set whose eviction waits for the link, so the slice soon stops accepting requests. It resumes once credits return, with nothing lost.

Hash
----

The ten low address bits are hashed with the 21-bit tag ``t = addr[30:10]``. Hash bit ``i`` is ``addr[i] XOR parity(t AND mask[i])`` for ``i`` from 0 to 9. Bits 7:0 give the set and bits 9:8 the bank. Masks 0 to 7 are the set masks and masks 8 and 9 the bank masks. The active masks are 0 after both resets have acted together, as described under Resets, so that the hash is the identity. Either reset alone leaves them unchanged, except for a core reset that closely follows an APB reset, as described under Resets.

Rebalance walk
--------------

A commit of new bank masks, while the filter holds lines, starts a walk. During a walk the filter keeps answering requests. Each line keeps its set and moves to the bank that the new masks give, with its entry unchanged. The walk goes over the sets in order. Until a set is walked, requests to it use the old bank masks, and afterwards the new ones. No eviction is caused by the walk other than those needed to fit moved entries into a full set. At the end of the walk, ``STATUS.walk_busy`` falls, and the old masks are gone. The responses are those of a filter whose masks never changed, apart from the evictions.

APB registers
-------------

Transfers follow AMBA APB with wait states. ``apb_pready`` is low while the APB logic is in reset and high otherwise. ``apb_prdata`` is 0 on writes and on errors. An address that is not listed, a write to a read-only register and an access with ``apb_paddr[1:0]`` not 0 are answered with ``apb_pslverr`` high and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x4B534601
   * - 0x004
     - ``CTRL``
     - write
     - bit 0 ``commit``: write 1 to send the staged masks to the core; reads 0
   * - 0x008
     - ``STATUS``
     - read, bit 3 write 1 to clear
     - bit 0 ``init_done``, bit 1 ``walk_busy``, bit 2 ``commit_busy``, bit 3 ``commit_refused``, bits 16:8 ``walk_set``
   * - 0x00C
     - ``ERRORS``
     - read
     - bits 15:0 requests with bad parity, bits 31:16 reads with an array error; each saturates, and a core reset clears both
   * - 0x010 + 4i
     - ``MASK0`` to ``MASK9``
     - read and write
     - bits 20:0 staged mask ``i``
   * - 0x040 + 4i
     - ``ACTIVE0`` to ``ACTIVE9``
     - read
     - bits 20:0 mask ``i`` as the core uses it for requests to the walked sets

A write of ``CTRL.commit`` sets ``commit_busy`` until the core has taken the staged masks. While it is set, writes to ``MASKi`` and ``CTRL`` are refused with ``apb_pslverr``. The core takes a commit as follows.

- If the core has accepted no request since its reset ended, all ten masks take effect at once. No walk is needed.
- Otherwise, if the staged set masks equal the active ones and no walk is running, the new bank masks start a walk.
- Otherwise the commit is refused: nothing changes and ``commit_refused`` is set.

``commit_refused`` stays set through later commits until software writes 1 to it or the APB logic is reset.

``STATUS`` and ``ERRORS`` show the core's state as it was at most 16 ``apb_clk`` cycles earlier. ``walk_set`` shows the set under walk, and 256 when no walk runs. ``init_done`` rises when the core's arrays are cleared after a core reset. The ``ACTIVE`` registers follow commits and the end of a walk with the same delay.

Resets
------

Both resets are asserted and released at any time, and each is synchronized in its own domain before it acts.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 64 ``clk`` cycles (80 ns)
     - every core register, the arrays (cleared after release), the credit counter, a walk in progress and the error counters
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the APB registers and staged masks

A reset shorter than its minimum may be missed or may act only in part.

The minimum of ``rst_n`` covers the handshakes that the core reset must clear. If the APB side samples the commit acknowledge just before the core reset clears it, the request falls two ``apb_clk`` cycles later, and the core must not leave reset before it has seen the fall (21 ``clk`` cycles of low time, allowing a cycle more at each synchronizer). With both resets, the active masks are cleared only if the core is still in reset when the APB reset has crossed into the core domain, up to five ``apb_clk`` and four ``clk`` cycles after ``apb_rst_n`` falls (40 cycles of low time). The minimum of 64 cycles leaves a margin over both.

**Core reset.** At the second rising edge of ``clk`` after ``rst_n`` falls, ``req*_ready``, ``rsp*_valid``, ``bi_valid`` and ``bi_link_up`` go low. Two edges later the rest of the core is reset. A request accepted before its port's ready fell, and not yet answered, is dropped without a response. Back-invalidations not yet sent are dropped. After ``rst_n`` rises, the core leaves reset within four edges, clears its arrays for 260 cycles at most, and only then raises ``req*_ready``. ``bi_link_up`` rises before the clear ends. The core then holds no lines. Its active masks are those of the last commit that took effect, unless the core reset counts as both resets (below). An APB reset alone does not clear them either. A walk in progress is dropped, and the core continues with the new bank masks, since it holds no lines to move.

**APB reset.** ``apb_pready`` goes low at the second rising edge of ``apb_clk`` after ``apb_rst_n`` falls, and rises at the fourth edge after ``apb_rst_n`` rises, when the APB registers have left reset, which ends any wait. A transfer in progress is dropped. A transfer whose access phase is held through the reset completes after ``apb_pready`` rises with ``apb_pslverr`` low, without effect: a write changes no register and a read returns 0. The core keeps running on its active masks, and a walk in progress continues.

**Both resets.** When ``rst_n`` and ``apb_rst_n`` are low at the same time, each for at least its minimum, and ``rst_n`` stays low until at least 60 ns after ``apb_rst_n`` falls, the slice starts as after power-up. Each domain is reset as above, and the active masks are cleared as well, so that the hash is the identity. A core reset whose ``rst_n`` falls less than 60 ns after ``apb_rst_n`` rises counts as both resets for the masks, which may then be cleared.

**Commit and status handshakes.** A commit is in flight from the write of ``CTRL.commit`` until ``commit_busy`` falls. Its request crosses to the core, the core takes the staged masks and answers, and the answer crosses back. A reset may act at any point of this, and the outcome depends only on how far the commit had gone. The core takes the staged masks within three ``clk`` edges of the write, before an APB reset can withdraw the request.

.. list-table:: Commit in flight at a reset
   :header-rows: 1

   * - reset
     - the commit
     - registers afterwards
     - software
   * - ``rst_n`` alone
     - A refusal that has reached the APB side stands, and nothing changes. In every other case the commit takes effect. If the core had not answered, or its answer had not reached the APB side, the core takes the commit again once it leaves reset, as a core that has accepted no request, so all ten masks take effect at once. A walk that the commit started is dropped, and its new bank masks are kept.
     - ``commit_busy`` falls after the core leaves reset. ``commit_refused`` is set only for a refusal that stands, and ``ACTIVE`` never shows masks of a refused commit. ``walk_busy`` is 0, and the ``MASK`` registers keep the staged masks.
     - Wait for ``commit_busy`` to fall and read ``commit_refused``, as after any commit.
   * - ``apb_rst_n`` alone
     - The core decides as if no reset had come, so the masks take effect at once, start a walk, or are refused. A walk continues through the reset.
     - ``commit_busy`` and ``commit_refused`` read 0, also after a refusal. The ``MASK`` registers read 0, and ``ACTIVE`` shows the masks that the core uses.
     - Read ``ACTIVE`` once ``walk_busy`` is low to learn whether the commit took effect, and stage the masks again before the next commit.
   * - both
     - The commit is dropped, whatever the core had done with it.
     - As after power-up. ``commit_busy``, ``commit_refused``, ``MASK`` and ``ACTIVE`` read 0.
     - Stage the masks and commit again. With no request accepted since the reset, they take effect at once.

The status handshake runs continuously, and no reset leaves it stopped. The registers keep the delay given under APB registers, except as the table states, and software needs to do nothing.

.. list-table:: Status handshake at a reset
   :header-rows: 1

   * - reset
     - what ``STATUS``, ``ERRORS`` and ``ACTIVE`` show
   * - ``rst_n`` alone
     - The copy pauses while the core is in reset, and the registers keep the last copy, but ``init_done`` falls, since it crosses on its own. The core restarts the handshake as it leaves reset. From 16 ``apb_clk`` cycles after ``rst_n`` rises, the registers show the reset state: ``init_done``, ``walk_busy`` and both error counts 0, ``walk_set`` 256 and the active masks unchanged. ``init_done`` rises after the clear.
   * - ``apb_rst_n`` alone
     - The copy keeps running, so the first read after the reset is as current as any other.
   * - both
     - As for ``rst_n`` alone, with ``ACTIVE`` reading 0.

Test modes
----------

With ``scan_mode`` high, both reset synchronizers pass their reset input straight through. With ``scan_en`` high, every clock gate is open and every flip-flop but the synchronizers shifts from ``scan_in`` to ``scan_out`` on 41 chains. Chain ``8b+c`` is chain ``c`` of bank ``b``, chains 32 to 39 hold the other ``clk`` flops and chain 40 the ``apb_clk`` flops. In functional operation both inputs are 0.

Latency
-------

With ``rsp*_ready`` held high and no other traffic, a request that hits in a main way completes its response handshake at the tenth edge after its request handshake or earlier, and one that hits in a victim way at the fourteenth or earlier. A request that misses completes by the same edge as a main-way hit, or by the eighteenth edge when its address bits 19:10 equal those of a line in a victim way of its set.

Revision B
----------

Revision B differs from revision A, which the sections above describe, only in when a bank applies a ``LOOKUP``. Its ports, words, registers and rules are those of revision A, except as stated here.

**Overlapping LOOKUPs.** ``LOOKUP`` requests to lines of one bank set may be in progress together. A ``LOOKUP`` never overlaps a request of another kind to its set, and no other two requests to one set overlap. Requests answered with ``PARITY`` or ``BAD_OP`` belong to no set and are outside this rule.

**Response order.** Responses of one port may still leave in any order, and no order across ports is given. In revision B a ``LOOKUP`` answered from a main way can leave before an earlier ``LOOKUP`` of its set that is answered from a victim way (the two are to different lines). Two ``LOOKUP`` requests of one line that are in progress together report the same presence and state, and may leave in either order.

**Outcomes on one set.** Where a ``LOOKUP`` meets a request of another kind on its set, revision B behaves as revision A. The request accepted first is applied first, and the ``LOOKUP`` reports the line as every earlier request left it.

.. list-table::
   :header-rows: 1

   * - the ``LOOKUP`` meets
     - applied first
     - the ``LOOKUP`` reports
   * - ``READ_SHARED`` or ``READ_EXCL`` accepted earlier
     - the allocating request
     - the entry that the request left, with ``hit`` 1
   * - ``READ_SHARED`` or ``READ_EXCL`` accepted later
     - the ``LOOKUP``
     - the line before the allocation
   * - ``RELEASE`` accepted earlier
     - the ``RELEASE``
     - the entry without ``src``, or the line untracked if its presence became empty
   * - ``RELEASE`` accepted later
     - the ``LOOKUP``
     - the entry before the release
   * - an earlier request whose allocation evicts a line of the set
     - the allocation, and the ``LOOKUP`` waits until the back-invalidation has left
     - the evicted line untracked, and the line that moved to a victim way with ``victim`` 1
   * - the walk of its set
     - a ``LOOKUP`` routed before the walk reaches the set, in the old bank and before any entry moves; one routed later, after every entry of the set has moved
     - the line's entry, which the move leaves unchanged. The move inserts the line as an allocating request that misses, so a line that stood in a victim way can move into a main way, and ``victim`` follows where the move placed it

**Replacement.** The victim LRU bit follows the victim-way hits of overlapping ``LOOKUP`` requests in their acceptance order, so the order of evictions is that of the Replacement section.

**Latency.** With ``rsp*_ready`` held high and no other traffic, ``LOOKUP`` requests to one bank set, accepted one per cycle on one port, each complete their response handshake at the tenth edge after their own request handshake or earlier, provided that every one of them hits in a main way or has address bits 19:10 unlike those of every line held in a victim way of the set. The lines in the victim ways follow from the Replacement section. Revision A answers such a stream at one request every four cycles.

A ``LOOKUP`` that misses in the main ways while its address bits 19:10 equal those of a line in a victim way of its set is looked up in the victim bank. It is answered as in revision A, hit or miss, and the later requests to its set, apart from those already in progress with it, wait for that answer as in revision A.
