  // answers predicted for the requests of a burst
  bit burst_hit [int];
  bit burst_victim [int];
  bit [7:0] burst_presence [int];

  // one request of a burst, with its answer predicted before the image takes it
  task automatic burst_send(inout set_image_t image, inout bi_record_t expected [$], input int port,
                            input bit [30:0] addr, input bit [2:0] op, input bit [2:0] src, input longint at,
                            ref int tags [$]);
    int t;
    int w = image_find(image, addr);
    t = send(port, addr, op, src, at);
    burst_hit[t] = w >= 0;
    burst_victim[t] = w >= 8;
    burst_presence[t] = w >= 0 ? image.presence[w] : 8'h00;
    image_step(image, expected, addr, op, src);
    tags.push_back(t);
  endtask

  function automatic void burst_check(string name, int tags [$]);
    foreach (tags[i]) begin
      int t = tags[i];
      bit [47:0] r = response_word[t];
      if (r[22] != burst_hit[t] || r[19:12] != burst_presence[t] ||
          (r[22] && r[23] != burst_victim[t]))
        fail($sformatf("%s: request %0d answered hit %0d victim %0d presence %02x, expected hit %0d victim %0d presence %02x",
                       name, i, r[22], r[23], r[19:12], burst_hit[t], burst_victim[t],
                       burst_presence[t]));
    end
  endfunction

  // most answers within any window of the given number of edges
  function automatic int densest(int tags [$], int edges);
    longint at [$];
    int most = 0;
    foreach (tags[i]) if (response_edge.exists(tags[i])) at.push_back(response_edge[tags[i]]);
    at.sort();
    foreach (at[i]) begin
      int n = 0;
      for (int j = i; j < at.size() && at[j] < at[i] + edges; j++) n++;
      if (n > most) most = n;
    end
    return most;
  endfunction

  // one operation of a set at a time answers that set at most every fourth edge, so three answers
  // within four or eight edges show that lookups of the set were in flight together
  function automatic void overlap_check(string name, int tags [$], int edges = 4);
    int most = densest(tags, edges);
    $display("%s: %0d same-set answers within %0d edges", name, most, edges);
    if (most < 3) fail($sformatf("%s: same-set lookups did not overlap (%0d answers within %0d edges)", name, most,
                                 edges));
  endfunction

  // lookups of one set two an edge, then an allocating miss, a release and victim hits among them
  task automatic lookup_overlap(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] a;
    bit [30:0] spilled;
    longint since;
    longint base;
    int tags [$];
    int first [$];
    int order [8] = '{0, 0, 1, 5, 2, 2, 3, 7};
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.4);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 8; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);
    since = cycle;

    // main hits, two pairs of them to one line from both ports at one edge
    base = cycle + 3;
    for (int i = 0; i < 8; i++) burst_send(image, evicted, i % 2, lines[order[i]], LOOKUP, 3'(i), base + i / 2, first);
    wait_quiet();
    burst_check("lookup_overlap hits", first);
    overlap_check("lookup_overlap hits", first);
    if (response_edge[first[0]] - accept_edge[first[0]] != 8 || response_edge[first[1]] - accept_edge[first[1]] != 9)
      fail($sformatf("lookup_overlap: a same-edge pair was answered %0d and %0d edges after its requests",
                     response_edge[first[0]] - accept_edge[first[0]], response_edge[first[1]] - accept_edge[first[1]]));

    // an allocating miss behind lookups spills a main way, and a release empties another
    a = case_line(bank, set);
    spilled = image.line[plru_way(image.plru)];
    base = cycle + 3;
    burst_send(image, evicted, 0, lines[0], LOOKUP, 3'd2, base, tags);
    burst_send(image, evicted, 1, lines[1], LOOKUP, 3'd3, base, tags);
    burst_send(image, evicted, 0, a, READ_SHARED, 3'd1, base + 1, tags);
    burst_send(image, evicted, 1, a, LOOKUP, 3'd4, base + 1, tags);
    burst_send(image, evicted, 0, spilled, LOOKUP, 3'd5, base + 2, tags);
    burst_send(image, evicted, 1, lines[2], LOOKUP, 3'd6, base + 2, tags);
    burst_send(image, evicted, 0, lines[3], RELEASE, 3'd0, base + 3, tags);
    burst_send(image, evicted, 1, lines[3], LOOKUP, 3'd7, base + 3, tags);
    burst_send(image, evicted, 0, lines[4], LOOKUP, 3'd0, base + 4, tags);
    burst_send(image, evicted, 1, lines[5], LOOKUP, 3'd1, base + 4, tags);
    wait_quiet();
    burst_check("lookup_overlap behind lookups", tags);
    if (!burst_victim[tags[4]]) fail("lookup_overlap: the spilled line is not predicted in a victim way");
    if (response_edge[tags[2]] <= response_edge[tags[0]] || response_edge[tags[2]] <= response_edge[tags[1]])
      fail("lookup_overlap: the allocating miss was answered before the lookups ahead of it");
    if (response_edge[tags[7]] <= response_edge[tags[6]])
      fail("lookup_overlap: the lookup behind the release was answered first");

    // victim hits between main hits
    tags.delete();
    base = cycle + 3;
    for (int i = 0; i < 8; i++) begin
      bit [30:0] b = i % 3 == 0 ? spilled : lines[4 + i % 4];
      burst_send(image, evicted, i % 2, b, LOOKUP, 3'(i), base + i / 2, tags);
    end
    wait_quiet();
    burst_check("lookup_overlap victim hits", tags);
    expect_words("lookup_overlap", since, evicted);
  endtask

  // a stream of lookups to bank 0 set 0 while the commit starts the walk of set 0
  task automatic lookup_walk();
    set_image_t image;
    bi_record_t expected [$];
    bit [30:0] lines [$];
    bit [30:0] mains [$];
    bit [20:0] mask8;
    longint since;
    int tags [$];
    int staying [$];
    longint pause;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    for (int i = 0; i < 10; i++) lines.push_back(case_line(2'd0, 8'd0, i % 3 == 0));
    image_clear(image);
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);
    for (int w = 0; w < 8; w++) mains.push_back(image.line[w]);
    mask8 = model.masks[8] ^ 21'h100000;
    model.start_walk(mask8, model.masks[9]);
    apb_write(12'h030, 32'(mask8));
    since = cycle;

    // two an edge from the CTRL write until well after the walk command has reached bank 0, so
    // that the walk of set 0 stops the answers for a while
    apb_wait(1);
    for (int i = 0; i < 160; i++) begin
      int t = send(i % 2, mains[i % 8], LOOKUP, 3'(i), cycle + 2 + i / 2);
      tags.push_back(t);
      if (!mains[i % 8][30]) staying.push_back(t);
    end
    apb_write(12'h004, 1);
    wait_walk_done(4000);
    model.end_walk();
    wait_quiet();
    pause = 0;
    for (int i = 1; i < tags.size(); i++) begin
      longint gap = response_edge[tags[i]] - response_edge[tags[i - 1]];
      if (gap > pause) pause = gap;
    end
    $display("lookup_walk: %0d lookups, longest pause %0d edges", tags.size(), pause);
    if (pause < 16) fail("lookup_walk: the walk of set 0 did not fall within the stream");
    foreach (tags[i]) begin
      bit [47:0] r = response_word[tags[i]];
      if (!r[22] || r[23] || r[19:12] != 8'h01)
        fail($sformatf("lookup_walk: lookup %0d answered hit %0d victim %0d presence %02x", i, r[22], r[23],
                       r[19:12]));
    end
    // only the lines that stay answer from bank 0 alone, before and after the walk
    overlap_check("lookup_walk", staying, 8);

    // movers answer from bank 1, and the others where they were
    foreach (lines[i]) begin
      int w = image_find(image, lines[i]);
      lookup_expect("lookup_walk after the walk", lines[i], 1, lines[i][30] ? 0 : w >= 8, 8'h01, i % 2);
    end
    if (bi_count_since(since) != 0) fail("lookup_walk: back-invalidation during the walk");
  endtask

  // lookups of a set with an unresolved spill wait for its back-invalidation, then run together
  task automatic lookup_spill(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] a;
    bit [30:0] x;
    longint since;
    longint base;
    longint bi_x;
    int tags [$];
    int held [$];
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.5);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 10; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    wait_quiet();
    if (expected.size() != 0) fail("lookup_spill: filling the set evicted a line");

    // the third spill evicts X, whose word waits for a credit
    since = cycle;
    a = case_line(bank, set);
    replace_step(image, evicted, a, READ_SHARED, 3'd0, 0);
    if (evicted.size() != 1) fail("lookup_spill: the spill was predicted to evict nothing");
    x = evicted[0].word[30:0];

    // lookups to other lines of the set, none in the sector of X
    base = cycle + 3;
    for (int i = 0; i < 8; i++) begin
      bit [30:0] b = image.line[i];
      if (b[30:4] == x[30:4]) continue;
      burst_send(image, evicted, i % 2, b, LOOKUP, 3'(i), base + i / 2, held);
    end
    while (cycle < base + 100) tick();
    foreach (held[i])
      if (response_edge.exists(held[i])) fail("lookup_spill: lookup answered while the spill was unresolved");
    credit_enable = 1;
    wait_quiet();
    bi_x = bi_edge_of(x, since);
    if (bi_x < 0) fail("lookup_spill: no back-invalidation of the evicted line");
    foreach (held[i])
      if (response_edge[held[i]] <= bi_x) fail("lookup_spill: lookup answered before the back-invalidation left");
    burst_check("lookup_spill held", held);
    overlap_check("lookup_spill held", held);

    // X itself is gone
    burst_send(image, evicted, 1, x, LOOKUP, 3'd2, cycle + 2, tags);
    wait_quiet();
    burst_check("lookup_spill evicted line", tags);
    expect_words("lookup_spill", since, evicted);
  endtask

  // a request for line A behind an update of A that holds in-flight entry k, with k lookups to other
  // sets of the bank in the entries below it; the second request reads A only after the update
  task automatic lookup_behind_update(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] others [$];
    longint since;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.6);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 4; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    for (int i = 0; i < 4; i++) begin
      others.push_back(case_line(bank, set + 8'(10 + i)));
      void'(send(i % 2, others[i], READ_SHARED, 3'd0));
    end
    wait_settled(cycle, 0);
    since = cycle;

    for (int k = 0; k < 4; k++)
      for (int kind = 0; kind < 2; kind++) begin
        bit [30:0] a = lines[(2 * k + kind) % 4];
        longint base = cycle + 3;
        int tags [$];
        for (int i = 0; i < k; i++) void'(send(i % 2, others[i], LOOKUP, 3'(i), base + i / 2));
        burst_send(image, evicted, k % 2, a, READ_SHARED, 3'(1 + k), base + k / 2, tags);
        burst_send(image, evicted, (k + 1) % 2, a, kind ? READ_SHARED : LOOKUP, 3'(5 + kind), base + (k + 1) / 2,
                   tags);
        wait_settled(since, evicted.size());
        burst_check($sformatf("lookup_behind_update entry %0d", k), tags);
        if (response_edge[tags[1]] <= response_edge[tags[0]])
          fail($sformatf("lookup_behind_update entry %0d: the second request was answered first", k));
      end
    wait_quiet();
    expect_words("lookup_behind_update", since, evicted);
  endtask

  // two victim hits of one set by lookups issued within three cycles, among updates of other sets
  // whose write-backs delay the returns, then a spill that evicts the way the victim LRU bit names
  task automatic lookup_victim_order(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] others [$];
    bit [2:0] last_src [6];
    longint since;
    int tags [$];
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.2);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 10; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    for (int i = 0; i < 6; i++) begin
      others.push_back(case_line(bank, set + 8'(20 + i)));
      void'(send(i % 2, others[i], READ_EXCL, 3'd0));
      last_src[i] = 3'd0;
    end
    wait_settled(cycle, 0);
    since = cycle;

    for (int first = 0; first < 6; first++)
      for (int gap = 1; gap <= 3; gap++) begin
        longint base = cycle + 3;
        int update = 0;
        bit [30:0] hit [2];
        hit[0] = image.line[8 + (first + gap) % 2];
        hit[1] = image.line[9 - (first + gap) % 2];
        for (int i = 0; i < 8; i++) begin
          if (i == first || i == first + gap) begin
            burst_send(image, evicted, i % 2, hit[i == first ? 0 : 1], LOOKUP, 3'(i), base + i / 2, tags);
          end else if (update < 6) begin
            last_src[update] = last_src[update] ^ 3'd1;
            void'(send(i % 2, others[update], READ_EXCL, last_src[update], base + i / 2));
            update++;
          end
        end
        wait_settled(since, evicted.size());
        // the spill's word must have left, so that the next burst meets no unresolved spill
        burst_send(image, evicted, 0, case_line(bank, set), READ_SHARED, 3'd0, cycle + 2, tags);
        wait_settled(since, evicted.size());
      end
    wait_quiet();
    burst_check("lookup_victim_order", tags);
    expect_words("lookup_victim_order", since, evicted);
  endtask

  // a line held nowhere whose address bits 19:10 are those of the given line
  function automatic bit [30:0] alias_line(bit [1:0] bank, bit [7:0] set, bit [30:0] held);
    bit [20:0] tag;
    do tag = {1'b0, 10'($urandom()), held[19:10]};
    while (tag[19:10] == held[29:20]);
    return line_in(bank, set, tag);
  endfunction

  // every request of a burst answered within the bound, or the set is taken as blocked
  task automatic burst_wait(string name, int tags [$], int bound);
    longint start = cycle;
    int open;
    do begin
      tick();
      open = 0;
      foreach (tags[i]) if (!response_edge.exists(tags[i])) open++;
    end while (open > 0 && cycle - start < bound);
    if (open > 0) fail($sformatf("%s: %0d requests of the set unanswered after %0d edges", name, open, bound));
  endtask

  // lookups bound for the victim bank, kind 0 missing there and kind 1 hitting, at the given ports
  // and edges, then a main hit and an allocating miss of the set right behind them
  task automatic victim_miss_burst(string name, inout set_image_t image, inout bi_record_t evicted [$],
                                   input bit [1:0] bank, input bit [7:0] set, input int kind [$],
                                   input int port [$], input int offset [$], input longint since, inout int slowest,
                                   inout int span);
    int tags [$];
    int later [$];
    int all [$];
    longint base = cycle + 3;
    longint last = base;
    longint done = 0;
    foreach (kind[i]) begin
      bit [30:0] a = kind[i] == 0 ? alias_line(bank, set, image.line[8 + i % 2]) : image.line[8 + i % 2];
      burst_send(image, evicted, port[i], a, LOOKUP, 3'(i), base + offset[i], tags);
      if (base + offset[i] > last) last = base + offset[i];
    end
    burst_send(image, evicted, 0, image.line[$urandom_range(7)], LOOKUP, 3'd6, last + 2, later);
    burst_send(image, evicted, 1, case_line(bank, set), READ_SHARED, 3'd7, last + 3, later);
    all = tags;
    foreach (later[i]) all.push_back(later[i]);
    burst_wait(name, all, 120);
    wait_settled(since, evicted.size());
    burst_check(name, all);

    // a main answer comes 8 edges after its request, one from the victim bank 12 or more
    foreach (tags[i]) begin
      int latency = int'(response_edge[tags[i]] - accept_edge[tags[i]]);
      if (latency <= 10)
        fail($sformatf("%s: lookup %0d answered %0d edges after its request, too early for the victim bank", name, i,
                       latency));
      if (latency > slowest) slowest = latency;
      if (response_edge[tags[i]] > done) done = response_edge[tags[i]];
    end

    // together, n victim lookups are answered by edge 17 + 2(n - 1), and one at a time each would
    // hold the set for about 17 edges
    if (done - base > 20 + 2 * (tags.size() - 1))
      fail($sformatf("%s: the lookups were not in flight together (last answered %0d edges after the first request)",
                     name, done - base));
    if (done - base > span) span = int'(done - base);
  endtask

  // lookups of lines held nowhere, with the partial tag of a victim-way line, issued within three
  // edges of each other so that each goes to the victim bank and misses there
  task automatic lookup_victim_miss(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    longint since;
    int slowest = 0;
    int span = 0;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.7);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 10; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);
    since = cycle;

    // two misses, at one edge on both ports, then up to three edges apart on one port
    for (int gap = 0; gap <= 3; gap++)
      victim_miss_burst($sformatf("lookup_victim_miss pair %0d apart", gap), image, evicted, bank, set, '{0, 0},
                        '{0, gap == 0}, '{0, gap}, since, slowest, span);

    // four misses, one an edge on one port and two an edge on both
    victim_miss_burst("lookup_victim_miss four on one port", image, evicted, bank, set, '{0, 0, 0, 0},
                      '{0, 0, 0, 0}, '{0, 1, 2, 3}, since, slowest, span);
    victim_miss_burst("lookup_victim_miss four on both ports", image, evicted, bank, set, '{0, 0, 0, 0},
                      '{0, 1, 0, 1}, '{0, 0, 1, 1}, since, slowest, span);

    // one miss and one hit in the victim bank, either first
    for (int gap = 1; gap <= 3; gap++) begin
      victim_miss_burst($sformatf("lookup_victim_miss miss then hit %0d apart", gap), image, evicted, bank, set,
                        '{0, 1}, '{gap % 2, 0}, '{0, gap}, since, slowest, span);
      victim_miss_burst($sformatf("lookup_victim_miss hit then miss %0d apart", gap), image, evicted, bank, set,
                        '{1, 0}, '{0, gap % 2}, '{0, gap}, since, slowest, span);
    end
    wait_quiet();
    expect_words("lookup_victim_miss", since, evicted);
    $display("lookup_victim_miss bank %0d set %0d: slowest lookup %0d edges, longest burst %0d edges", bank, set,
             slowest, span);
  endtask

  // a one-port stream of same-set lookups, one a cycle, of main hits and of misses without a
  // partial-tag match, then with one lookup in it that goes to the victim bank
  task automatic lookup_stream(bit [1:0] bank, bit [7:0] set);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    int port = bank % 2;
    int worst [3][2];
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.45);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 10; i++) lines.push_back(case_line(bank, set));
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);

    // round 0 plain, round 1 with a victim hit at request 20, round 2 with a victim miss there
    for (int round = 0; round < 3; round++) begin
      string name;
      int tags [$];
      int victim_at = round == 0 ? 48 : 20;
      longint base = cycle + 3;
      name = $sformatf("lookup_stream round %0d", round);
      worst[round] = '{0, 0};
      for (int i = 0; i < 48; i++) begin
        bit [30:0] a;
        if (i == victim_at) a = round == 1 ? image.line[8 + port] : alias_line(bank, set, image.line[9 - port]);
        else if (i % 3 == 2) a = case_line(bank, set);
        else a = image.line[(5 * i) % 8];
        burst_send(image, evicted, port, a, LOOKUP, 3'(i), base + i, tags);
      end
      wait_settled(base, evicted.size());
      burst_check(name, tags);

      // the guarantee covers the stream up to the lookup bound for the victim bank
      foreach (tags[i]) begin
        int latency = int'(response_edge[tags[i]] - accept_edge[tags[i]]);
        if (accept_edge[tags[i]] != base + i)
          fail($sformatf("%s: lookup %0d accepted at edge %0d, not %0d", name, i, accept_edge[tags[i]], base + i));
        if (i < victim_at && latency > 10)
          fail($sformatf("%s: lookup %0d answered %0d edges after its request", name, i, latency));
        if (latency > worst[round][i >= victim_at]) worst[round][i >= victim_at] = latency;
      end
    end
    wait_quiet();
    $display("lookup_stream bank %0d set %0d: slowest %0d edges, then %0d and %0d ahead of a victim hit and miss",
             bank, set, worst[0][0], worst[1][0], worst[2][0]);
    $display("lookup_stream bank %0d set %0d: slowest %0d and %0d from the victim hit and miss on", bank, set,
             worst[1][1], worst[2][1]);
  endtask

  // the tag of line i of filled set k in lookup_walk_victim_lru, bit 20 clear and the partial
  // tags of one set all different
  function automatic bit [20:0] lru_case_tag(int k, int i);
    return {1'b0, 10'($urandom()), 10'(37 * (i + 1) + 5 * k)};
  endfunction

  // the set of filled set k of port p in lookup_walk_victim_lru: 64 checked sets, then 16 that
  // take the lookups during the walk
  function automatic bit [7:0] lru_case_set(int k, int p);
    return k < 64 ? 8'(4 * k + p) : 8'(16 * (k - 64) + 2 + p);
  endfunction

  // one bank of victim bank v on each port, port p to bank 2v + 1 - p. all sets are filled, then
  // victim hits and main hits to 16 traffic sets of each bank keep the in-flight tables full and
  // lookup results on the victim result bus while the walk reads every set. a walk read returns no
  // victim way, so the replacement word that the walk writes keeps the victim LRU bit that its entry
  // read, whatever lookup results pass on the bus while the entry waits. the 64 checked sets of
  // each bank see no request between their fill and one spill after the walk, which evicts the way
  // that this bit names.
  task automatic lookup_walk_victim_lru(int v);
    localparam int SETS = 80;
    set_image_t image [2][SETS];
    bi_record_t evicted [$];
    bit [20:0] mask8;
    bit [31:0] status;
    longint since;
    int tags [$];
    int during [$];
    int rounds = 0;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.35);
    credit_enable = 1;
    wait_ready();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < SETS; k++) image_clear(image[p][k]);
    since = cycle;

    // ten lines in each set, the sets filled side by side
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < SETS; k++)
        for (int p = 0; p < 2; p++) begin
          set_image_t im = image[p][k];
          burst_send(im, evicted, p, line_in(2'(2 * v + 1 - p), lru_case_set(k, p), lru_case_tag(k, i)), READ_SHARED,
                     3'(i % 6), 0, tags);
          image[p][k] = im;
        end
      wait_settled(since, evicted.size());
    end
    foreach (image[p, k])
      if (image[p][k].presence[8] == 0 || image[p][k].presence[9] == 0)
        fail("lookup_walk_victim_lru: a filled set has an empty victim way");

    // the walk: masks[8] changes only for tags with bit 20 set, so no line of these sets moves
    mask8 = model.masks[8] ^ 21'h100000;
    model.start_walk(mask8, model.masks[9]);
    apb_write(12'h030, 32'(mask8));
    apb_write(12'h004, 1);
    do begin
      longint base = cycle + 2;
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < 2; p++) begin
          int k = 64 + $urandom_range(15);
          set_image_t im = image[p][k];
          int w = i % 3 == 2 ? $urandom_range(7) : 8 + $urandom_range(1);
          burst_send(im, evicted, p, im.line[w], LOOKUP, 3'(i % 6), base + i, during);
          image[p][k] = im;
        end
      while (stimulus[0].size() > 4 || stimulus[1].size() > 4) tick();
      apb_read(12'h008, status);
      if (++rounds > 400) fail("lookup_walk_victim_lru: walk did not finish");
    end while (status[1] || status[2]);
    wait_walk_done(4000);
    model.end_walk();
    wait_quiet();
    burst_check("lookup_walk_victim_lru during the walk", during);
    $display("lookup_walk_victim_lru victim bank %0d: %0d lookups during the walk", v, during.size());

    // one allocating miss a set: the pseudo-LRU main way spills into the way the victim LRU names
    for (int k = 0; k < SETS; k++)
      for (int p = 0; p < 2; p++) begin
        set_image_t im = image[p][k];
        burst_send(im, evicted, p, line_in(2'(2 * v + 1 - p), lru_case_set(k, p), lru_case_tag(k, 10)), READ_SHARED,
                   3'd1, 0, tags);
        image[p][k] = im;
      end
    wait_quiet();
    burst_check("lookup_walk_victim_lru spills", tags);
    expect_words("lookup_walk_victim_lru", since, evicted);
  endtask

  // cases of the same-set lookup rule, each inside an existing run
  task automatic lookup_cases();
    case (test_name)
      "replacement": begin
        lookup_overlap(2'd2, 8'd61);
        lookup_overlap(2'd1, 8'd200);
      end
      "latency": begin
        for (int b = 0; b < 4; b++) lookup_behind_update(2'(b), 8'(70 + b));
        for (int b = 0; b < 4; b++) lookup_stream(2'(b), 8'(120 + 9 * b));
      end
      "eviction_order": begin
        for (int b = 0; b < 4; b++) lookup_victim_order(2'(b), 8'(140 + b));
        for (int b = 0; b < 4; b++) lookup_victim_miss(2'(b), 8'(180 + 13 * b));
      end
      "walk": begin
        lookup_walk();
        lookup_walk_victim_lru(0);
      end
      "spill_hold": begin
        lookup_spill(2'd3, 8'd90);
        lookup_spill(2'd0, 8'd7);
      end
      default: ;
    endcase
  endtask
