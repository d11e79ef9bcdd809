Kestrel-SF specification
========================

Kestrel-SF is the hashed snoop-filter slice of the server processor's I/O die. The die carries 16 slices, and each filters snoops for eight compute chiplets. Two 64-bit request ports enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array. Full sets spill into two victim banks at the top. Lines that the filter must forget leave as back-invalidations on a 56-bit credit link to the die-to-die layer. The slice is built in ASAP7 for an 800 MHz core clock.

The behaviour at the ports and registers is defined in the Kestrel-SF interface document. This document gives the implementation: levels, pipelines, internal interfaces, memories, floorplan, clocking, power and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
   * - top
     - ``kestrel_sf``
     - 1
     - 25,000
   * - partition
     - ``ksf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16,100 each

The cell figures are those of the first synthesis with the replay queue at its largest accepted depth, which comes nearest the plan's 22,000 cells per bank. The top exceeds its first estimate of 15,000 by the sector table (about 5,000 cells, compared with both route entries every cycle) and the 64 response slots (about 4,900). The bank is hardened once and placed four times. Its RTL takes no parameter override at the top. Each copy learns its index from its ``bank_id`` input, which the top ties to a constant.

The layout adds repair and tree cells to each level. The placed size, from the final layouts of commit babbe31 (``make cell-classes``), is:

