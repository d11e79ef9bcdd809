`timescale 1ns/1ps

package ksf_ref_model_pkg;

  typedef enum int {LOCATION_UNKNOWN, LOCATION_MAIN, LOCATION_VICTIM} location_t;

  typedef struct {
    longint id;
    bit [2:0] op;
    bit [2:0] src;
    bit port;
    bit responded;
    int group;
    int group_epoch;
    int walk_epoch;
    bit walk_active;
    bit group_quiet;
  } line_request_t;

  typedef struct {
    bit [30:0] addr;
    longint id;
    bit bad;
    bit [1:0] status;
    bit [2:0] src;
    bit [2:0] op;
    longint accept_cycle;
  } pending_t;

  // One placement of the line's evictions among its open requests. A back-invalidation adds every
  // placement after the answered requests at which the entry matches it, and each response drops
  // the placements that it contradicts, so an eviction never has to be timed from outside.
  class ksf_line_hypothesis;
    bit [7:0] presence;
    bit [1:0] state;
    int evictions[$];

    function ksf_line_hypothesis copy();
      ksf_line_hypothesis h = new();
      h.presence = presence;
      h.state = state;
      foreach (evictions[i]) h.evictions.push_back(evictions[i]);
      return h;
    endfunction

    function string key();
      string s;
      s = $sformatf("%02x.%0d", presence, state);
      foreach (evictions[i]) s = {s, $sformatf(".%0d", evictions[i])};
      return s;
    endfunction

    function int last_eviction();
      if (evictions.size() == 0) return -1;
      return evictions[evictions.size() - 1];
    endfunction

    function bit evicts_at(int position);
      foreach (evictions[i]) if (evictions[i] == position) return 1;
      return 0;
    endfunction
  endclass

  class ksf_line;
    bit [30:0] addr;
    line_request_t requests[$];
    ksf_line_hypothesis hypotheses[$];
    location_t location;
    int location_group_epoch;
    int location_walk_epoch;

    function new(bit [30:0] line_addr);
      ksf_line_hypothesis h = new();
      addr = line_addr;
      h.presence = 0;
      h.state = 0;
      hypotheses.push_back(h);
      location = LOCATION_UNKNOWN;
    endfunction

    function int index_of(longint id);
      foreach (requests[i]) if (requests[i].id == id) return i;
      return -1;
    endfunction

    function int last_responded();
      int last = -1;
      foreach (requests[i]) if (requests[i].responded) last = i;
      return last;
    endfunction
  endclass

  class ksf_ref_model;
    ksf_line lines[bit [30:0]];
    pending_t pending[2][bit [11:0]];
    string messages[$];

    bit [20:0] masks[10];
    bit [20:0] walk_bank_masks[2];
    bit walk_active;
    int walk_epoch;
    int group_epoch[int];
    int group_outstanding_allocs[int];

    longint next_id;
    bit [3:0] expected_seq;
    int max_hypotheses;
    longint location_checks;

    // statistics
    longint accepted[2];
    longint responses[2];
    longint back_invalidations;
    longint hits;
    longint victim_hits;
    longint bad_requests;
    longint parity_requests;
    int group_alloc_misses[1024];
    int groups_spilled;
    longint victim_accesses[2];

    function new();
      foreach (masks[i]) masks[i] = 0;
      walk_bank_masks[0] = 0;
      walk_bank_masks[1] = 0;
      walk_active = 0;
      walk_epoch = 0;
      next_id = 0;
      expected_seq = 0;
      max_hypotheses = 0;
      location_checks = 0;
      clear_statistics();
      foreach (group_alloc_misses[i]) group_alloc_misses[i] = 0;
      groups_spilled = 0;
    endfunction

    function void clear_statistics();
      accepted[0] = 0;
      accepted[1] = 0;
      responses[0] = 0;
      responses[1] = 0;
      back_invalidations = 0;
      hits = 0;
      victim_hits = 0;
      bad_requests = 0;
      parity_requests = 0;
      victim_accesses[0] = 0;
      victim_accesses[1] = 0;
    endfunction

    function void fail(string message);
      messages.push_back(message);
    endfunction

    // hash
    static function bit [9:0] hash_with(bit [30:0] addr, bit [20:0] mask_set[10]);
      bit [20:0] tag = addr[30:10];
      bit [9:0] h;
      for (int i = 0; i < 10; i++) h[i] = addr[i] ^ (^(tag & mask_set[i]));
      return h;
    endfunction

    function bit [9:0] hash(bit [30:0] addr);
      return hash_with(addr, masks);
    endfunction

    // address of a tag that lands in the given bank and set
    static function bit [30:0] address_for(bit [20:0] tag, bit [1:0] bank, bit [7:0] set,
                                           bit [20:0] mask_set[10]);
      bit [9:0] target = {bank, set};
      bit [30:0] addr;
      addr[30:10] = tag;
      for (int i = 0; i < 10; i++) addr[i] = target[i] ^ (^(tag & mask_set[i]));
      return addr;
    endfunction

    function int group_of(bit [30:0] addr);
      return int'(hash(addr));
    endfunction

    static function void apply_op(bit [2:0] op, bit [2:0] src, inout bit [7:0] presence,
                                  inout bit [1:0] state);
      bit [7:0] src_bit = 8'd1 << src;
      case (op)
        3'd1: begin
          presence = presence | src_bit;
          state = 2'd1;
        end
        3'd2: begin
          presence = src_bit;
          state = 2'd2;
        end
        3'd3: begin
          presence = presence & ~src_bit;
          if (presence == 0) state = 2'd0;
        end
        default: ;
      endcase
    endfunction

    static function bit allocates(bit [2:0] op);
      return op == 3'd1 || op == 3'd2;
    endfunction

    // line state seen by request `position`, after evictions placed at or before it
    function void state_before(ksf_line line, ksf_line_hypothesis h, int position,
                               bit include_eviction, output bit [7:0] presence,
                               output bit [1:0] state);
      presence = h.presence;
      state = h.state;
      for (int k = 0; k <= position; k++) begin
        if (h.evicts_at(k) && (k < position || include_eviction)) begin
          presence = 0;
          state = 0;
        end
        if (k < position) apply_op(line.requests[k].op, line.requests[k].src, presence, state);
      end
    endfunction

    function void deduplicate(ksf_line line);
      ksf_line_hypothesis kept[$];
      bit seen[string];
      foreach (line.hypotheses[i]) begin
        string k = line.hypotheses[i].key();
        if (!seen.exists(k)) begin
          seen[k] = 1;
          kept.push_back(line.hypotheses[i]);
        end
      end
      line.hypotheses = kept;
      if (kept.size() > max_hypotheses) max_hypotheses = kept.size();
      if (kept.size() > 256) fail($sformatf("line %08x: %0d eviction placements remain open",
                                            line.addr, kept.size()));
    endfunction

    // drop the answered head of the line's order into each hypothesis' base
    function void fold(ksf_line line);
      int k = 0;
      while (k < line.requests.size() && line.requests[k].responded) k++;
      foreach (line.hypotheses[i]) begin
        ksf_line_hypothesis h = line.hypotheses[i];
        bit [7:0] p;
        bit [1:0] s;
        int rest[$];
        state_before(line, h, k, 1, p, s);
        foreach (h.evictions[j]) if (h.evictions[j] > k) rest.push_back(h.evictions[j] - k);
        h.presence = p;
        h.state = s;
        h.evictions = rest;
      end
      repeat (k) void'(line.requests.pop_front());
      deduplicate(line);
      if (line.requests.size() == 0 && line.hypotheses.size() == 1 &&
          line.hypotheses[0].presence == 0 && line.hypotheses[0].evictions.size() == 0)
        lines.delete(line.addr);
    endfunction

    // masks and walk
    function void set_masks(bit [20:0] new_masks[10]);
      foreach (masks[i]) masks[i] = new_masks[i];
      walk_epoch++;
    endfunction

    function void start_walk(bit [20:0] bank_mask8, bit [20:0] bank_mask9);
      walk_bank_masks[0] = bank_mask8;
      walk_bank_masks[1] = bank_mask9;
      walk_active = 1;
      walk_epoch++;
    endfunction

    function void end_walk();
      masks[8] = walk_bank_masks[0];
      masks[9] = walk_bank_masks[1];
      walk_active = 0;
      walk_epoch++;
    endfunction

    // core reset: every open request is dropped and the filter holds nothing
    function void core_reset();
      lines.delete();
      pending[0].delete();
      pending[1].delete();
      group_outstanding_allocs.delete();
      expected_seq = 0;
      if (walk_active) end_walk();
      walk_epoch++;
    endfunction

    function int outstanding(int port);
      return pending[port].num();
    endfunction

    function bit txid_busy(int port, bit [11:0] txid);
      return pending[port].exists(txid);
    endfunction

    // request handshake
    function void accept(bit port, bit [63:0] word, longint cycle);
      pending_t entry;
      bit [2:0] op = word[33:31];
      entry.addr = word[30:0];
      entry.op = op;
      entry.src = word[36:34];
      entry.id = next_id++;
      entry.accept_cycle = cycle;
      entry.bad = 0;
      entry.status = 0;
      accepted[port]++;
      if (^word) begin
        entry.bad = 1;
        entry.status = 2'd1;
        parity_requests++;
      end else if (op > 3'd3) begin
        entry.bad = 1;
        entry.status = 2'd2;
      end
      if (pending[port].exists(word[48:37]))
        fail($sformatf("bench reused txid %03x on port %0d", word[48:37], port));
      pending[port][word[48:37]] = entry;
      if (entry.bad) begin
        bad_requests++;
        return;
      end
      begin
        ksf_line line;
        line_request_t r;
        int g = group_of(entry.addr);
        if (!lines.exists(entry.addr)) lines[entry.addr] = new(entry.addr);
        line = lines[entry.addr];
        if (!group_epoch.exists(g)) group_epoch[g] = 0;
        if (!group_outstanding_allocs.exists(g)) group_outstanding_allocs[g] = 0;
        r.id = entry.id;
        r.op = op;
        r.src = entry.src;
        r.port = port;
        r.responded = 0;
        r.group = g;
        r.group_quiet = group_outstanding_allocs[g] == 0;
        if (allocates(op)) begin
          group_epoch[g]++;
          group_outstanding_allocs[g]++;
        end
        r.group_epoch = group_epoch[g];
        r.walk_epoch = walk_epoch;
        r.walk_active = walk_active;
        line.requests.push_back(r);
      end
    endfunction

    // response handshake
    function void response(bit port, bit [47:0] word, longint cycle);
      bit [11:0] txid = word[11:0];
      bit [7:0] presence = word[19:12];
      bit [1:0] state = word[21:20];
      bit hit = word[22];
      bit victim = word[23];
      bit [1:0] status = word[25:24];
      bit [2:0] src = word[28:26];
      pending_t entry;
      responses[port]++;
      if (^word) fail($sformatf("port %0d response %012x: bad parity", port, word));
      if (word[46:29] != 0) fail($sformatf("port %0d response %012x: reserved bits set", port, word));
      if (!pending[port].exists(txid)) begin
        fail($sformatf("port %0d response %012x: no open request with txid %03x", port, word, txid));
        return;
      end
      entry = pending[port][txid];
      pending[port].delete(txid);
      if (src != entry.src)
        fail($sformatf("port %0d txid %03x: src %0d, request had %0d", port, txid, src, entry.src));
      if (entry.bad) begin
        if (status != entry.status || presence != 0 || state != 0 || hit || victim)
          fail($sformatf("port %0d txid %03x: response %012x to a request with status %0d",
                         port, txid, word, entry.status));
        return;
      end
      if (status != 0) begin
        fail($sformatf("port %0d txid %03x addr %08x: status %0d on a good request",
                       port, txid, entry.addr, status));
        return;
      end
      check_line_response(port, entry, presence, state, hit, victim);
    endfunction

    function void check_line_response(bit port, pending_t entry, bit [7:0] presence,
                                      bit [1:0] state, bit hit, bit victim);
      ksf_line line;
      ksf_line_hypothesis kept[$];
      line_request_t r;
      int i;
      bit [7:0] expected_presence;
      bit [1:0] expected_state;
      if (!lines.exists(entry.addr)) begin
        fail($sformatf("addr %08x: response for a line the model has dropped", entry.addr));
        return;
      end
      line = lines[entry.addr];
      i = line.index_of(entry.id);
      if (i < 0) begin
        fail($sformatf("addr %08x: response for an unknown request", entry.addr));
        return;
      end
      r = line.requests[i];
      foreach (line.hypotheses[j]) begin
        bit [7:0] p;
        bit [1:0] s;
        state_before(line, line.hypotheses[j], i, 1, p, s);
        if (j == 0) begin
          expected_presence = p;
          expected_state = s;
        end
        if (p == presence && s == state && hit == (s != 0)) kept.push_back(line.hypotheses[j]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("port %0d addr %08x op %0d src %0d: response presence %02x state %0d hit %0d, expected presence %02x state %0d (%0d placements)",
                       port, entry.addr, r.op, r.src, presence, state, hit, expected_presence,
                       expected_state, line.hypotheses.size()));
        kept = line.hypotheses;
      end
      line.hypotheses = kept;
      line.requests[i].responded = 1;

      if (hit) hits++;
      if (victim) begin
        victim_hits++;
        victim_accesses[r.group[9]]++;
      end
      if (victim && !hit) fail($sformatf("addr %08x: victim set without hit", entry.addr));
      check_location(line, r, i == line.requests.size() - 1, presence, state, hit, victim);
      if (allocates(r.op)) begin
        if (group_outstanding_allocs.exists(r.group) && group_outstanding_allocs[r.group] > 0)
          group_outstanding_allocs[r.group]--;
        if (!hit && !r.walk_active) begin
          group_alloc_misses[r.group]++;
          if (group_alloc_misses[r.group] == 9) groups_spilled++;
        end
      end
      fold(line);
    endfunction

    // main or victim way, where the line's recent history fixes it
    function void check_location(ksf_line line, line_request_t r, bit last, bit [7:0] presence,
                                 bit [1:0] state, bit hit, bit victim);
      bit [7:0] after_presence = presence;
      bit [1:0] after_state = state;
      bit current = !walk_active && !r.walk_active && r.walk_epoch == walk_epoch &&
                    group_epoch.exists(r.group) && r.group_epoch == group_epoch[r.group];
      if (hit && current && line.location != LOCATION_UNKNOWN &&
          line.location_walk_epoch == walk_epoch && r.group == group_of(line.addr) &&
          (line.location == LOCATION_VICTIM || line.location_group_epoch == group_epoch[r.group])) begin
        location_checks++;
        if (victim != (line.location == LOCATION_VICTIM))
          fail($sformatf("addr %08x: victim %0d, but the line is held in a %s way", line.addr, victim,
                         line.location == LOCATION_VICTIM ? "victim" : "main"));
      end
      // only the newest request of the line may place it, since responses can come out of order
      apply_op(r.op, r.src, after_presence, after_state);
      if (walk_active || r.walk_active || !r.group_quiet || !last || after_presence == 0) begin
        line.location = LOCATION_UNKNOWN;
        return;
      end
      if (hit) line.location = victim ? LOCATION_VICTIM : LOCATION_MAIN;
      else if (allocates(r.op)) line.location = LOCATION_MAIN;
      else line.location = LOCATION_UNKNOWN;
      line.location_group_epoch = r.group_epoch;
      line.location_walk_epoch = r.walk_epoch;
    endfunction

    // back-invalidation word on the link
    function void back_invalidation(bit [55:0] word, longint cycle);
      bit [30:0] addr = word[30:0];
      bit [7:0] presence = word[38:31];
      bit [1:0] state = word[40:39];
      bit [3:0] seq = word[44:41];
      ksf_line line;
      ksf_line_hypothesis placed[$];
      back_invalidations++;
      victim_accesses[hash(addr) >> 9]++;
      if (^word) fail($sformatf("back-invalidation %014x: bad parity", word));
      if (word[54:45] != 0) fail($sformatf("back-invalidation %014x: reserved bits set", word));
      if (seq != expected_seq)
        fail($sformatf("back-invalidation %014x: seq %0d, expected %0d", word, seq, expected_seq));
      expected_seq = seq + 1;
      if (presence == 0) fail($sformatf("back-invalidation %014x: empty presence", word));
      if (!lines.exists(addr)) begin
        fail($sformatf("back-invalidation %014x: line %08x is not tracked", word, addr));
        return;
      end
      line = lines[addr];
      foreach (line.hypotheses[j]) begin
        ksf_line_hypothesis h = line.hypotheses[j];
        int low = h.last_eviction() + 1;
        int responded = line.last_responded() + 1;
        if (responded > low) low = responded;
        for (int position = low; position <= line.requests.size(); position++) begin
          bit [7:0] p;
          bit [1:0] s;
          state_before(line, h, position, 0, p, s);
          if (p != 0 && p == presence && s == state) begin
            ksf_line_hypothesis n = h.copy();
            n.evictions.push_back(position);
            placed.push_back(n);
          end
        end
      end
      if (placed.size() == 0) begin
        bit [7:0] p;
        bit [1:0] s;
        state_before(line, line.hypotheses[0], line.requests.size(), 1, p, s);
        fail($sformatf("back-invalidation of %08x presence %02x state %0d fits no point of the line's order (now presence %02x state %0d, %0d open requests)",
                       addr, presence, state, p, s, line.requests.size()));
        return;
      end
      line.hypotheses = placed;
      line.location = LOCATION_UNKNOWN;
      fold(line);
    endfunction

    // lines that the filter may hold
    function void tracked_lines(ref bit [30:0] result[$]);
      result.delete();
      foreach (lines[a]) begin
        ksf_line line = lines[a];
        bit held = 0;
        foreach (line.hypotheses[j]) begin
          bit [7:0] p;
          bit [1:0] s;
          state_before(line, line.hypotheses[j], line.requests.size(), 1, p, s);
          if (p != 0) held = 1;
        end
        if (held) result.push_back(a);
      end
    endfunction

    function int open_requests();
      return pending[0].num() + pending[1].num();
    endfunction
  endclass

endpackage