.. list-table:: Placed cells
   :header-rows: 1

   * - class
     - ``ksf_bank``
     - ``kestrel_sf`` (own)
   * - synthesized logic, registers and clock gates
     - 15,939
     - 24,489
   * - clock tree
     - 488
     - 670
   * - port buffers
     - 367
     - 389
   * - setup repair
     - 668
     - 3,623
   * - hold buffers (scan inputs, register inputs, the replacement SRAM's write data)
     - 522
     - 1,282
   * - repeaters (slew buffers; at the top the south strip's east-west nets)
     - 444
     - 1,799
   * - ties
     - 61
     - 52
   * - total
     - 18,489
     - 32,304

The slice places 106,260 cells of its own, taps, endcaps, fill and decap apart.

.. list-table:: Top units
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``ksf_reset_ctrl``
     - 2
     - reset synchronizer and the staged reset of one domain
   * - ``ksf_req_port``
     - 2
     - request port register with a two-entry skid buffer, parity and opcode check, outstanding-response count
   * - ``ksf_route``
     - 1
     - hash with old and new masks, walk pointer, sector table, routing to the banks, walk commands, move forwarding
   * - ``ksf_victim``
     - 2
     - victim bank ``v`` for banks ``2v`` and ``2v+1``: row read-merge-write, victim lookups, spills, walk reads
   * - ``ksf_bi_queue``
     - 1
     - 32-entry back-invalidation queue, credit counter, link word
   * - ``ksf_rsp_merge``
     - 1
     - bank responses onto the port of each request
   * - ``ksf_apb_regs``
     - 1
     - APB registers and staged masks (``apb_clk``)
   * - ``ksf_cfg_sync``
     - 1
     - mask commit and status crossings by four-phase handshake

SRAMs, clock gates and synchronizers sit behind wrappers: ``ksf_sram_256x64``, ``ksf_sram_256x32``, ``ksf_sram_256x128``, ``ksf_sram_32x46``, ``ksf_clock_gate`` and ``ksf_sync``. Each module stands in its own file.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - registers
   * - core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - every bank, route, victim, queue and merge register
   * - APB
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB registers and the APB side of the crossings

The clocks are asynchronous. Uncertainty is 40 ps for setup and 8 ps for hold in every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation and 10% on the SRAMs, which have a typical view only. Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, and ``shift`` holds both at 1.

Port budgets count from the mean clock arrival at the port registers. Requests and response ready inputs have 560 ps of input delay, and responses and request ready outputs 500 ps of output delay. The link has 650 ps both ways. APB has 4 ns both ways on ``apb_clk``. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Scan ports have 500 ps both ways in ``func``, where they carry no traffic, and the tester's 2 ns both ways in ``shift``.

Resets
------

Each reset enters ``ksf_reset_ctrl`` of its domain. A two-stage synchronizer samples the reset pin as data, so that assertion and release are both synchronous. Its output resets the port-facing flops at once (``port_rst``), and two further flops delay it to the rest of the domain (``core_rst``). Port outputs therefore fall two edges before the logic behind them is reset, and no port accepts a transfer while that logic is in reset. With ``scan_mode`` high, both outputs follow the reset pin directly. Every flop but the synchronizer's uses a synchronous reset, so that every other flop can be a scan flop.

The banks receive ``core_rst`` as an ordinary input, registered once at each bank's edge to ease the long route. After ``core_rst`` is released, each bank clears its 256 sets and each victim bank its 256 rows, one per cycle, and reports ``init_done``. ``ksf_req_port`` raises ready when every unit has reported it.

The minimum low times of the interface document follow from this pipeline. The core needs 2 synchronizer edges, 2 staging edges and 1 bank input edge, so 5 edges reach every core flop. The core's minimum of 64 cycles is set by two crossings of ``ksf_cfg_sync`` instead. If ``u_commit_ack_sync`` samples ``commit_ack`` at the last ``apb_clk`` edge before the core reset clears it, ``ksf_apb_regs`` drops ``commit_req`` two ``apb_clk`` edges later, and ``u_commit_req_sync`` passes the fall on within three ``clk`` edges. A core that leaves reset earlier takes the commit again, so the core reset must act for 19 edges from the one that cleared the acknowledge. When both pins fall together, ``u_apb_reset`` raises its staged reset at the fourth ``apb_clk`` edge, ``u_apb_rst_sync`` turns it into ``mask_clear`` two ``clk`` edges later, and the route clears the masks at the next edge only while ``core_rst`` is high. That edge comes at most 35 ``clk`` edges after the fall, and ``core_rst`` holds until the fourth edge after ``rst_n`` rises, so ``rst_n`` needs 31 cycles. A cycle more at each synchronizer (an ``apb_clk`` cycle for the APB pin) raises the two figures to 21 and 40 cycles, and 64 cycles (80 ns, eight ``apb_clk`` periods) leave a margin of 24 cycles over the longer. The APB domain needs 4 edges. Its minimum of 4 cycles holds the staged reset until the eighth edge, after the acknowledge of a commit that the core took just before the reset has fallen at the APB side.

Top pipeline
------------

Edge 0 is the request handshake. All edges are of ``clk``.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register written
   * - 0
     - ``ksf_req_port``
     - port register (skid head)
   * - 1
     - ``ksf_route``
     - route register: set, old and new bank, walk select, sector match
   * - 2
     - ``ksf_bank``
     - input queue
   * - 3
     - ``ksf_bank``
     - issue register, which drives the five SRAMs' pins
   * - 4
     - SRAM
     - address captured
   * - 5
     - ``ksf_bank``
     - read data checked and compared
   * - 6
     - ``ksf_bank``
     - decision and response register at the bank pins
   * - 7
     - ``ksf_rsp_merge``
     - response output register (``rsp*_valid``)
   * - 8
     - fabric
     - response handshake

A victim lookup leaves the bank at edge 6, is queued in the victim bank at edge 7 and read at edge 8. The victim bank writes its result register at edge 9, and that register drives the bank's ``vic_rsp_*`` directly. A victim hit is answered from the bank's response register at edge 10, so that its handshake falls at edge 12. A victim miss enters the issue register again at edge 11 and is answered as a main lookup is, with its handshake at edge 16.

**Port outputs.** Each of ``req*_ready``, ``rsp*_valid``, ``bi_valid`` and ``bi_link_up`` is a flop ANDed with the inverse of ``port_rst``, and ``apb_pready`` is the inverse of the APB domain's ``port_rst``, so that they fall at the second edge after the reset pin. With ``scan_mode`` high they follow the reset pins directly.

**Port.** ``ksf_req_port`` keeps ``req*_ready`` registered. Ready is high when the skid buffer has room, the core has finished its clear, and fewer than 32 responses of the port are outstanding. Each port's response buffer in ``ksf_rsp_merge`` has 32 slots, so a response never waits for room. The port checks parity and opcode and marks the request with its status.

**Route.** The route register holds each port's request with its set, its bank under the old and the new masks, and the bank chosen by the walk pointer. A set below the walk pointer takes the new bank. The route register forwards both entries in the same cycle, or neither, when:

- no entry's sector matches a back-invalidation in the sector table,
- no entry's set equals the set under walk,
- each bank has input-queue room for what it is sent, by the free count that the bank reports.

Holding both ports keeps same-set order between them while one request waits. The route stage also records the order in which the two port registers were filled, so that an older head never enters the route register after a younger one of the other port. The walk select is made when an entry is forwarded, so a held entry takes the new bank once the walk passes its set. A forwarded request goes to its bank on lane 0 (from port 0) or lane 1 (from port 1). Requests with a bad parity or opcode go to bank 0 and set 0, where they take one slot and touch nothing.

**Sector table.** It holds the sector key (address bits 30:4) of every back-invalidation from the cycle in which ``ksf_victim`` produces it until it leaves on the link: 32 entries beside the queue's slots and 4 for the words in transit. The 1R1W queue holds only the payload, since its one read port serves the link.

**Walk.** A walk command for set ``s`` is written into every bank's lane 0 at one edge, in order with requests, while both ports are held. It never waits for the route register to empty, since a held request to ``s`` would then wait for the walk of ``s``. The route stage advances the walk pointer when every bank has reported set ``s`` finished. During the walk of set ``s`` the route stage holds requests to ``s``.

**Moves.** Each bank's moved entries come to ``ksf_route``, which forwards each to the move lane of its new bank, one per bank and cycle, oldest source first. A move into set ``s`` is sent only after the destination bank's own walk read of ``s`` has completed. The walk pointer advances when every bank has completed its walk read of ``s``, every move of ``s`` has been written back in its new bank, each bank reports that it holds no move, and three more quiet cycles have passed. Each move source has a one-entry capture register, and ``move_in_free`` is counted against the moves sent in the two cycles before.

Bank
----

.. list-table:: Bank ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock; reset, active high, synchronous
   * - ``bank_id``
     - in
     - 2
     - this bank's index
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - request or walk command from the route stage
   * - ``lane0_data``, ``lane1_data``
     - in
     - 51
     - lane word
   * - ``lane_free``
     - out
     - 5
     - free input-queue entries after this edge's writes
   * - ``move_mask``
     - in
     - 42
     - old XOR new bank masks: bits 20:0 for hash bit 8, bits 41:21 for hash bit 9
   * - ``move_in_valid``
     - in
     - 1
     - moved entry for this bank
   * - ``move_in_data``
     - in
     - 40
     - set (7:0), entry (39:8)
   * - ``move_in_free``
     - out
     - 3
     - free move-queue entries
   * - ``move_out_valid``
     - out
     - 1
     - entry leaving this bank
   * - ``move_out_data``
     - out
     - 42
     - new bank (1:0), set (9:2), entry (41:10)
   * - ``move_out_ready``
     - in
     - 1
     - the route stage takes the entry
   * - ``walk_read_done``
     - out
     - 1
     - one-cycle pulse: the walk read of the set under walk has completed
   * - ``move_pending``
     - out
     - 1
     - moves are held in the move queues
   * - ``rsp_valid``
     - out
     - 1
     - bank response
   * - ``rsp_data``
     - out
     - 30
     - bank response word
   * - ``vic_req_valid``
     - out
     - 1
     - victim request
   * - ``vic_req_data``
     - out
     - 52
     - victim request word
   * - ``vic_req_ready``
     - in
     - 1
     - the victim bank takes the request
   * - ``vic_rsp_valid``
     - in
     - 1
     - victim result
   * - ``vic_rsp_data``
     - in
     - 38
     - victim result word
   * - ``spill_done_valid``
     - in
     - 1
     - a spill of this bank is resolved
   * - ``spill_done_tag``
     - in
     - 3
     - its tag
   * - ``init_done``
     - out
     - 1
     - the clear after reset has finished
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the bank's eight scan chains

.. list-table:: Lane word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - kind: 0 request, 1 walk command
   * - 1
     - port
   * - 22:2
     - tag (address bits 30:10)
   * - 30:23
     - set
   * - 33:31
     - op
   * - 36:34
     - src
   * - 48:37
     - txid
   * - 50:49
     - status from the port (0 ``OK``, 1 ``PARITY``, 2 ``BAD_OP``)

.. list-table:: Entry (32 bits, in the tag SRAMs and the victim rows)
   :header-rows: 1

   * - bits
     - field
   * - 20:0
     - tag
   * - 28:21
     - presence
   * - 30:29
     - state (0 ``INVALID``, 1 ``SHARED``, 2 ``EXCLUSIVE``)
   * - 31
     - even parity over bits 31:0

An entry is valid when its state is not ``INVALID``. An all-zero word is a valid encoding of an empty way, so the clear writes zeros.

.. list-table:: Replacement word (32 bits, in the 256x32 SRAM)
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - tree pseudo-LRU over the eight main ways
   * - 7
     - overflow: a main entry of this set has spilled since the clear
   * - 8
     - victim way 0 valid
   * - 18:9
     - victim way 0 partial tag (tag bits 9:0)
   * - 19
     - victim way 1 valid
   * - 29:20
     - victim way 1 partial tag
   * - 30
     - victim LRU: the way to spill into when both are valid
   * - 31
     - even parity over bits 31:0

.. list-table:: Bank response word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - port
   * - 12:1
     - txid
   * - 20:13
     - presence
   * - 22:21
     - state
   * - 23
     - hit
   * - 24
     - victim
   * - 26:25
     - status
   * - 29:27
     - src

**SRAM use.** Tag SRAM ``k`` (k = 0 to 3) holds ways ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32) of every set, so one read returns the whole set. All five SRAMs of a bank share the issue register's address and enable. An operation that changes a set writes the changed 64-bit words and the replacement word in one write-back slot.

**Input queue.** 16 entries, two writes (lane 0 first) and one read per cycle.

**Move queue.** 4 entries for moves from other banks.

**Replay queue.** A FIFO of ``REPLAY_DEPTH`` entries, a parameter of 16 to 32, set to 32. While it holds any request, every request and walk command from the input queue goes to its tail, so it keeps arrival order and no walk command passes a request to its set. A full replay queue stops the input queue.

**Issue stage.** Each cycle it puts one of these into the issue register, in this order of priority:

1. a write-back, in the slot that the pipeline reserves for it,
2. a victim miss returning to the bank, which re-reads its set,
3. the replay-queue head,
4. the input-queue head, or its transfer to the replay tail,
5. a move from the move queue.

A candidate is not issued while its set matches an in-flight operation, the set under walk (for requests; moves and the walk command itself are exempt), or an unresolved spill of this bank (for requests and walk commands; moves are exempt, since a moved line is never the evicted one). Requests with a port status of ``PARITY`` or ``BAD_OP`` take one slot and an in-flight entry, touch no SRAM and meet no set hold. A request that is blocked at the input-queue head goes to the replay tail. These holds, the full in-flight table and the victim-queue room under Buffers apply to candidates 3 to 5 only. A write-back and a returning victim result continue an operation in the in-flight entry that it already holds. The write-back takes the slot that the pipeline reserves for it, and a returning victim result the first slot that no write-back takes. A returned victim result (a hit waiting for its replacement-word write, a miss waiting for its reread, or a finished walk read) waits in its own entry, so all five entries can wait at once, and they issue lowest entry first. The in-flight table has five entries. Each is held from issue until the operation's write-back passes through the issue register, or until its decision if it changes nothing. An operation that waits for a victim result keeps its entry until its final write-back.

The decision and the issue register form a one-cycle loop, and the issue register drives the address, enable and write pins of the five SRAMs. The loop is closed by RTL structure and placement, never by retiming. Its registers may be duplicated, one copy beside the SRAM pins and one beside the compare logic.

**Lookup.** The read set is checked for parity and compared with the tag. A main hit answers at once, updates the pseudo-LRU and writes back when the entry or the pseudo-LRU changes. A ``LOOKUP`` that hits writes nothing. A miss whose tag bits 9:0 match a valid victim way's partial tag is sent to the victim bank, and only then is its in-flight entry held across the round trip. A victim hit is answered from the victim result at once, and the replacement-word update (victim LRU, and the valid bit when the entry was removed) is written back from the copy of the word that the in-flight entry keeps. A victim miss re-reads its set and completes as a main miss. Any other miss is answered at once. An allocating miss takes a free main way, or spills the pseudo-LRU way.

**Spill.** The bank picks the victim way (an invalid one, else the one that the victim LRU bit names), writes the new partial tag and valid bit into its replacement word at write-back, and posts a spill request with a spill tag. The entry is released at write-back. The spill stays unresolved until ``spill_done`` returns its tag, which happens when the victim row has been read and, if an old entry was evicted, its back-invalidation has left on the link. While a spill is unresolved, candidates for its set are not issued, so no request to the evicted line is applied before its back-invalidation leaves. The bank has 8 spill tags and issues no allocating request or move while fewer than 5 are free. A spill becomes unresolved at the write-back that releases its entry, at the same edge. The victim bank chooses the bank masks with which the address of an evicted entry is rebuilt (section Victim bank).

**Walk.** The walk command reads set ``s``. Each valid main entry whose bank changes (``bank_id XOR parity(tag AND move_mask)``) is removed at write-back and placed in the move-out buffer of 10 entries. If either victim way is valid, the command then sends a walk read to the victim bank, which removes the moving victim entries and returns them to the route stage itself. The command keeps its in-flight entry until the victim result has returned and the replacement word has been written, and then pulses ``walk_read_done``. A move into set ``s`` is an allocating insert of a whole entry. The walk is exempt from the unresolved-spill hold for moves only.

**Buffers.** A victim-hit response, answered one edge after the victim result, can meet a main decision in the same cycle, so the response leaves through a 6-entry buffer, which the five in-flight entries bound. Victim requests wait in a queue of 8, and new operations issue only while it holds 3 or fewer, so that each of the five in-flight entries can still post one request. The queue holds two kinds of request. A victim lookup or walk read keeps its in-flight entry until its result returns, so at most five are queued, and a spill holds one of the 8 spill tags until it is resolved. The victim bank stops taking a bank's requests for more than a few cycles only when a spill at its head finds more than 30 words held in the back-invalidation queue. Each held word is an unresolved spill that evicted, at most 8 for each bank, so a bank whose spill is stopped has at least 7 of its own words held, and no other spill of it can be queued. Otherwise the victim bank takes a request of each of its banks at least every fifth cycle. The queue would therefore stay within 8 entries under any traffic from the ports even without the issue limit, but that bound rests on the victim bank's service rate and not on a rule of the bank, so the limit stays. With the queue holding 3 requests behind a stopped spill, a main hit still issues and is answered at the bank-hit latency. A walk command issues only while the move-out buffer holds 2 or fewer, since up to 8 movers enter it at once. Victim results return in request order for each bank. ``walk_read_done`` pulses at the edge where the walk's last replacement-word write enters the issue register.

**Errors.** A request whose set reads with a parity error is answered with ``ARRAY_ERROR`` and changes nothing.

Bank revision B
---------------

Revision B is a functional ECO of ``ksf_bank`` alone. The bank described above is revision A. In revision B a ``LOOKUP`` may issue into a set whose in-flight operations are all plain ``LOOKUP`` operations, where revision A replays it. Every other issue rule, the top and the bank's ports are unchanged.

**Issue rule.** A candidate of class ``BANK_REQUEST`` whose op is ``LOOKUP`` is held by an in-flight entry of its set only when that entry is not flagged as a plain ``LOOKUP``. Every other candidate is held by every in-flight entry of its set, as in revision A. The set under walk, an unresolved spill of this bank, a full in-flight table, the victim-queue room and the clear after reset hold a ``LOOKUP`` exactly as before.

The reread after a victim miss keeps the exemption of revision A from every set hold and from the full-table and victim-queue holds. A rereading ``LOOKUP`` is a candidate of class ``BANK_REQUEST`` with op ``LOOKUP``, so the revised rule alone would hold it by any unflagged entry of its set. Two ``LOOKUP`` operations of one set that both miss in the victim bank would then hold each other's reread, neither entry would be released, and the set would stay blocked until the replay queue, the route stage and the ports stop. The exemption is safe because a rereading ``LOOKUP`` writes nothing, the only write of the other entries of its set is a replacement word, and the reread of any other op has no other valid entry in its set but a port-error one. Up to four returned ``LOOKUP`` operations of one set can wait for their rereads together, those issued from the first one's issue to the edge of its decision. They wait in their own in-flight entries, as in revision A, so no further store is needed.

**Lookup flag.** Each in-flight entry has one flag flop, ``flight_lookup``, which is read only together with ``flight_valid``. The flags are plain flops on ``clk``, on an ungated leaf as ``flight_valid`` is, and no clock gate opens for them. Their set and clear are part of the next state, so neither can be missed.

.. list-table::
   :header-rows: 1

   * - event at an edge
     - ``flight_lookup[e]``
   * - reset
     - cleared
   * - entry ``e`` is allocated (``sel_new`` and ``free_index == e``)
     - set if the issued candidate has class ``BANK_REQUEST`` and op ``LOOKUP`` (``sel_rq`` with the replay head, or ``sel_iq`` with the input head), cleared otherwise
   * - the decision of entry ``e`` holds it for a victim lookup (``cmp_hold`` and ``cmp_op.flight == e``)
     - cleared
   * - any other event, including the reread after a victim miss, a victim result and the release
     - unchanged

An entry therefore counts as a ``LOOKUP`` from its issue until its decision. A ``LOOKUP`` answered from the main ways is released at that decision. One that is sent to the victim bank stops counting at the edge at which its victim request is queued, since its entry then holds the replacement word for a write-back, and it does not count again during a reread after a victim miss. Walk commands, moves, ``READ_SHARED``, ``READ_EXCL`` and ``RELEASE`` never count. Requests with a port status of ``PARITY`` or ``BAD_OP`` (class ``BANK_PASS``) do not count. They take an in-flight entry with the set of their lane, which the route stage sets to 0, so they hold set 0 of bank 0 for three cycles as in revision A. Counting them would be safe as well, since they read and write nothing, but the decode of class and op alone is the simpler rule.

**Writes by a LOOKUP.** A ``LOOKUP`` that hits a main way, or misses without a partial-tag match, writes nothing. One that misses with a partial-tag match goes to the victim bank, which never writes the row for a ``LOOKUP``, and on a victim hit the bank writes the replacement word back from the entry's copy with the victim LRU bit turned away from the hit way. This write is the only one that a ``LOOKUP`` makes. Because the flag falls when the victim request is queued, no ``LOOKUP`` issues into the set after the decision of a victim-bound one. The ``LOOKUP`` operations issued after it up to the edge of that decision (edges 4 to 6 for a first issue at edge 3) have read the same set, however, and each of them can also go to the victim bank. Their copies of the replacement word are equal, because no write reaches the set before the first victim result, and their results return in request order. The victim bank reads one row at most every second cycle, so the victim lookups of four ``LOOKUP`` operations of one set are read at edges 8, 10, 12 and 14, and the bank takes their results at edges 10, 12, 14 and 16. With four victim hits the last replacement-word write enters the issue register at edge 17, and the next operation of the set issues at edge 18 at the earliest. The bank takes the returning writes lowest entry index first and behind write-backs, so the write of an older hit could follow that of a younger one and leave the older hit's victim LRU bit.

To avoid that, each victim hit is forwarded. When a victim lookup result with a hit arrives (``result_answer``), the replacement copy of every in-flight entry whose ``flight_set`` equals that of the entry at the head of the wait queue is loaded with ``result_repl``, through the enable of the entry's ``u_repl_gate``. The data select is unchanged, so an entry whose own decision falls in the same cycle keeps ``cmp_repl``. Every ``LOOKUP`` of the set that has still to write then holds the word of the youngest hit, and the order of their writes no longer matters. In revision A two valid entries share a set only when one of them is a port-error request, which never writes, so there the forwarding changes only copies that are never written. Holding the younger write back instead would need the order of the waiting entries, which the table does not keep.

**Cost and timing.** These are estimates, not synthesis results. The flags take five flops and about 35 cells: the next state of each flag, the ``LOOKUP`` decode of the replay and input heads, and a mask on each of the ten set compares of those two candidates. The forwarding takes no flop and about 85 cells: the set of the wait-queue head, five 8-bit compares and the five clock-gate enables. The mask is fed by flops (the flags and the registered queue heads) and sits beside the set compare, so it adds one gate to the issue loop. The forwarding lies on the path from the victim result to the clock gates of the replacement copies, outside the issue loop. The 120 or so new cells are placed among the issue registers and the in-flight table, and legalizing them is expected to move about as many placed cells, so about 240 cells are added or moved.

On the base layout the issue-loop check reports 124.1 ps of setup slack at SS, on the path from ``lane1_valid`` to the input queue's ``nonempty`` flop, which passes no set compare. The mask adds about 20 ps to the paths through the set compares. Each flag's D input is driven by ``sel_new``, ``free_index`` and ``sel_rq`` or ``sel_iq`` through an AND-OR and a mux, one gate deeper than the input of ``flight_valid``, whose worst path from a register has 335.8 ps of slack. With the mask, the flag's path spends about two gates, 40 to 50 ps at SS. The forwarding adds one gate to the path from ``vic_rsp_*`` (600 ps of input delay) to the enables of the ``u_repl_gate`` cells, which the clock reaches early. That path has 265.8 ps of slack on the base layout.

The response buffer keeps its bound, since the victim answers that can meet a main decision still belong to at most five in-flight entries.

**Latency and throughput.** An operation issued at edge 3 holds its entry until its decision at edge 6, so in revision A the next operation of the same set issues at edge 7 at the earliest, and a victim hit holds its entry until its replacement-word write enters the issue register at edge 11. Edges below count from the first request's handshake, with ``rsp*_ready`` high and no other traffic, and every ``LOOKUP`` but the first of the last row is answered from the main ways.

.. list-table::
   :header-rows: 1

   * - case
     - revision A
     - revision B
   * - one ``LOOKUP``
     - response handshake at edge 8
     - edge 8
   * - second of two same-set ``LOOKUP`` operations, both accepted at edge 0 (two ports)
     - replay tail at edge 4, issue at edge 7, handshake at edge 12
     - issue at edge 4, handshake at edge 9
   * - second of two same-set ``LOOKUP`` operations on one port, accepted at edges 0 and 1
     - handshake at edge 12, 11 edges after its request
     - edge 9, 8 edges after its request
   * - same-set ``LOOKUP`` stream, one per cycle on one port
     - one issue per 4 cycles and the k-th answered at edge 8 + 4k, so the port's limit of 32 outstanding responses stops the stream after about 40 requests, with about 30 of them in the replay queue, which never fills
     - one issue per cycle, each answered 8 edges after its request, with three in-flight entries in use
   * - ``LOOKUP`` behind a same-set ``LOOKUP`` that goes to the victim bank
     - issue at edge 12 or later
     - issue at edge 12 or later, unless it issued within three edges after the first

**ECO constraints.** Only ``ksf_bank`` changes, and the top, its RTL and the bank's ports stay as they are. The ECO adds exactly five flops (the flags), and at most 300 cells are added or moved in the placed bank. The clock tree, the macros and their placement, the pins and the outlines are frozen. The issue loop stays within one 800 MHz cycle at SS and may spend only the 80 ps of setup slack that revision A keeps for it.

Victim bank
-----------

``ksf_victim`` ``v`` owns one 256x128 SRAM. Bits 63:0 of row ``s`` hold banks ``2v``'s two victim ways of set ``s`` and bits 127:64 those of bank ``2v+1``. It serves one request per slot from a two-entry queue for each bank, alternating between banks. Way 0 of a bank's half is its low 32 bits. Spills get no result word, and a lookup miss reports way 0. A 4-entry move buffer takes the movers of walk reads, so a walk read never waits for the route stage. The write decision follows from the kind, the op and the compare alone, so a row may be rewritten with unchanged data, but a lookup for a ``LOOKUP`` never writes. Every request is a read followed, where something changes, by a write of the whole row. The row stays busy for both banks from its read to its write, or for the cycle after its read when nothing is written, so no two read-merge-writes of one row overlap and two reads of one row are at least two cycles apart.

.. list-table:: Victim request word
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 0 lookup, 1 spill, 2 walk read
   * - 9:2
     - set
   * - 41:10
     - entry: for a lookup, the tag with op in bits 28:26 and src in 25:23 in place of presence; for a spill, the whole entry
   * - 42
     - way, for a spill
   * - 45:43
     - spill tag
   * - 46
     - mask select, which the victim bank does not read
   * - 51:47
     - reserved

For a lookup the victim bank compares the tag with the bank's two ways, applies the op in place on a hit (removing the entry when presence becomes empty), and returns the old entry. For a spill it writes the entry into the way and, if the way held a valid entry, sends that entry to ``ksf_bi_queue`` as an eviction, after rebuilding its address with the set masks and a pair of bank masks. A spill that evicts nothing is resolved at once. For a walk read it removes the entries whose bank changes and sends them to ``ksf_route`` as moves.

The bank masks of an evicted entry are chosen as its spill is merged, since a spill can wait in the queues while the route stage replaces the masks. The new bank masks are taken while a walk runs and the spill's set lies below the set under walk, or equals it and the spilling bank has reported its walk of the set finished (``walk_read_done``). The old bank masks are taken otherwise, and they equal the new ones outside a walk. A walk command is not issued while its set has an unresolved spill of its bank, and no spill into the set is posted while the walk holds it, so every spill that is merged for a set that its bank has walked was posted after that walk.

.. list-table:: Victim result word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - hit
   * - 1
     - way
   * - 33:2
     - old entry
   * - 35:34
     - valid bits of ways 0 and 1 after the operation
   * - 37:36
     - kind

Back-invalidation queue
-----------------------

``ksf_bi_queue`` takes up to two evictions per cycle into a four-entry staging buffer, since both victim banks can evict in two consecutive cycles, and writes one per cycle into the 32x46 register file. The queue word holds the address (30:0), presence (38:31), state (40:39), bank (42:41) and spill tag (45:43). The head leaves on the link when a credit is held, and its bank's ``spill_done`` is then returned with its tag. The sector table is a 36-entry FIFO beside the staging buffer and the queue, filled when staging takes a word and emptied when it leaves on the link, and the two victim eviction registers are compared directly. The victim banks take spills only while at most 30 words are held, which leaves room for the six in transit. A full queue stops the victim banks, which stop taking spills, and the banks then stop allocating. ``spill_done`` returns one tag for each bank and cycle. No request path waits on the link otherwise, so the slice drains once credits return.

Response merge
--------------

Each port has a 32-slot response buffer that takes up to four bank responses per cycle and sends one, oldest first. An empty buffer passes a response straight to the output register, which keeps edge 7. Since a port admits only as many requests as its buffer holds, no bank ever waits for the merge.

Configuration crossing
----------------------

``ksf_apb_regs`` keeps the staged masks. A commit raises a request that ``ksf_cfg_sync`` passes through a ``ksf_sync`` into the core. The masks stay unchanged while the request is high, so the core captures them in one cycle once the synchronized request arrives, and answers with an acknowledge through another synchronizer. The APB side lowers the request when the acknowledge arrives, and the core lowers the acknowledge when the request falls.

A second handshake of the same kind runs continuously from the core to the APB side. The core captures its status (``init_done``, ``walk_busy``, ``walk_set``, ``commit_refused`` events, both error counters and the ten active masks) into a hold register, raises its request, and the APB side copies the hold register when the synchronized request arrives. A round trip takes under 16 ``apb_clk`` cycles. ``commit_busy`` stays high until two status copies have arrived after the acknowledge, so a ``STATUS`` read that shows it low already shows the walk that the commit started. The refusal returns with the acknowledge. ``init_done`` crosses on a synchronizer of its own. The active masks survive a core reset. They are cleared at any edge at which the core is in reset while a synchronized copy of the APB domain's staged reset is high, which holds until two ``clk`` edges after the fourth ``apb_clk`` edge after ``apb_rst_n`` rises. Overlapping resets can therefore clear them, and so can a core reset whose ``rst_n`` falls less than 60 ns after ``apb_rst_n`` rises. Request parity errors are counted as the route forwards them and array errors at the merge input.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - master
     - size (um)
     - count
     - level
     - power (assumed)
   * - tag ways
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per bank, 16
     - bank
     - 3.5 mW each
   * - replacement word
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1 per bank, 4
     - bank
     - 2 mW each
   * - victim banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - top
     - 6 mW each
   * - back-invalidation queue
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 1
     - top
     - 2 mW

The 23 SRAMs have a typical Liberty view only, with about 220 ps clock-to-output and 50 ps setup and hold. Their timing carries a 10% derate, and figures that rest on them are estimates. All pins lie on M4 along the macro's west edge. The register file's own model has the wrong ports, so the project supplies its model.

Throughput
----------

Two lookups per cycle on uniform addresses bring each bank 0.5 operations per cycle. A bank issues one slot per cycle, so its load is 0.5 x (1 + m) for a fraction m of modifying operations. Uniform addresses over 2^31 lines nearly always miss, so once every set and its victim ways are full, every allocation spills. Each spill costs its victim bank one read and one write, about 0.67 accesses per cycle for the pair of banks that share it at m = 1/3. The link carries the same 0.67 back-invalidations per cycle. Each response port carries the requests of its own port, one per cycle, so the response buffers only absorb latency jitter.

Floorplan
---------

The top is a rectangle of 425.57 x 155.52 um: a west margin of 2.16 um, four bank pitches (the bank width and an 8 um channel, rounded to 0.432 um so that every bank's clock pin lands on an M5 track) and an east column of 48.4 um. It is 1.35 um of north margin, the bank's 130.68 um and a south strip of 23.49 um high. The four banks stand in a row along the north edge (``u_bank0`` in the west) with channels of 8 um. A strip about 20 um high along the south edge holds the request ports, the route stage and the response merge, facing the fabric pins. An east column about 45 um wide holds the two victim banks and the back-invalidation queue beside the link pins. The APB registers and the scan ports sit at the west end of the strip.

A bank is a rectangle of 85.37 x 130.68 um at 54% starting utilization, where utilization is the standard-cell area of the netlist entering floorplan plus the macro area, over the core area. Its core is 482 rows (130.14 um) high, the fewest that hold the east column of two tag SRAMs and the replacement SRAM (126.24 um) below the north edge, and a strip of 0.54 um below the core keeps the bottom rail's vias clear of the pins. The core width was set at RTL freeze from the synthesized cell area plus 3,160 um2 of SRAM, over 0.54 and the core height, to 1,581 sites (85.37 um). It is a constant of the flow now, and the floorplan stage reports the starting utilization of the netlist against it (54.0%). Macro halos are 2 um, and row pieces under 14 um are dropped. Its five SRAMs stand in two columns along the west and east edges with their pin edges facing a central spine, the west column mirrored. Placement is timing-driven, with no region for any unit. It puts the issue registers (SRAM address and enable, slot and in-flight registers) in the spine at about (44, 45) um, between the two lower tag SRAMs and the replacement SRAM, and the input and replay queues between them and the south pins. The ECO of revision B added its 159 cells and five flops beside them, on two existing clock leaves, in chains of 711 to 714 flops. The bank's signal pins lie on its south edge (M3 and M5), with its clock pin at the centre of that edge. They form four groups, west to east: test, reset and the lanes; moves and walk; responses; victim traffic. The top's west and east pins are on M4, since M6 pins there would meet the supply straps. The victim SRAMs face each other across the east column, turned so that their clock pins sit beside rows.

The south strip carries every east-west net between the banks, the route stage and the east column, on M2, M4 and M6 alone, since the banks take M1 to M6 over their outlines. Its tightest cross-section lies under the east end of ``u_bank2``, near x 270 um, where the route stage's mask logic meets the nets of banks 0 to 2. There the columns of the M5 strap pairs, whose via stacks reach each rail pair of the strip, take M3 and M4 tracks as well, and the router's last markers stand in them. The route and ECO stages end with a mend that moves the cells within 0.6 um of each marker out of the way and routes their nets again, up to three rounds, and stops the stage if markers remain.

Clock tree
----------

The clock enters at the top's pin ``clk`` on the south edge, 4 um from the southwest corner. Both levels' trees are built by the tree builder with bounded skew, M5 wire values and BUFx4, BUFx6f and BUFx12 buffers (BUFx12 at the root), within a sink slew of 55 ps at SS. A report would have to call for a hand-placed trunk, and none does. Each bank's tree has 487 buffers in six levels and brings its 5,680 registers to 208 ps after the bank's clock pin on average at SS, with 18.9 ps of skew. The top's tree has 620 buffers in up to eleven levels. Its sinks are the top's 6,271 registers on ``clk`` and the four bank clock pins, which it drives about 200 ps earlier than the top's registers, so that the banks' registers line up with the top's. The top's SRAMs hang on the register tree. Each of their clock pins is driven by a copy of the nearest ungated leaf buffer, placed beside the pin. A bank's SRAMs are clocked ahead of its registers instead. One BUFx12 at their clock pins takes the clock from the bank's clock pin, ahead of the tree's root, and drives each SRAM's own clock gate (``ICGx4_ASAP7_75t_L``), which stands beside the SRAM's clock pin. The SRAM then sees its edge about 20 ps before the write-data registers at FF, where the SRAMs' 50 ps of hold would otherwise take a hold cell on each of the 288 write-data pins. The address and write-data pins keep over 700 ps of setup slack at SS, and the read path gains the same time.

At SS, measured flat on the final layouts of commit babbe31, the banks' registers are clocked at 412 to 442 ps, the top's at 407 to 444 ps, the banks' SRAMs at 363 to 377 ps and the top's SRAMs at 424 to 427 ps. The limits are 595 ps of insertion delay at every register and SRAM clock pin, and 100 ps of skew over every register of the flat design (37.2 ps as built). ``apb_clk`` has its own tree of 46 buffers for 514 registers, at 248 to 257 ps.

Power grid
----------

The bank grid uses M1 and M2 rails with M5 and M6 straps at 5.4 um, and its supply pins are its M6 straps. Each bank SRAM has M5 straps at 1.08 um over its M4 supply pins, which join every pin to each M6 strap that crosses the SRAM. At the 5.4 um pitch alone, the replacement SRAM's 4.3 mW reached the M6 pins through one or two M5 straps a rail.

The top has the same rails and straps and adds M7 straps (0.544 um wide, a pair every 5.4 um) over the whole die, which land on the banks' M6 pins and on the top's own M6 straps. The victim SRAMs' M4 supply pins are reached by the M5 straps that cross them. The back-invalidation register file is only 6.08 um wide, so one M5 strap a rail would cross its eleven M4 pins, and the file's 6.5 mW would pass eleven single cuts. It has its own mesh of M5 straps at 1.08 um and M6 straps at 2.16 um, which the M7 straps above it feed.

The die's upper grid is M8 straps every 10.8 um from y = 5.4 um, which land on every M7 strap of the top. Sign-off feeds the top at those crossings only, and feeds a bank only where the top's M7 straps cross its M6 pins, at the phase of ``u_bank0``. The other copies see the same pitch at other phases. Static drop stays within 3% per rail: 1% inside a bank and 2% at the top.

Timing budgets
--------------

The bank's port budgets follow from the top floorplan. A register and 160 um of buffered wire take about 150 ps at SS, and the 350 um from the east column to ``u_bank0`` about 250 ps.

.. list-table::
   :header-rows: 1

   * - bank ports
     - budget in func
   * - inputs ``lane*_data``, ``move_mask``, ``rst``, ``bank_id``, ``vic_req_ready`` (registered at the top)
     - 500 ps (40%)
   * - inputs ``vic_rsp_*``, ``spill_done_*`` (registered in the east column)
     - 600 ps (48%)
   * - inputs ``lane*_valid``, ``move_in_*``, ``move_out_ready`` (after the route stage's decision)
     - 750 ps (60%)
   * - outputs ``rsp_*``, ``walk_read_done``, ``move_pending``, ``init_done``
     - 500 ps (40%)
   * - outputs ``vic_req_*``
     - 600 ps (48%)
   * - outputs ``lane_free``, ``move_in_free``, ``move_out_*`` (feed the route decision)
     - 800 ps (64%)

Scan ports take 500 ps in func and 2 ns in shift. The issue loop keeps at least 80 ps of setup slack at SS for the ECO to spend.

The bank's repair aims 20 ps above every setup check, 80 ps more on the issue loop's registers, and 80 ps more on every path through a data port. The port reserve exists in repair alone, as budgets that grow by it, and is no constraint of sign-off. The top's paths through the bank pins spend the slack that the bank leaves on its side of the pin, since the bank's timing views give the top the bank's own delay. With 20 ps on the port paths, the bank's worst input path kept 64.6 ps (``lane0_valid``, against 119.8 ps in release 1.0.1), and the top built on those views missed the global-route estimate by 391.6 ps at ``u_bank0/lane0_valid``.

Every data input of a bank is driven from a register of the top, through logic or wire alone, so its minimum input delay is that register's clock-to-output at FF over the shortest route. The fastest flop of the kit, ``SDFHx1`` in SLVT, takes 22.9 ps from clock to ``QN`` at the least slew and load, and 21.8 ps under the 0.95 early derate, so the data inputs take a minimum of 20 ps in both modes. ``scan_in`` comes straight from the top's scan ports and keeps a minimum of 0. Skew between the top's registers and a bank's is not part of this figure. The flat FF hold check of both modes (``make check-timing-flat``) covers it on the final layouts.

Scan and clock gating
---------------------

Every flop but the synchronizers is a scan flop. The first synthesis gave each bank about 5,700 flops and the top 6,600, so a bank has eight chains and the top eight for its own ``clk`` flops and one for the ``apb_clk`` flops: 41 chains, none over 1,000 flops, none mixing clocks, none ending on a synchronizer's first stage. Top chain ``8b+c`` is bank ``b``'s chain ``c`` (32 to 39 are the top's ``clk`` chains and 40 the APB chain). Chains are stitched by placement first and again after the clock tree, leaf by leaf. The leaves of a clock are cut into vertical bands of equal flop count, one chain to a band, the band is walked in 10 um strips that turn at each end, and the flops of one leaf follow each other nearest first. A shift path then has its launch and capture on one leaf except at the few steps between leaves, and only those steps need hold cells. Clock gates are ICG cells behind ``ksf_clock_gate``, with the test enable on ``scan_en``, on every queue and buffer entry.

Each bank SRAM's wrapper also gates the macro's clock with the SRAM's enable. The SRAM's Liberty view charges 1.345 pJ for each clock edge, enabled or not, which made the five SRAMs of a bank 10.8 mW of its 31.1 mW at the workload of release 1.0.1 while their enable was high in 68.5% of the cycles. The enable is the issue register's ``sram_enable``, a flop, so the gate's enable has the whole cycle. A macro that sees no edge holds its read data, as it does for an edge with its enable low, so the ports and registers behave as before. The top's SRAMs keep a free-running clock, since their enables are formed in the same cycle by the victim bank's and queue's issue logic.
