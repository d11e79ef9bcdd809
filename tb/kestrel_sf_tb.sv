`timescale 1ns/1ps

module kestrel_sf_tb;
  import ksf_ref_model_pkg::*;

  localparam bit [2:0] LOOKUP = 3'd0;
  localparam bit [2:0] READ_SHARED = 3'd1;
  localparam bit [2:0] READ_EXCL = 3'd2;
  localparam bit [2:0] RELEASE = 3'd3;
  localparam bit [31:0] ID_VALUE = 32'h4B534601;
  localparam int CORE_RESET_CYCLES = 64;

  typedef enum int {GEN_NONE, GEN_UNIFORM, GEN_POOL, GEN_SWEEP} generator_t;

  typedef struct {
    bit [63:0] word;
    longint not_before;
    int tag;
  } stimulus_t;

  typedef struct {
    longint edge_number;
    bit [55:0] word;
  } bi_record_t;

  real period_ns = 1.25;
  string test_name = "workload";
  int seed = 1;

  // dut ports
  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] req_valid = 0;
  logic [1:0] req_ready;
  logic [63:0] req_data [2];
  logic [1:0] rsp_valid;
  logic [1:0] rsp_ready = 0;
  logic [47:0] rsp_data [2];
  logic bi_valid;
  logic [55:0] bi_data;
  logic bi_credit = 0;
  logic bi_link_up;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [40:0] scan_out;

  kestrel_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp_data[1]),
    .bi_valid(bi_valid),
    .bi_data(bi_data),
    .bi_credit(bi_credit),
    .bi_link_up(bi_link_up),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(41'd0),
    .scan_out(scan_out)
  );

  ksf_ref_model model;

  // bench state
  longint cycle = 0;
  longint apb_cycle = 0;
  stimulus_t stimulus [2][$];
  stimulus_t current [2];
  bit [1:0] fired = 0;
  bit [11:0] next_txid [2];
  int next_tag = 1;
  int tag_of_txid [2][bit [11:0]];
  longint accept_edge [int];
  longint response_edge [int];
  bit [47:0] response_word [int];
  int rsp_ready_pct [2];
  bit rsp_hold = 0;
  bit hold_model_messages = 0;
  bit trace_end = 0;

  generator_t generator = GEN_NONE;
  bit [30:0] pool [$];
  int bad_pct = 0;
  int alloc_pct = 34;
  int gap_pct = 0;
  int set_limit = 0;
  bit [7:0] sweep_set = 0;
  bit requested [bit [30:0]];

  // die-to-die layer
  bit credit_enable = 1;
  bit credit_while_down = 0;
  int credit_grants = 0;
  int hold_min = 2;
  int hold_max = 6;
  int granted_unused = 0;
  longint entry_release [$];
  int link_up_count = 0;
  bi_record_t bi_log [$];
  longint last_bi_edge = 0;

  // core reset episode
  longint core_fall_edge = 1;
  longint core_rise_edge = -1;
  bit core_episode = 1;
  bit core_model_cleared = 0;
  bit core_reset_acted = 0;
  longint first_ready_edge = -1;
  int first_ready_accepts = 0;
  longint link_up_edge = -1;

  // apb reset episode
  longint apb_fall_edge = 1;
  longint apb_rise_edge = -1;
  bit apb_episode = 1;
  bit apb_reset_acted = 0;
  time apb_last_end = 0;

  // figures
  int max_outstanding [2];
  bit [1:0] stalled = 0;
  bit [47:0] stalled_data [2];
  int bank_hit_worst = 0;
  int victim_hit_worst = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (edge %0d, %s)", message, cycle, test_name);
    $error("%s", message);
    $finish;
  endfunction

  // request words
  function automatic bit [63:0] request_word(bit [30:0] addr, bit [2:0] op, bit [2:0] src,
                                             bit [11:0] txid, bit bad_parity);
    bit [63:0] w;
    w[30:0] = addr;
    w[33:31] = op;
    w[36:34] = src;
    w[48:37] = txid;
    w[62:49] = 14'($urandom());
    w[63] = ^w[62:0];
    if (bad_parity) w[63] = !w[63];
    return w;
  endfunction

  function automatic bit [11:0] take_txid(int port);
    bit [11:0] t;
    do begin
      t = next_txid[port];
      next_txid[port] = next_txid[port] + 1;
    end while (model.txid_busy(port, t));
    return t;
  endfunction

  function automatic int send(int port, bit [30:0] addr, bit [2:0] op, bit [2:0] src,
                              longint not_before = 0, bit bad_parity = 0);
    stimulus_t s;
    s.word = request_word(addr, op, src, take_txid(port), bad_parity);
    s.not_before = not_before;
    s.tag = next_tag++;
    stimulus[port].push_back(s);
    return s.tag;
  endfunction

  function automatic bit [2:0] random_op();
    int r = $urandom_range(99);
    if (r < alloc_pct * 3 / 5) return READ_SHARED;
    if (r < alloc_pct) return READ_EXCL;
    if (r < alloc_pct + 8) return RELEASE;
    return LOOKUP;
  endfunction

  function automatic bit generate_request(int port, output stimulus_t s);
    bit [30:0] addr;
    bit [2:0] op;
    bit bad = 0;
    if (generator == GEN_NONE) return 0;
    if (gap_pct > 0 && $urandom_range(99) < gap_pct) return 0;
    if (generator == GEN_UNIFORM) begin
      addr = 31'($urandom());
      if (set_limit > 0) addr = line_in(addr[9:8], 8'($urandom_range(set_limit - 1)), addr[30:10]);
    end
    else if (generator == GEN_SWEEP) begin
      addr = line_in(2'($urandom()), sweep_set, 21'($urandom_range(7)) | 21'($urandom_range(1)) << 20);
      sweep_set++;
    end
    else addr = pool[$urandom_range(pool.size() - 1)];
    op = random_op();
    if (bad_pct > 0 && $urandom_range(99) < bad_pct) begin
      if ($urandom_range(1)) bad = 1;
      else op = 3'($urandom_range(7, 4));
    end
    s.word = request_word(addr, op, 3'($urandom()), take_txid(port), bad);
    s.not_before = 0;
    s.tag = 0;
    return 1;
  endfunction

  // edge events: link words first, then responses, then requests
  task automatic sample_edge();
    longint e = cycle + 1;
    bit in_reset_window = core_episode && cycle >= core_fall_edge + 1 &&
                          (core_rise_edge < 0 || cycle < core_rise_edge);

    if (core_episode && cycle >= core_fall_edge + 1) begin
      if (!core_model_cleared) begin
        model.core_reset();
        tag_of_txid[0].delete();
        tag_of_txid[1].delete();
        core_model_cleared = 1;
        core_reset_acted = 1;
      end
      if (in_reset_window && (req_ready != 0 || rsp_valid != 0 || bi_valid || bi_link_up))
        fail($sformatf("outputs high during core reset: ready %b valid %b bi %b link %b",
                       req_ready, rsp_valid, bi_valid, bi_link_up));
    end

    if (core_reset_acted && $isunknown({req_ready, rsp_valid, bi_valid, bi_link_up}))
      fail("unknown control output after core reset");
    if (core_reset_acted && bi_valid && $isunknown(bi_data)) fail("unknown bi_data");
    for (int p = 0; p < 2; p++)
      if (core_reset_acted && rsp_valid[p] && $isunknown(rsp_data[p])) fail("unknown response data");
    if (core_reset_acted && req_ready != 0 && !bi_link_up) fail("request ready while bi_link_up is low");

    // recovery after release
    if (core_episode && core_rise_edge >= 0) begin
      if (bi_link_up && link_up_edge < 0) link_up_edge = cycle;
      if (link_up_edge < 0 && cycle > core_rise_edge + 10)
        fail("bi_link_up did not rise within eight edges of the core leaving reset");
      if (req_ready != 0 && first_ready_edge < 0) first_ready_edge = e;
      if (req_ready == 2'b11) core_episode = 0;
      else if (cycle > core_rise_edge + 4 + 260 + 4)
        fail("request ready did not rise after the array clear");
    end

    // link
    if (!bi_link_up) begin
      granted_unused = 0;
      link_up_count = 0;
    end else if (link_up_count < 1000) link_up_count++;
    if (core_reset_acted && bi_valid) begin
      bi_record_t r;
      if (!bi_link_up) fail("back-invalidation word while bi_link_up is low");
      if (granted_unused <= 0) fail("back-invalidation word sent without a credit");
      granted_unused--;
      entry_release.push_back(e + $urandom_range(hold_max, hold_min));
      r.edge_number = e;
      r.word = bi_data;
      last_bi_edge = e;
      bi_log.push_back(r);
      model.back_invalidation(bi_data, e);
    end
    if (bi_credit && bi_link_up && link_up_count >= 2) granted_unused++;

    // responses
    for (int p = 0; p < 2; p++) begin
      if (stalled[p] && !in_reset_window && !(core_episode && cycle >= core_fall_edge) &&
          (!rsp_valid[p] || rsp_data[p] != stalled_data[p]))
        fail($sformatf("port %0d response valid or data changed before its handshake", p));
      if (core_reset_acted && rsp_valid[p] && rsp_ready[p]) begin
        bit [11:0] txid = rsp_data[p][11:0];
        if (tag_of_txid[p].exists(txid)) begin
          response_edge[tag_of_txid[p][txid]] = e;
          response_word[tag_of_txid[p][txid]] = rsp_data[p];
          tag_of_txid[p].delete(txid);
        end
        model.response(p[0], rsp_data[p], e);
      end
      stalled[p] = rsp_valid[p] && !rsp_ready[p];
      stalled_data[p] = rsp_data[p];
    end

    // requests
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        if (current[p].tag != 0) begin
          accept_edge[current[p].tag] = e;
          tag_of_txid[p][current[p].word[48:37]] = current[p].tag;
        end
        model.accept(p[0], current[p].word, e);
        requested[current[p].word[30:0]] = 1;
        if (e == first_ready_edge) first_ready_accepts++;
        fired[p] = 1;
        if (model.outstanding(p) > max_outstanding[p]) max_outstanding[p] = model.outstanding(p);
      end
    end

    if (model.messages.size() > 0 && !hold_model_messages) fail(model.messages[0]);
  endtask

  task automatic drive_next();
    for (int p = 0; p < 2; p++) begin
      if (fired[p] || !req_valid[p]) begin
        stimulus_t s;
        bit have = 0;
        fired[p] = 0;
        if (stimulus[p].size() > 0) begin
          if (stimulus[p][0].not_before <= cycle + 1) begin
            s = stimulus[p].pop_front();
            have = 1;
          end
        end else have = generate_request(p, s);
        if (have) begin
          current[p] = s;
          req_data[p] = s.word;
          req_valid[p] = 1;
        end else begin
          req_valid[p] = 0;
          req_data[p] = 64'($urandom()) << 32 | 64'($urandom());
        end
      end
      rsp_ready[p] = !rsp_hold && ($urandom_range(99) < rsp_ready_pct[p]);
    end

    while (entry_release.size() > 0 && entry_release[0] <= cycle) void'(entry_release.pop_front());
    if (bi_link_up && link_up_count >= 2) begin
      bi_credit = (credit_enable || credit_grants > 0) && (32 - entry_release.size() - granted_unused > 0);
      if (bi_credit && !credit_enable) credit_grants--;
    end
    else bi_credit = !bi_link_up && credit_while_down && $urandom_range(1);
  endtask

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin : core_loop
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
      drive_next();
      @(negedge clk);
      sample_edge();
    end
  end

  initial begin : apb_clock
    #3.1;
    forever begin
      #5.0;
      apb_clk = !apb_clk;
    end
  end

  // apb reset and pready rules
  initial begin : apb_monitor
    forever begin
      @(posedge apb_clk);
      apb_cycle++;
      @(negedge apb_clk);
      if (apb_episode && apb_cycle >= apb_fall_edge + 1) begin
        apb_reset_acted = 1;
        // pready rises at the fourth edge after the pin, with the registers
        if (apb_rise_edge < 0 || apb_cycle < apb_rise_edge + 3) begin
          if (apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
        end else begin
          apb_episode = 0;
        end
      end
      if (apb_reset_acted && !apb_episode && apb_pready !== 1'b1)
        fail("apb_pready low outside APB reset");
      if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr})) fail("unknown APB output");
    end
  end

  // apb master
  task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output bit waited);
    if ($time != apb_last_end) begin
      @(posedge apb_clk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited = 1;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_last_end = $time;
    if (!waited && (write || error) && rdata !== 0)
      fail($sformatf("apb_prdata %08x on a write or error at %03x", rdata, addr));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    bit waited;
    apb_transfer(0, addr, 0, data, error, waited);
    if (error != expect_error) fail($sformatf("apb read %03x: pslverr %0d", addr, error));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, input bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit waited;
    apb_transfer(1, addr, data, rdata, error, waited);
    if (error != expect_error) fail($sformatf("apb write %03x: pslverr %0d", addr, error));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hffffffff);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("apb %03x reads %08x, expected %08x under %08x", addr, data, value, mask));
  endtask

  task automatic apb_wait(int n);
    repeat (n) @(posedge apb_clk);
    #1;
  endtask

  // commit and wait for the core
  task automatic commit_masks(bit [20:0] staged [10], output bit refused);
    bit [31:0] status;
    int polls = 0;
    for (int i = 0; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(staged[i]));
    apb_write(12'h004, 1);
    do begin
      apb_read(12'h008, status);
      if (++polls > 200) fail("commit_busy did not fall");
    end while (status[2]);
    apb_wait(20);
    apb_read(12'h008, status);
    refused = status[3];
  endtask

  task automatic wait_walk_done(int limit_apb_cycles);
    bit [31:0] status;
    int last_set = -1;
    longint start = apb_cycle;
    forever begin
      apb_read(12'h008, status);
      if (!status[1] && !status[2]) break;
      if (status[1]) begin
        if (int'(status[16:8]) < last_set) fail("walk_set went backwards");
        last_set = int'(status[16:8]);
      end
      if (apb_cycle - start > limit_apb_cycles) fail("walk did not finish");
    end
    apb_wait(20);
    apb_expect(12'h008, 32'd256 << 8, 32'h0001_ff06);
  endtask

  // waits
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #(period_ns * 0.3);
  endtask

  function automatic bit bench_idle();
    return stimulus[0].size() == 0 && stimulus[1].size() == 0 && req_valid == 0 &&
           model.open_requests() == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start = cycle;
    generator = GEN_NONE;
    do begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("no progress: %0d requests open, %0d queued", model.open_requests(),
                       stimulus[0].size() + stimulus[1].size()));
    end while (!bench_idle() || (credit_enable && (cycle - last_bi_edge < 64 || cycle - start < 64)));
    tick(4);
  endtask

  // every request answered and at least the given number of words seen since an edge. unlike
  // wait_quiet it keeps no quiet edges, so a case that counts words must end with wait_quiet
  task automatic wait_settled(longint since, int words, int limit = 2000);
    longint start = cycle;
    generator = GEN_NONE;
    do begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("no progress: %0d requests open, %0d of %0d words", model.open_requests(),
                       bi_count_since(since), words));
    end while (!bench_idle() || bi_count_since(since) < words);
  endtask

  task automatic wait_response(int tag, int limit = 2000);
    longint start = cycle;
    while (!response_edge.exists(tag)) begin
      tick();
      if (cycle - start > limit) fail($sformatf("no response for request %0d", tag));
    end
  endtask

  task automatic wait_ready(int limit = 400);
    longint start = cycle;
    while (req_ready != 2'b11 || core_episode) begin
      tick();
      if (cycle - start > limit) fail("slice did not become ready");
    end
  endtask

  // core reset of low_cycles periods, falling at the given fraction of a cycle
  task automatic core_reset(int low_cycles = CORE_RESET_CYCLES, real phase = 0.5);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 0;
    core_fall_edge = cycle + 1;
    core_rise_edge = -1;
    core_episode = 1;
    core_model_cleared = 0;
    link_up_edge = -1;
    first_ready_edge = -1;
    first_ready_accepts = 0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * phase);
    rst_n = 1;
    core_rise_edge = cycle + 1;
  endtask

  task automatic apb_reset(int low_cycles = 4, real phase = 0.5);
    @(posedge apb_clk);
    #(10.0 * phase);
    apb_rst_n = 0;
    apb_fall_edge = apb_cycle + 1;
    apb_rise_edge = -1;
    apb_episode = 1;
    repeat (low_cycles) @(posedge apb_clk);
    #(10.0 * phase);
    apb_rst_n = 1;
    apb_rise_edge = apb_cycle + 1;
  endtask

  task automatic wait_apb_ready();
    int n = 0;
    while (apb_episode) begin
      @(posedge apb_clk);
      if (++n > 50) fail("apb_pready did not rise");
    end
    #1;
  endtask

  // addresses
  function automatic bit [30:0] line_in(bit [1:0] bank, bit [7:0] set, bit [20:0] tag);
    return ksf_ref_model::address_for(tag, bank, set, model.masks);
  endfunction

  function automatic bit [20:0] fresh_tag(bit [20:0] fixed_mask = 0, bit [20:0] fixed_value = 0);
    return (21'($urandom()) & ~fixed_mask) | (fixed_value & fixed_mask);
  endfunction

  // allocate count lines in one bank and set, one request at a time per line
  task automatic fill_set(bit [1:0] bank, bit [7:0] set, int count, ref bit [30:0] lines [$],
                          input bit [20:0] fixed_mask = 0, input bit [20:0] fixed_value = 0,
                          input bit quiet = 1);
    for (int i = 0; i < count; i++) begin
      bit [30:0] a;
      int t;
      a = line_in(bank, set, fresh_tag(fixed_mask, fixed_value));
      lines.push_back(a);
      t = send(i % 2, a, (i % 3 == 0) ? READ_EXCL : READ_SHARED, 3'(i));
      if (i % 3 == 1) void'(send(i % 2, a, READ_SHARED, 3'(i + 3)));
      wait_response(t);
    end
    if (quiet) wait_quiet();
    else wait_settled(cycle, 0);
  endtask

  // lines of the list that answer a lookup from a victim way
  task automatic find_victims(bit [30:0] lines [$], ref bit [30:0] victims [$], input bit quiet = 1);
    int tags [$];
    victims.delete();
    foreach (lines[i]) tags.push_back(send(i % 2, lines[i], LOOKUP, 3'(i)));
    if (quiet) wait_quiet();
    else wait_settled(cycle, 0);
    foreach (tags[i]) if (response_word[tags[i]][23]) victims.push_back(lines[i]);
  endtask

  task automatic sweep_tracked();
    bit [30:0] lines [$];
    model.tracked_lines(lines);
    foreach (lines[i]) begin
      void'(send(i % 2, lines[i], LOOKUP, 3'($urandom())));
      if (i % 64 == 63) wait_quiet();
    end
    wait_quiet();
    $display("swept %0d tracked lines", lines.size());
  endtask

  function automatic int count_bi(longint since, bit [30:0] lines [$]);
    int n = 0;
    foreach (bi_log[i])
      if (bi_log[i].edge_number >= since)
        foreach (lines[j]) if (bi_log[i].word[30:0] == lines[j]) n++;
    return n;
  endfunction

  function automatic longint bi_edge_of(bit [30:0] addr, longint since);
    foreach (bi_log[i]) if (bi_log[i].edge_number >= since && bi_log[i].word[30:0] == addr)
      return bi_log[i].edge_number;
    return -1;
  endfunction

  task automatic start_up(int core_low = CORE_RESET_CYCLES, int apb_low = 6);
    fork
      begin
        repeat (core_low) @(posedge clk);
        #(period_ns * 0.55);
        rst_n = 1;
        core_rise_edge = cycle + 1;
      end
      begin
        repeat (apb_low) @(posedge apb_clk);
        #4.0;
        apb_rst_n = 1;
        apb_rise_edge = apb_cycle + 1;
      end
    join
    wait_ready();
    wait_apb_ready();
  endtask

  // latency of one uncontended request
  task automatic measure(int port, bit [30:0] addr, bit [2:0] op, bit expect_victim, ref int worst);
    int t;
    int latency;
    tick(8);
    t = send(port, addr, op, 3'($urandom()));
    wait_response(t);
    latency = int'(response_edge[t] - accept_edge[t]);
    if (!response_word[t][22]) fail($sformatf("latency probe %08x missed", addr));
    if (response_word[t][23] != expect_victim)
      fail($sformatf("latency probe %08x: victim %0d", addr, response_word[t][23]));
    if (latency > worst) worst = latency;
    wait_settled(cycle, 0);
  endtask

  // tests

  task automatic test_workload();
    longint warm_start;
    longint window = 10000;
    longint accepted;
    real busy [2];
    rsp_ready_pct = '{100, 100};
    start_up();
    generator = GEN_UNIFORM;
    alloc_pct = 36;
    warm_start = cycle;
    while (model.groups_spilled < 1024 && cycle - warm_start < 40000) tick(100);
    $display("warm-up %0d cycles, %0d of 1024 sets spilled", cycle - warm_start, model.groups_spilled);
    if (model.groups_spilled < 1024) fail("warm-up ended before every set spilled");
    model.clear_statistics();
    max_outstanding = '{0, 0};
    tick(int'(window));
    accepted = model.accepted[0] + model.accepted[1];
    // each back-invalidation stands for a spill, a read and a write of the victim row, and each
    // victim hit for one lookup read and its write; spills into an empty way and partial-tag
    // misses are not visible and are left out
    for (int v = 0; v < 2; v++) busy[v] = 100.0 * 2.0 * real'(model.victim_accesses[v]) / real'(window);
    $display("FIGURE lookups_per_cycle %0.3f", real'(accepted) / real'(window));
    $display("FIGURE victim_port_busy_pct %0.1f", busy[0] > busy[1] ? busy[0] : busy[1]);
    $display("FIGURE max_outstanding_port0 %0d", max_outstanding[0]);
    $display("FIGURE max_outstanding_port1 %0d", max_outstanding[1]);
    $display("FIGURE back_invalidations_per_cycle %0.3f", real'(model.back_invalidations) / real'(window));
    $display("FIGURE cycles %0d", cycle);
    wait_quiet();
  endtask

  task automatic latency_probes(bit [7:0] first_set);
    for (int b = 0; b < 4; b++) begin
      bit [30:0] lines [$];
      bit [30:0] victims [$];
      bit [30:0] extra [$];
      bit [7:0] set = first_set + 8'(b * 37);
      // nine lines of an empty set spill into a free victim way, so no word can follow
      fill_set(2'(b), set, 8, lines, 0, 0, 0);
      measure(b % 2, lines[3], LOOKUP, 0, bank_hit_worst);
      measure(1 - b % 2, lines[5], READ_SHARED, 0, bank_hit_worst);
      fill_set(2'(b), set, 1, extra, 0, 0, 0);
      lines.push_back(extra[0]);
      find_victims(lines, victims, 0);
      if (victims.size() != 1) fail($sformatf("bank %0d set %0d: %0d victim lines after one spill", b, set,
                                             victims.size()));
      measure(b % 2, victims[0], LOOKUP, 1, victim_hit_worst);
      measure(1 - b % 2, victims[0], READ_SHARED, 1, victim_hit_worst);
      measure(b % 2, extra[0], LOOKUP, 0, bank_hit_worst);
    end
    wait_quiet();
  endtask

  task automatic test_latency();
    bit [20:0] masks [10];
    bit refused;
    bit [30:0] lines [$];
    bit [30:0] victims [$];
    longint since;
    rsp_ready_pct = '{100, 100};
    start_up();
    latency_probes(8'd3);

    // hash with committed masks, taken at once after a core reset
    core_reset(CORE_RESET_CYCLES, 0.4);
    foreach (masks[i]) masks[i] = 21'($urandom());
    fork
      commit_masks(masks, refused);
      wait_ready();
    join
    if (refused) fail("commit before any request was refused");
    for (int i = 0; i < 10; i++) apb_expect(12'h040 + 12'(4 * i), 32'(masks[i]));
    model.set_masks(masks);
    latency_probes(8'd200);
    since = cycle;
    fill_set(2'd2, 8'd77, 11, lines);
    tick(100);
    if (count_bi(since, lines) != 1) fail($sformatf("11 lines in one set gave %0d back-invalidations",
                                                   count_bi(since, lines)));
    sweep_tracked();
    $display("FIGURE bank_hit_cycles %0d", bank_hit_worst);
    $display("FIGURE victim_hit_cycles %0d", victim_hit_worst);
    if (bank_hit_worst > 10) fail("main-way hit latency above ten edges");
    if (victim_hit_worst > 14) fail("victim-way hit latency above fourteen edges");
  endtask

  task automatic check_registers();
    bit [31:0] data;
    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h004, 0);
    apb_expect(12'h008, 32'h1 | (32'd256 << 8), 32'h0001_ff07);
    apb_read(12'h002, data, 1);
    apb_write(12'h011, 32'h5, 1);
    apb_write(12'h000, 32'h1, 1);
    apb_write(12'h00C, 32'h1, 1);
    apb_write(12'h044, 32'h1, 1);
    apb_read(12'h100, data, 1);
    apb_read(12'h068, data, 1);
    apb_read(12'h038, data, 1);
    for (int i = 0; i < 10; i++) begin
      bit [31:0] v = $urandom();
      apb_write(12'h010 + 12'(4 * i), v);
      apb_expect(12'h010 + 12'(4 * i), v & 32'h1f_ffff);
    end
  endtask

  task automatic test_random();
    bit [20:0] masks [10];
    bit [31:0] data;
    bit refused;
    rsp_ready_pct = '{70, 85};
    start_up();
    check_registers();
    for (int i = 0; i < 10; i++) masks[i] = 0;
    masks[0] = 21'($urandom());
    masks[8] = 21'($urandom());
    apb_expect(12'h00C, 0);

    // a pool of lines over few sets, so that hits, spills and evictions are common
    for (int i = 0; i < 600; i++)
      pool.push_back(line_in(2'($urandom()), 8'($urandom_range(11)), fresh_tag()));
    generator = GEN_POOL;
    bad_pct = 3;
    gap_pct = 10;
    alloc_pct = 45;
    hold_min = 1;
    hold_max = 40;
    tick(3000);

    // long response stall
    rsp_hold = 1;
    tick(300);
    $display("outstanding after stall %0d %0d", model.outstanding(0), model.outstanding(1));
    rsp_hold = 0;
    tick(2000);
    rsp_ready_pct = '{30, 100};
    tick(2000);
    wait_quiet();
    sweep_tracked();
    apb_wait(20);
    apb_expect(12'h00C, 32'(model.parity_requests));

    // refused commit: set masks differ after traffic
    commit_masks(masks, refused);
    if (!refused) fail("commit with changed set masks was not refused");
    apb_expect(12'h040, 0);
    apb_expect(12'h060, 0);
    apb_write(12'h008, 32'h8);
    apb_wait(20);
    apb_expect(12'h008, 0, 32'h8);

    // writes while commit_busy
    apb_write(12'h004, 1);
    apb_write(12'h014, 32'h1, 1);
    apb_wait(30);
    apb_read(12'h008, data);
    if (data[2]) fail("commit_busy stuck");
    $display("FIGURE max_outstanding_port0 %0d", max_outstanding[0]);
    $display("FIGURE max_outstanding_port1 %0d", max_outstanding[1]);
  endtask

  task automatic test_walk();
    bit [20:0] masks [10];
    bit [30:0] moved_full [$];
    bit [30:0] staying_full [$];
    bit [30:0] victim_movers [$];
    bit [30:0] arriving [$];
    bit [30:0] victims [$];
    bit [31:0] data;
    rsp_ready_pct = '{90, 90};
    start_up();

    // set 40: bank 0 full of lines that move to bank 1, bank 1 full of lines that stay
    fill_set(2'd0, 8'd40, 10, moved_full, 21'h100000, 21'h100000, 0);
    fill_set(2'd1, 8'd40, 10, staying_full, 21'h100000, 21'h000000, 0);

    // set 41: bank 1 holds movers in its victim ways while bank 0 sends more
    fill_set(2'd1, 8'd41, 8, victim_movers, 21'h100000, 21'h100000, 0);
    fill_set(2'd1, 8'd41, 2, victim_movers, 21'h100000, 21'h000000, 0);
    find_victims(victim_movers, victims, 0);
    foreach (victims[i]) if (!victims[i][30]) fail("set 41 victim way does not hold a moving line");
    fill_set(2'd0, 8'd41, 10, arriving, 21'h100000, 21'h100000, 0);

    // background lines over many sets
    for (int i = 0; i < 500; i++) begin
      bit [30:0] a = line_in(2'($urandom()), 8'($urandom_range(60, 20)), fresh_tag());
      pool.push_back(a);
      void'(send(i % 2, a, READ_SHARED, 3'($urandom())));
    end
    wait_quiet();
    foreach (moved_full[i]) pool.push_back(moved_full[i]);
    foreach (arriving[i]) pool.push_back(arriving[i]);

    // commit new bank masks under traffic
    for (int i = 0; i < 10; i++) masks[i] = 0;
    masks[8] = 21'h100000;
    masks[9] = 21'h000400;
    generator = GEN_POOL;
    alloc_pct = 30;
    gap_pct = 30;
    model.start_walk(masks[8], masks[9]);
    for (int i = 0; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(masks[i]));
    apb_write(12'h004, 1);
    apb_wait(40);
    apb_read(12'h008, data);
    if (data[1]) begin
      // a second commit while the walk runs is refused
      apb_write(12'h004, 1);
      apb_wait(40);
      apb_expect(12'h008, 32'h8, 32'h8);
      apb_write(12'h008, 32'h8);
    end
    wait_walk_done(4000);
    model.end_walk();
    apb_expect(12'h060, 32'(masks[8]));
    apb_expect(12'h064, 32'(masks[9]));
    tick(500);
    wait_quiet();
    sweep_tracked();

    // walk back, with both ports busy
    generator = GEN_POOL;
    gap_pct = 0;
    model.start_walk(0, 0);
    for (int i = 8; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 0);
    apb_write(12'h004, 1);
    wait_walk_done(4000);
    model.end_walk();
    apb_expect(12'h060, 0);
    tick(200);
    wait_quiet();
    sweep_tracked();

    walk_evict_moved();
    walk_route_held();
    walk_move_spill_victim();
    for (int offset = 8; offset <= 20; offset += 3)
      for (int spill = 0; spill < 2; spill++) walk_behind_replay(offset, spill[0]);
  endtask

  task automatic test_bi_queue();
    int sent_before;
    int first_bi;
    int sent;
    longint accepted_before;
    bit [30:0] lines [$];
    rsp_ready_pct = '{100, 100};
    start_up();

    // withhold from reset so that the slice holds no credit
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    for (int i = 0; i < 400; i++)
      pool.push_back(line_in(2'($urandom()), 8'($urandom_range(3)), fresh_tag()));
    generator = GEN_UNIFORM;
    set_limit = 4;
    alloc_pct = 70;
    first_bi = bi_log.size();
    tick(3000);
    accepted_before = model.accepted[0] + model.accepted[1];
    tick(500);
    if (bi_log.size() != first_bi) fail("back-invalidation sent without credits");
    if (model.accepted[0] + model.accepted[1] != accepted_before)
      $display("slice still accepting with credits withheld (%0d)",
               model.accepted[0] + model.accepted[1] - accepted_before);
    generator = GEN_NONE;
    tick(200);
    $display("with credits withheld: %0d open, valid %b, accepted %0d", model.open_requests(), req_valid,
             model.accepted[0] + model.accepted[1]);
    credit_enable = 1;
    wait_quiet();
    // every bank stops behind its first eviction that waits for the link
    if (bi_log.size() - first_bi < 4)
      fail($sformatf("only %0d back-invalidations after credits returned", bi_log.size() - first_bi));
    $display("back-invalidations after credits returned: %0d", bi_log.size() - first_bi);
    sweep_tracked();

    // core reset with words in flight and a slow receiver
    hold_min = 150;
    hold_max = 400;
    generator = GEN_POOL;
    tick(1500);
    credit_while_down = 1;
    core_reset(CORE_RESET_CYCLES + 4, 0.7);
    wait_ready();
    $display("receiver entries busy after reset: %0d", entry_release.size());
    sent_before = bi_log.size();
    tick(3000);
    credit_while_down = 0;
    hold_min = 2;
    hold_max = 10;
    tick(1000);
    sent = bi_log.size() - sent_before;
    if (sent < 40) fail($sformatf("only %0d back-invalidations after the core reset", sent));
    wait_quiet();
    sweep_tracked();

    // same again, reset while the queue is full
    credit_enable = 0;
    generator = GEN_POOL;
    tick(2000);
    core_reset(CORE_RESET_CYCLES, 0.1);
    credit_enable = 1;
    wait_ready();
    tick(1500);
    wait_quiet();
    sweep_tracked();
    credit_reset();
    victim_queue_room();
  endtask

  // spill over a full set, then requests to the victim lines at an offset after the spill
  task automatic eviction_trial(bit [1:0] bank, bit [7:0] set, int offset);
    bit [30:0] lines [$];
    bit [30:0] victims [$];
    bit [30:0] both [$];
    longint base;
    longint since;
    int p_tag;
    int q_tags [2];
    // ten lines of an empty set fill both victim ways without an eviction, and the run before
    // ended with wait_quiet, so no word can arrive after since
    fill_set(bank, set, 10, lines, 0, 0, 0);
    find_victims(lines, victims, 0);
    if (victims.size() != 2) fail($sformatf("bank %0d set %0d: %0d victim lines in a full set", bank, set,
                                           victims.size()));
    tick(4);
    since = cycle;
    base = cycle + 3;
    p_tag = send(0, line_in(bank, set, fresh_tag()), READ_SHARED, 3'd6, base);
    q_tags[0] = send(1, victims[0], READ_EXCL, 3'd7, base + offset);
    q_tags[1] = send(0, victims[1], READ_EXCL, 3'd5, base + offset);
    void'(send(1, {victims[0][30:4], 4'(victims[0][3:0] + 1)}, LOOKUP, 3'd1, base + offset + 1));
    void'(send(0, {victims[1][30:4], 4'(victims[1][3:0] + 2)}, READ_SHARED, 3'd2, base + offset + 1));
    wait_quiet();
    if (accept_edge[p_tag] != base) fail("spill request not accepted on time");
    // a request that finds its line evicted allocates again and may spill over the other victim
    both = victims;
    if (count_bi(since, both) < 1) fail($sformatf("offset %0d: no back-invalidation of a victim line", offset));
    for (int i = 0; i < 2; i++) begin
      longint bi_at = bi_edge_of(victims[i], since);
      if (bi_at >= 0 && !response_word[q_tags[i]][22] && response_edge[q_tags[i]] < bi_at)
        fail("response to the evicted line left before its back-invalidation");
    end
  endtask

  task automatic test_eviction_order();
    bit [30:0] lines [$];
    bit [30:0] lines1 [$];
    bit [30:0] victims [$];
    bit [30:0] pair_line [2];
    longint since;
    int mate_tags [2][$];
    int held_tags [$];
    int control;
    int r0 [2];
    int r1 [2];
    int evicted;
    int first_bi;
    rsp_ready_pct = '{100, 100};
    start_up();

    // requests to the victim lines at each offset from the spill
    for (int k = 0; k <= 12; k++) eviction_trial(2'(k % 4), 8'(10 + k), k);

    // two banks of one victim bank spilling into one row, one edge apart and at one edge
    for (int variant = 0; variant < 4; variant++) begin
      bit [7:0] set = 8'(100 + variant);
      int count = variant < 2 ? 10 : 8;
      bit [1:0] first = variant % 2 ? 2'd2 : 2'd0;
      longint base;
      lines.delete();
      lines1.delete();
      fill_set(first, set, count, lines, 0, 0, 0);
      fill_set(first + 1, set, count, lines1, 0, 0, 0);
      tick(4);
      since = cycle;
      base = cycle + 3;
      lines.push_back(line_in(first, set, fresh_tag()));
      lines1.push_back(line_in(first + 1, set, fresh_tag()));
      void'(send(0, lines[lines.size() - 1], READ_EXCL, 3'd3, base));
      void'(send(1, lines1[lines1.size() - 1], READ_EXCL, 3'd4, base + variant % 2));
      wait_quiet();
      tick(50);
      if (count == 10 && (count_bi(since, lines) != 1 || count_bi(since, lines1) != 1))
        fail($sformatf("shared victim row: %0d and %0d back-invalidations", count_bi(since, lines),
                       count_bi(since, lines1)));
      if (count == 8 && count_bi(since, lines) + count_bi(since, lines1) != 0)
        fail("spill into an empty victim row evicted a line");
      foreach (lines1[i]) lines.push_back(lines1[i]);
      find_victims(lines, victims);
      if (victims.size() != (count == 10 ? 4 : 2))
        fail($sformatf("shared victim row holds %0d lines", victims.size()));
    end

    // sector hold with the link stopped from reset, and same-line order across ports while held
    core_reset(CORE_RESET_CYCLES, 0.6);
    credit_enable = 0;
    wait_ready();
    lines.delete();
    fill_set(2'd1, 8'd160, 10, lines);
    find_victims(lines, victims);
    if (victims.size() != 2) fail("set 160 does not hold two victim lines");
    for (int v = 0; v < 2; v++) begin
      pair_line[v] = {victims[v][30:4], 4'(1 + v)};
      void'(send(0, pair_line[v], READ_SHARED, 3'd1));
      void'(send(0, pair_line[v], READ_SHARED, 3'd2));
    end
    wait_quiet();
    since = cycle;
    first_bi = bi_log.size();
    void'(send(0, line_in(2'd1, 8'd160, fresh_tag()), READ_SHARED, 3'd0));
    tick(60);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 6; i++)
        mate_tags[v].push_back(send(i % 2, {victims[v][30:4], 4'(3 + 6 * v + i)},
                                    i % 3 == 0 ? READ_SHARED : LOOKUP, 3'(i)));
    for (int v = 0; v < 2; v++) begin
      r0[v] = send(0, pair_line[v], READ_EXCL, 3'd3, cycle + 4 + 2 * v);
      r1[v] = send(1, pair_line[v], READ_SHARED, 3'd5, cycle + 5 + 2 * v);
      void'(send(1, line_in(2'd1, pair_line[v][7:0], fresh_tag()), READ_SHARED, 3'd6, cycle + 5 + 2 * v));
    end
    control = send(0, line_in(2'd3, 8'd9, fresh_tag()), READ_SHARED, 3'd4, cycle + 12);
    tick(150);
    $display("request to another sector %s the stopped link", response_edge.exists(control) ? "passed" : "waited on");
    if (bi_log.size() != first_bi) fail("back-invalidation without credits");
    credit_enable = 1;
    wait_quiet();
    if (bi_log.size() != first_bi + 1)
      fail($sformatf("%0d back-invalidations for one eviction", bi_log.size() - first_bi));
    evicted = bi_log[first_bi].word[30:0] == victims[0] ? 0 : bi_log[first_bi].word[30:0] == victims[1] ? 1 : -1;
    if (evicted < 0) fail("back-invalidation of a line that was not in a victim way");
    held_tags = mate_tags[evicted];
    held_tags.push_back(r0[evicted]);
    held_tags.push_back(r1[evicted]);
    foreach (held_tags[i])
      if (response_edge[held_tags[i]] < bi_log[first_bi].edge_number)
        fail("request to an evicted sector answered before its back-invalidation left");
    for (int v = 0; v < 2; v++)
      if (response_word[r1[v]][19:12] != 8'h08 || response_word[r1[v]][21:20] != 2)
        fail("port 1 request overtook the held port 0 request to the same line");
    sweep_tracked();
    victim_row_two_banks();
    for (int offset = 2; offset <= 6; offset++) directed_spill_window(2'(offset % 4), offset);
    directed_spill_tags(2'd2);
  endtask

  task automatic reset_mid_traffic(int low, real phase);
    bit [30:0] tracked [$];
    int first;
    generator = GEN_POOL;
    tick($urandom_range(300, 100));
    model.tracked_lines(tracked);
    fork
      core_reset(low, phase);
      begin
        tick(3);
        generator = GEN_NONE;
      end
    join
    // first access at the first ready edge, to a line that was held before the reset
    first = send(0, tracked.size() > 0 ? tracked[0] : pool[0], LOOKUP, 3'd2);
    void'(send(1, pool[1], READ_SHARED, 3'd3));
    wait_ready();
    wait_response(first);
    if (first_ready_accepts == 0) fail("no request taken at the first ready edge after reset");
    if (response_word[first][22]) fail("line still held after a core reset");
    wait_quiet();
  endtask

  task automatic test_reset_core();
    bit [20:0] masks [10];
    bit [31:0] data;
    rsp_ready_pct = '{80, 80};
    start_up();
    for (int i = 0; i < 300; i++) pool.push_back(line_in(2'($urandom()), 8'($urandom_range(7)), fresh_tag()));
    bad_pct = 5;
    alloc_pct = 50;

    // mid-traffic, at the minimum length and longer
    reset_mid_traffic(CORE_RESET_CYCLES, 0.5);
    reset_mid_traffic(CORE_RESET_CYCLES, 0.05);
    reset_mid_traffic(160, 0.93);
    apb_wait(20);
    apb_expect(12'h00C, 0);
    apb_expect(12'h008, 1, 1);

    // each cycle of a request transfer and of a stalled response
    bad_pct = 0;
    for (int offset = -2; offset <= 4; offset++) begin
      longint base;
      tick(10);
      base = cycle + 4;
      void'(send(offset % 2 == 0 ? 0 : 1, pool[$urandom_range(pool.size() - 1)], READ_SHARED, 3'd1, base));
      while (cycle < base + offset - 2) tick();
      core_reset(CORE_RESET_CYCLES, 0.1 + 0.12 * (offset + 2));
      wait_ready();
      wait_quiet();
    end
    for (int offset = 0; offset <= 4; offset++) begin
      longint base;
      tick(10);
      rsp_hold = 1;
      void'(send(0, pool[offset], READ_SHARED, 3'd2));
      void'(send(1, pool[offset + 8], LOOKUP, 3'd2));
      tick(20);
      base = cycle + 2;
      fork
        begin
          while (cycle < base + offset) tick();
          rsp_hold = 0;
        end
        begin
          while (cycle < base + 2) tick();
          core_reset(CORE_RESET_CYCLES, 0.35);
        end
      join
      wait_ready();
      wait_quiet();
    end

    // walk dropped by a core reset, with the new bank masks kept
    rsp_ready_pct = '{100, 100};
    for (int i = 0; i < 200; i++) void'(send(i % 2, pool[i], READ_SHARED, 3'($urandom())));
    wait_quiet();
    foreach (masks[i]) masks[i] = 0;
    masks[9] = 21'h0000ff;
    model.start_walk(0, masks[9]);
    for (int i = 0; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(masks[i]));
    apb_write(12'h004, 1);
    apb_wait(3);
    core_reset(CORE_RESET_CYCLES, 0.2);
    wait_ready();
    apb_wait(40);
    apb_expect(12'h008, 32'h1 | (32'd256 << 8), 32'h0001_ff07);
    apb_expect(12'h064, 32'(masks[9]));
    model.end_walk();

    // commit pending across a core reset is taken afterwards, with every mask at once
    foreach (masks[i]) masks[i] = 21'($urandom());
    for (int i = 0; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(masks[i]));
    fork
      core_reset(240, 0.5);
      begin
        apb_wait(3);
        apb_write(12'h004, 1);
        apb_wait(5);
        apb_expect(12'h008, 32'h4, 32'h4);
      end
    join
    wait_ready();
    apb_wait(40);
    apb_read(12'h008, data);
    if (data[2] || data[3]) fail($sformatf("commit across core reset: status %08x", data));
    for (int i = 0; i < 10; i++) apb_expect(12'h040 + 12'(4 * i), 32'(masks[i]));
    model.set_masks(masks);
    begin
      bit [30:0] lines [$];
      longint since = cycle;
      fill_set(2'd3, 8'd5, 11, lines);
      tick(60);
      if (count_bi(since, lines) != 1) fail("hash after a commit across reset is wrong");
    end
    sweep_tracked();
    handshake_reset_core();
  endtask

  task automatic apb_reset_phase(int offset);
    bit [31:0] data;
    bit error;
    bit waited;
    apb_wait(2);
    fork
      begin
        apb_transfer(offset % 2, 12'h018, 32'h1234, data, error, waited);
        if (!waited && offset % 2 == 0 && data != 0) fail("staged mask read wrong before reset");
        if (!waited && offset % 2 == 1) $display("write finished before the APB reset");
      end
      begin
        #(10.0 * (offset * 0.5) + 2.0);
        apb_reset(4, 0.5);
      end
    join
    wait_apb_ready();
    apb_expect(12'h018, 0);
    apb_expect(12'h000, ID_VALUE);
  endtask

  task automatic test_reset_apb();
    bit [20:0] masks [10];
    bit [31:0] data;
    longint accepted_before;
    rsp_ready_pct = '{100, 90};
    start_up();
    for (int i = 0; i < 300; i++) pool.push_back(line_in(2'($urandom()), 8'($urandom_range(40)), fresh_tag()));
    alloc_pct = 40;
    generator = GEN_POOL;

    // alone in mid-traffic, core keeps running
    apb_write(12'h010, 32'h77);
    accepted_before = model.accepted[0] + model.accepted[1];
    apb_reset(4, 0.3);
    if (model.accepted[0] + model.accepted[1] == accepted_before) fail("core stopped during APB reset");
    // first access in the first cycle after reset ends
    apb_read(12'h000, data);
    wait_apb_ready();
    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h010, 0);
    apb_expect(12'h008, 1, 1);

    // each cycle of a transfer
    for (int offset = 0; offset < 6; offset++) apb_reset_phase(offset);

    // walk continues through an APB reset
    foreach (masks[i]) masks[i] = 0;
    masks[8] = 21'h0f0f0f;
    model.start_walk(masks[8], 0);
    apb_write(12'h030, 32'(masks[8]));
    apb_write(12'h004, 1);
    apb_wait(30);
    apb_reset(6, 0.5);
    wait_apb_ready();
    wait_walk_done(4000);
    model.end_walk();
    apb_expect(12'h060, 32'(masks[8]));
    apb_expect(12'h030, 0);

    // commit cut by an APB reset is either taken whole or dropped
    model.start_walk(21'h00ff, 0);
    apb_write(12'h030, 32'h00ff);
    apb_write(12'h004, 1);
    apb_reset(4, 0.1);
    wait_apb_ready();
    apb_wait(40);
    wait_walk_done(4000);
    apb_read(12'h060, data);
    if (data != 32'h00ff && data != 32'(masks[8])) fail("commit cut by APB reset left a partial mask");
    $display("commit cut by APB reset was %s", data == 32'h00ff ? "taken" : "dropped");
    model.walk_bank_masks[0] = data[20:0];
    model.end_walk();
    wait_quiet();
    sweep_tracked();
    handshake_reset_held_write("held commit, clean core", 1);
    handshake_reset_held_write("held commit, core with lines", 0);
    handshake_reset_apb();
  endtask

  // resets across the commit and status handshakes
  string handshake_reset_misses [$];
  int handshake_reset_cases = 0;
  bit [20:0] handshake_reset_active [10];
  bit [20:0] handshake_reset_staged [10];
  real handshake_reset_core_rise = 0;
  int handshake_reset_errors = 0;

  function automatic void handshake_reset_miss(string name, string message);
    handshake_reset_misses.push_back($sformatf("%s: %s", name, message));
    $display("miss at %s: %s", name, message);
  endfunction

  task automatic handshake_reset_expect(string name, bit [11:0] addr, bit [31:0] value,
                                        bit [31:0] mask = 32'hffffffff);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      handshake_reset_miss(name, $sformatf("%03x reads %08x, expected %08x under %08x", addr, data, value, mask));
  endtask

  // drop the chosen pins now and raise each after exactly its minimum low time
  task automatic handshake_reset_pins(bit core, bit apb);
    if (core) begin
      rst_n = 0;
      core_fall_edge = cycle + 1;
      core_rise_edge = -1;
      core_episode = 1;
      core_model_cleared = 0;
      link_up_edge = -1;
      first_ready_edge = -1;
      first_ready_accepts = 0;
    end
    if (apb) begin
      apb_rst_n = 0;
      apb_fall_edge = apb_cycle + 1;
      apb_rise_edge = -1;
      apb_episode = 1;
    end
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1;
        core_rise_edge = cycle + 1;
        handshake_reset_core_rise = $realtime;
      end
      if (apb) begin
        #40.0;
        apb_rst_n = 1;
        apb_rise_edge = apb_cycle + 1;
      end
    join
    if (core) handshake_reset_errors = 0;
    if (apb) foreach (handshake_reset_staged[i]) handshake_reset_staged[i] = 0;
  endtask

  task automatic handshake_reset_after_core_rise(int apb_cycles);
    while ($realtime < handshake_reset_core_rise + 10.0 * apb_cycles) apb_wait(1);
  endtask

  task automatic handshake_reset_stage(int index, bit [20:0] value);
    handshake_reset_staged[index] = value;
    apb_write(12'h010 + 12'(4 * index), 32'(value));
  endtask

  task automatic handshake_reset_wait_commit(string name, int limit = 60);
    bit [31:0] status;
    longint start = apb_cycle;
    do begin
      apb_read(12'h008, status);
      if (apb_cycle - start > limit) fail($sformatf("%s: commit_busy did not fall", name));
    end while (status[2]);
  endtask

  // eleven new lines of one set under the given masks make exactly one eviction
  task automatic handshake_reset_traffic(string name, bit [20:0] masks [10]);
    bit [30:0] lines [$];
    longint since = cycle;
    int evictions;
    model.set_masks(masks);
    for (int i = 0; i < 11; i++) begin
      lines.push_back(ksf_ref_model::address_for(fresh_tag(), 2'd1, 8'd200, masks));
      void'(send(i % 2, lines[i], READ_SHARED, 3'(i)));
    end
    wait_quiet();
    // the eviction's word can leave some edges after the last response, so wait up to 60 edges for
    // it. wait_quiet has already kept 64 quiet edges after any word that came earlier
    for (int i = 0; i < 60 && count_bi(since, lines) == 0; i++) tick();
    evictions = count_bi(since, lines);
    if (evictions != 1)
      handshake_reset_miss(name, $sformatf("%0d evictions from eleven lines of one set", evictions));
  endtask

  // a clean core that has taken the given masks at once and holds lines
  task automatic handshake_reset_prepare(bit [20:0] masks [10]);
    bit [31:0] data;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.5);
    wait_ready();
    for (int i = 0; i < 10; i++) handshake_reset_stage(i, masks[i]);
    apb_write(12'h004, 1);
    handshake_reset_wait_commit("prepare");
    apb_wait(16);
    for (int i = 0; i < 10; i++) begin
      apb_read(12'h040 + 12'(4 * i), data);
      if (data != 32'(masks[i])) fail($sformatf("prepare: ACTIVE%0d reads %08x", i, data));
    end
    handshake_reset_active = masks;
    handshake_reset_traffic("prepare", masks);
  endtask

  // write CTRL.commit with the resets aimed at the request. A core offset counts clk edges
  // from the first after the request rises to the one that resets the core logic, an APB
  // offset counts apb_clk edges from the request's own to the one at which apb_pready falls.
  task automatic handshake_reset_commit_fire(bit core, bit apb, int offset);
    fork
      apb_write(12'h004, 1);
      begin
        real request;
        // the write has no wait state, so the request rises at the access edge, 19 ns after
        // the setup phase is driven
        wait (apb_psel && !apb_penable);
        request = $realtime + 19.0;
        if (core) begin
          while ($realtime < request + (offset - 4) * period_ns) @(posedge clk);
          #(period_ns * 0.3);
        end else begin
          #(request + 10.0 * offset - 15.0 - $realtime);
        end
        handshake_reset_pins(core, apb);
      end
    join
  endtask

  // one commit cut by a reset, and its outcome at the registers and the ports
  task automatic handshake_reset_commit(string name, bit core, bit apb, int offset, bit refuse,
                                        output bit taken, output bit refused);
    bit [20:0] old_masks [10];
    bit [20:0] wanted [10];
    bit [20:0] read_masks [10];
    bit [31:0] status;
    bit [31:0] data;
    bit changed;
    handshake_reset_cases++;
    old_masks = handshake_reset_active;

    // a clean core for the APB reset alone, which takes the masks at once unless a request came first
    if (!core) core_reset(CORE_RESET_CYCLES, 0.5);

    // a set mask that differs is refused, new bank masks alone start a walk
    if (refuse) begin
      handshake_reset_stage(0, 21'($urandom()) | 21'h100000);
      if (handshake_reset_staged[0] == old_masks[0]) handshake_reset_stage(0, ~old_masks[0]);
    end else begin
      if (!core) handshake_reset_stage(0, 21'($urandom()));
      handshake_reset_stage(8, 21'($urandom()) | 21'h000800);
      handshake_reset_stage(9, 21'($urandom()) | 21'h000400);
    end
    wanted = handshake_reset_staged;
    if (!core) begin
      wait_ready();
      if (refuse) wait_response(send(0, line_in(2'd0, 8'd1, fresh_tag()), LOOKUP, 3'd1));
    end
    handshake_reset_commit_fire(core, apb, offset);

    // the staged masks are not touched by a core reset, so read them while the status crosses
    if (!apb) begin
      foreach (handshake_reset_staged[i]) if (i == 0 || i >= 8)
        handshake_reset_expect(name, 12'h010 + 12'(4 * i), 32'(handshake_reset_staged[i]));
    end

    // registers, read no earlier than 16 apb_clk cycles after the change they show
    if (core) handshake_reset_after_core_rise(16);
    if (core && !apb) handshake_reset_wait_commit(name);
    if (apb) begin
      wait_apb_ready();
      apb_wait(2);
    end
    if (!core) while (apb_cycle < apb_fall_edge + 20) apb_wait(1);
    apb_read(12'h008, status);
    read_masks = old_masks;
    foreach (read_masks[i]) if (!core || i == 0 || i >= 8) begin
      apb_read(12'h040 + 12'(4 * i), data);
      read_masks[i] = data[20:0];
    end
    taken = 1;
    changed = 0;
    foreach (read_masks[i]) begin
      if (read_masks[i] != wanted[i]) taken = 0;
      if (read_masks[i] != old_masks[i]) changed = 1;
    end
    refused = status[3];
    if (status[2]) handshake_reset_miss(name, "commit_busy still high");
    if (status[1] || status[16:8] != 256)
      handshake_reset_miss(name, $sformatf("walk_busy %0d, walk_set %0d", status[1], status[16:8]));

    if (core && apb) begin
      if (refused) handshake_reset_miss(name, "commit_refused set after both resets");
      foreach (wanted[i]) wanted[i] = 0;
      foreach (read_masks[i]) if (read_masks[i] != 0) begin
        handshake_reset_miss(name, $sformatf("ACTIVE%0d reads %06x after both resets", i, read_masks[i]));
        break;
      end
    end else if (apb) begin
      if (refused) handshake_reset_miss(name, "commit_refused set after an APB reset");
      if (refuse) wanted = old_masks;
      if (refuse ? changed : !taken)
        handshake_reset_miss(name, refuse ? "a refused commit changed the masks" : "the commit did not take effect");
    end else if (refuse) begin
      if (refused && changed) handshake_reset_miss(name, "commit_refused set, but the masks changed");
      if (!refused && !taken) handshake_reset_miss(name, "neither taken nor refused");
      if (refused) wanted = old_masks;
    end else begin
      if (!taken) handshake_reset_miss(name, "the walk commit did not take effect");
      if (refused) handshake_reset_miss(name, "commit_refused set");
    end
    if (apb) begin
      foreach (handshake_reset_staged[i]) if (i == 0 || i >= 8)
        handshake_reset_expect(name, 12'h010 + 12'(4 * i), 32'(handshake_reset_staged[i]));
    end
    if (refused) apb_write(12'h008, 32'h8);

    // the hash at the ports
    if (core) wait_ready();
    handshake_reset_traffic(name, wanted);
    handshake_reset_active = read_masks;
  endtask

  task automatic handshake_reset_commit_sweep(string sweep, bit core, bit apb, int first, int last,
                                              bit refuse);
    bit [20:0] masks [10];
    int taken_count = 0;
    int refused_count = 0;
    int last_taken = first - 1;
    int first_refused = last + 1;
    foreach (masks[i]) masks[i] = (core && apb) ? 21'd0 : 21'($urandom());
    masks[8] = 21'h0a5a5a;
    masks[9] = 21'h135135;
    handshake_reset_prepare(masks);
    for (int offset = first; offset <= last; offset++) begin
      bit taken;
      bit refused;
      handshake_reset_commit($sformatf("%s %0d", sweep, offset), core, apb, offset, refuse, taken, refused);
      if (taken && !refused) begin
        taken_count++;
        last_taken = offset;
      end
      if (refused) begin
        refused_count++;
        if (offset < first_refused) first_refused = offset;
      end
    end
    $display("%s: %0d phases, %0d taken, %0d refused", sweep, last - first + 1, taken_count, refused_count);
    if (refuse && core && !apb && last_taken > first_refused)
      handshake_reset_miss(sweep, $sformatf("taken at %0d after a refusal at %0d", last_taken, first_refused));
  endtask

  // the status handshake runs freely, so each core case first restarts it with a reset of its
  // own and aims offset clk edges after a fixed point, and the APB cases count apb_clk edges
  // from a reference taken once, which an APB reset alone does not move
  task automatic handshake_reset_status(string name, bit core, bit apb, int offset, longint reference);
    bit [31:0] data;
    int bad;
    handshake_reset_cases++;
    if (core) begin
      @(posedge apb_clk);
      core_reset(CORE_RESET_CYCLES, 0.3);
      reference = cycle;
      while (cycle < reference + 96 + offset) tick();
      handshake_reset_pins(core, apb);
      handshake_reset_after_core_rise(16);
      wait_apb_ready();
      apb_wait(2);
      if (apb) foreach (handshake_reset_active[i]) handshake_reset_active[i] = 0;
      handshake_reset_expect(name, 12'h008, 32'd256 << 8, 32'h0001_ff0f);
      handshake_reset_expect(name, 12'h00C, 0);
      handshake_reset_expect(name, 12'h060, 32'(handshake_reset_active[8]));
      wait_ready();
      bad = send(1, line_in(2'd0, 8'd1, fresh_tag()), LOOKUP, 3'd1, 0, 1);
      handshake_reset_errors++;
      apb_wait(4);
      handshake_reset_expect(name, 12'h008, 32'h1 | (32'd256 << 8), 32'h0001_ff0f);
    end else begin
      longint target = reference + 6 * ((apb_cycle - reference) / 6 + 2) + offset;
      while (apb_cycle < target) apb_wait(1);
      #4.0;
      void'(send(0, line_in(2'd0, 8'd1, fresh_tag()), LOOKUP, 3'd1, 0, 1));
      handshake_reset_errors++;
      handshake_reset_pins(core, apb);
      wait_apb_ready();
      apb_wait(2);
      handshake_reset_expect(name, 12'h008, 32'h1 | (32'd256 << 8), 32'h0001_ff0f);
      apb_wait(16);
      handshake_reset_expect(name, 12'h00C, 32'(handshake_reset_errors));
    end

    // still running: a parity error shows within 16 apb_clk cycles
    if (!core) begin
      bad = send(1, line_in(2'd0, 8'd1, fresh_tag()), LOOKUP, 3'd1, 0, 1);
      handshake_reset_errors++;
    end
    wait_response(bad);
    apb_wait(16);
    handshake_reset_expect(name, 12'h00C, 32'(handshake_reset_errors));
  endtask

  task automatic handshake_reset_status_sweep(string sweep, bit core, bit apb, int count);
    bit [20:0] masks [10];
    longint reference = 0;
    foreach (masks[i]) masks[i] = apb ? 21'd0 : 21'($urandom());
    handshake_reset_prepare(masks);
    if (!core) begin
      @(posedge apb_clk);
      core_reset(CORE_RESET_CYCLES, 0.3);
      reference = apb_cycle;
      wait_ready();
      handshake_reset_errors = 0;
    end
    for (int offset = 0; offset < count; offset++)
      handshake_reset_status($sformatf("%s %0d", sweep, offset), core, apb, offset, reference);
    $display("%s: %0d phases", sweep, count);
  endtask

  task automatic handshake_reset_report(string run);
    $display("%s: %0d handshake cases, %0d misses", run, handshake_reset_cases, handshake_reset_misses.size());
    if (handshake_reset_misses.size() > 0)
      fail($sformatf("%0d misses in the handshake reset sweeps, first %s", handshake_reset_misses.size(),
                     handshake_reset_misses[0]));
  endtask

  // commit: the core logic reset at each clk edge from the first after the request rises to
  // edge 40, at which the acknowledge falls on the APB side, or apb_pready falling at each
  // apb_clk edge from the request's to the acknowledge's fall five edges later;
  // status: every edge of one whole round trip, 48 clk or 6 apb_clk edges
  task automatic handshake_reset_core();
    handshake_reset_commit_sweep("commit walk, core reset", 1, 0, 0, 40, 0);
    handshake_reset_commit_sweep("commit refused, core reset", 1, 0, 0, 40, 1);
    handshake_reset_status_sweep("status, core reset", 1, 0, 48);
    handshake_reset_report("core reset");
  endtask

  // a CTRL write whose access phase waits through an APB reset must be dropped with it,
  // on a clean core, which would take zero masks at once, and on one that holds lines
  task automatic handshake_reset_held_write(string name, bit clean);
    bit [20:0] masks [10];
    bit [20:0] read_masks [10];
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    bit waited;
    handshake_reset_cases++;
    foreach (masks[i]) masks[i] = 21'($urandom()) | 21'h000100;
    handshake_reset_prepare(masks);
    if (clean) begin
      core_reset(CORE_RESET_CYCLES, 0.5);
      wait_ready();
    end

    // setup sampled at the edge at which apb_pready falls
    fork
      apb_reset(4, 0.5);
      begin
        apb_wait(1);
        apb_transfer(1, 12'h004, 32'h1, data, error, waited);
      end
    join
    if (!waited) fail($sformatf("%s: the CTRL write did not wait for the APB reset", name));
    $display("%s: write completed %0d apb_clk edges after apb_rst_n rose, pslverr %0d", name,
             apb_cycle - apb_rise_edge + 1, error);

    wait_apb_ready();
    apb_wait(40);
    handshake_reset_wait_commit(name);
    apb_read(12'h008, status);
    if (status[3]) handshake_reset_miss(name, "commit_refused set by a write dropped with the APB reset");
    foreach (read_masks[i]) begin
      apb_read(12'h040 + 12'(4 * i), data);
      read_masks[i] = data[20:0];
    end
    begin
      int changed = 0;
      int zero = 0;
      foreach (masks[i]) if (read_masks[i] != masks[i]) begin
        changed++;
        if (read_masks[i] == 0) zero++;
      end
      if (changed > 0)
        handshake_reset_miss(name, $sformatf("%0d ACTIVE registers changed, %0d of them to 0", changed, zero));
    end
    handshake_reset_expect(name, 12'h010, 0);
    if (status[3]) apb_write(12'h008, 32'h8);

    // the hash at the ports follows ACTIVE
    if (clean) handshake_reset_traffic(name, read_masks);
    handshake_reset_active = read_masks;
  endtask

  task automatic handshake_reset_apb();
    handshake_reset_commit_sweep("commit at once, APB reset", 0, 1, 0, 5, 0);
    handshake_reset_commit_sweep("commit refused, APB reset", 0, 1, 0, 5, 1);
    handshake_reset_status_sweep("status, APB reset", 0, 1, 6);
    handshake_reset_report("APB reset");
  endtask

  task automatic handshake_reset_both();
    handshake_reset_commit_sweep("commit walk, both resets", 1, 1, 0, 40, 0);
    handshake_reset_status_sweep("status, both resets", 1, 1, 48);
    handshake_reset_report("both resets");
  endtask

  task automatic test_reset_both();
    rsp_ready_pct = '{90, 100};
    // from the random start, both resets at their minimum length
    start_up(CORE_RESET_CYCLES, 4);
    check_registers();
    for (int i = 0; i < 200; i++) pool.push_back(line_in(2'($urandom()), 8'($urandom_range(5)), fresh_tag()));
    alloc_pct = 50;
    for (int round = 0; round < 4; round++) begin
      generator = GEN_POOL;
      tick($urandom_range(400, 100));
      fork
        core_reset(CORE_RESET_CYCLES, 0.25 * round + 0.1);
        apb_reset(4, 0.2 * round + 0.1);
      join
      generator = GEN_NONE;
      wait_ready();
      wait_apb_ready();
      apb_expect(12'h000, ID_VALUE);
      apb_expect(12'h014, 0);
      wait_quiet();
    end
    generator = GEN_POOL;
    tick(1000);
    wait_quiet();
    sweep_tracked();
    handshake_reset_both();
  endtask

  // one bank set under the replacement rules
  typedef struct {
    bit [30:0] line [10];
    bit [7:0] presence [10];
    bit [1:0] state [10];
    bit [6:0] plru;
    bit victim_lru;
  } set_image_t;

  function automatic bit [2:0] plru_way(bit [6:0] tree);
    bit half = tree[0];
    bit quarter = half ? tree[2] : tree[1];
    return {half, quarter, tree[3 + {half, quarter}]};
  endfunction

  function automatic bit [6:0] plru_touch(bit [6:0] tree, bit [2:0] way);
    tree[0] = !way[2];
    tree[1 + way[2]] = !way[1];
    tree[3 + way[2:1]] = !way[0];
    return tree;
  endfunction

  // ways 0 to 7 are main ways, 8 and 9 the victim ways
  function automatic int image_find(set_image_t image, bit [30:0] addr);
    for (int w = 0; w < 10; w++) if (image.presence[w] != 0 && image.line[w] == addr) return w;
    return -1;
  endfunction

  // one request, answered before the next, with the hit, the way kind and every eviction predicted
  task automatic replace_step(ref set_image_t image, ref bi_record_t expected [$], input bit [30:0] addr,
                              input bit [2:0] op, input bit [2:0] src, input int port);
    int w;
    int t;
    bit [47:0] r;
    w = image_find(image, addr);
    t = send(port, addr, op, src);
    wait_response(t);
    r = response_word[t];
    if (r[22] != (w >= 0) || r[23] != (w >= 8))
      fail($sformatf("replacement: %08x op %0d answered hit %0d victim %0d, expected way %0d", addr, op, r[22],
                     r[23], w));
    image_step(image, expected, addr, op, src);
  endtask

  // the image after one request, with its eviction appended to expected
  task automatic image_step(inout set_image_t image, inout bi_record_t expected [$], input bit [30:0] addr,
                            input bit [2:0] op, input bit [2:0] src);
    int w;
    bit [7:0] presence;
    bit [1:0] state;
    w = image_find(image, addr);
    if (w >= 8) image.victim_lru = w == 8;
    if (w >= 0) begin
      if (w < 8 && op inside {READ_SHARED, READ_EXCL}) image.plru = plru_touch(image.plru, 3'(w));
      // the simulator drops inout results on members of a ref struct, so go through locals
      presence = image.presence[w];
      state = image.state[w];
      ksf_ref_model::apply_op(op, src, presence, state);
      image.presence[w] = presence;
      image.state[w] = state;
      return;
    end
    if (!(op inside {READ_SHARED, READ_EXCL})) return;
    w = -1;
    for (int i = 7; i >= 0; i--) if (image.presence[i] == 0) w = i;
    if (w < 0) begin
      int v;
      w = plru_way(image.plru);
      v = image.presence[8] == 0 ? 8 : image.presence[9] == 0 ? 9 : 8 + int'(image.victim_lru);
      if (image.presence[v] != 0) begin
        bi_record_t e;
        e.edge_number = 0;
        e.word = 0;
        e.word[30:0] = image.line[v];
        e.word[38:31] = image.presence[v];
        e.word[40:39] = image.state[v];
        expected.push_back(e);
      end
      image.line[v] = image.line[w];
      image.presence[v] = image.presence[w];
      image.state[v] = image.state[w];
      image.victim_lru = v == 8;
    end
    image.plru = plru_touch(image.plru, 3'(w));
    presence = 0;
    state = 0;
    ksf_ref_model::apply_op(op, src, presence, state);
    image.line[w] = addr;
    image.presence[w] = presence;
    image.state[w] = state;
  endtask

  // scripted then random requests to one set, with every back-invalidation compared in order
  task automatic replacement_case(bit [1:0] bank, bit [7:0] set, int random_steps);
    set_image_t image;
    bi_record_t expected [$];
    bit [30:0] pool [$];
    bit used [bit [9:0]];
    int seen;
    longint since;
    for (int w = 0; w < 10; w++) begin
      image.line[w] = 0;
      image.presence[w] = 0;
      image.state[w] = 0;
    end
    image.plru = 0;
    image.victim_lru = 0;

    // distinct partial tags, so that only real victim hits reach the victim bank
    while (pool.size() < 16) begin
      bit [20:0] tag = fresh_tag();
      if (!used.exists(tag[9:0])) begin
        used[tag[9:0]] = 1;
        pool.push_back(line_in(bank, set, tag));
      end
    end
    wait_quiet();
    since = cycle;

    // fill, then hits that steer the tree
    for (int i = 0; i < 8; i++) replace_step(image, expected, pool[i], i % 3 == 0 ? READ_EXCL : READ_SHARED, 3'(i), i % 2);
    replace_step(image, expected, image.line[plru_way(image.plru)], READ_EXCL, 3'd5, 0);
    replace_step(image, expected, image.line[plru_way(image.plru)], READ_EXCL, 3'd6, 1);
    replace_step(image, expected, image.line[plru_way(image.plru)], LOOKUP, 3'd1, 0);
    replace_step(image, expected, image.line[plru_way(image.plru)], READ_SHARED, 3'd2, 1);

    // three spills, so that the victim bit picks the third
    for (int i = 8; i < 11; i++) replace_step(image, expected, pool[i], READ_SHARED, 3'(i), i % 2);
    for (int i = 0; i < 11; i++) replace_step(image, expected, pool[i], LOOKUP, 3'(i), i % 2);

    // a victim hit, a spill, then free ways from releases
    replace_step(image, expected, image.line[9], READ_EXCL, 3'd3, 0);
    replace_step(image, expected, pool[11], READ_EXCL, 3'd4, 1);
    replace_step(image, expected, image.line[3], READ_EXCL, 3'd7, 0);
    replace_step(image, expected, image.line[3], RELEASE, 3'd7, 1);
    replace_step(image, expected, image.line[8], READ_EXCL, 3'd2, 0);
    replace_step(image, expected, image.line[8], RELEASE, 3'd2, 1);
    replace_step(image, expected, pool[12], READ_SHARED, 3'd0, 0);
    replace_step(image, expected, pool[13], READ_SHARED, 3'd1, 1);
    replace_step(image, expected, pool[14], READ_EXCL, 3'd2, 0);

    // random mix over the pool
    for (int i = 0; i < random_steps; i++) begin
      bit [30:0] addr = pool[$urandom_range(pool.size() - 1)];
      int w = image_find(image, addr);
      int r = $urandom_range(99);
      bit [2:0] op = r < 35 ? READ_SHARED : r < 60 ? READ_EXCL : r < 80 ? LOOKUP : RELEASE;
      bit [2:0] src = 3'($urandom());
      if (op == RELEASE && w >= 0 && $urandom_range(2) != 0)
        for (int b = 0; b < 8; b++) if (image.presence[w][b]) src = 3'(b);
      replace_step(image, expected, addr, op, src, i % 2);
    end
    wait_quiet();

    seen = 0;
    foreach (bi_log[i]) begin
      bit mine = 0;
      if (bi_log[i].edge_number < since) continue;
      foreach (pool[j]) if (bi_log[i].word[30:0] == pool[j]) mine = 1;
      if (!mine) continue;
      if (seen >= expected.size() || bi_log[i].word[40:0] != expected[seen].word[40:0])
        fail($sformatf("bank %0d set %0d: back-invalidation %0d is %08x, expected %08x", bank, set, seen,
                       bi_log[i].word[30:0], seen < expected.size() ? expected[seen].word[30:0] : 31'h0));
      seen++;
    end
    if (seen != expected.size())
      fail($sformatf("bank %0d set %0d: %0d back-invalidations, expected %0d", bank, set, seen, expected.size()));
  endtask

  // victim hits and main hits of one bank at full rate, so that victim answers meet main answers
  task automatic victim_traffic(bit [1:0] bank, bit [7:0] first_set, int requests);
    bit [30:0] lines [$];
    bit [30:0] victims [$];
    bit [30:0] mains [$];
    bit is_victim [bit [30:0]];
    for (int s = 0; s < 16; s++)
      for (int i = 0; i < 10; i++) begin
        bit [30:0] a = line_in(bank, first_set + 8'(s), fresh_tag());
        lines.push_back(a);
        void'(send((s + i) % 2, a, READ_SHARED, 3'(i)));
      end
    wait_quiet();
    find_victims(lines, victims);
    foreach (victims[i]) is_victim[victims[i]] = 1;
    foreach (lines[i]) if (!is_victim.exists(lines[i])) mains.push_back(lines[i]);
    if (victims.size() != 32) fail($sformatf("bank %0d: %0d victim lines in 16 full sets", bank, victims.size()));

    // pairs of victim hits then pairs of main hits, each to another set
    for (int i = 0; i < requests; i++) begin
      int k = i / 4;
      bit [30:0] a = (i % 4) < 2 ? victims[(4 * k + 2 * (i % 2) + k / 8) % 32] : mains[(8 * (2 * k + i % 2) + k) % 128];
      void'(send(i % 2, a, LOOKUP, 3'($urandom())));
    end
    wait_quiet();
    for (int i = 0; i < requests; i++) begin
      bit [30:0] a = $urandom_range(1) ? victims[$urandom_range(victims.size() - 1)]
                                      : mains[$urandom_range(mains.size() - 1)];
      void'(send(i % 2, a, $urandom_range(3) == 0 ? READ_SHARED : LOOKUP, 3'($urandom())));
    end
    wait_quiet();
  endtask

  task automatic test_replacement();
    rsp_ready_pct = '{100, 100};
    start_up();
    for (int b = 0; b < 4; b++) replacement_case(2'(b), 8'(20 + 9 * b), 70);
    for (int b = 0; b < 4; b++) victim_traffic(2'(b), 8'(100 + 16 * b), 200);
    directed_victim_backlog(8'd180, 40);
    sweep_tracked();
  endtask

  // spill over a victim line with the link stopped, then one request to that line at an offset
  task automatic held_eviction_trial(bit [1:0] bank, bit [7:0] set, int offset, int held = 120);
    bit [30:0] lines [$];
    bit [30:0] victims [$];
    longint base;
    longint since;
    longint bi_at;
    int p_tag;
    int q_tag;
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    fill_set(bank, set, 10, lines);
    find_victims(lines, victims);
    if (victims.size() != 2) fail($sformatf("bank %0d set %0d: %0d victim lines in a full set", bank, set,
                                           victims.size()));

    // the last victim hit leaves the victim bit naming the first victim line
    tick(4);
    since = cycle;
    base = cycle + 3;
    p_tag = send(0, line_in(bank, set, fresh_tag()), READ_SHARED, 3'd6, base);
    q_tag = send(offset % 2, victims[0], READ_EXCL, 3'd7, base + offset);
    tick(held);
    credit_enable = 1;
    wait_quiet();
    if (accept_edge[p_tag] != base) fail("spill request not accepted on time");
    bi_at = bi_edge_of(victims[0], since);
    if (bi_at < 0) fail($sformatf("bank %0d offset %0d: the spill did not evict the first victim line", bank, offset));
    if (!response_word[q_tag][22] && response_edge[q_tag] < bi_at)
      fail($sformatf("bank %0d offset %0d: response to the evicted line left before its back-invalidation", bank,
                     offset));
  endtask

  // a line seen at the last access before a core reset must not come back with a later walk
  task automatic reset_then_walk();
    bit [20:0] masks [10];
    bit [30:0] lines [$];
    int tags [$];
    for (int b = 0; b < 4; b++) begin
      lines.delete();
      fill_set(2'(b), 8'd50, 8, lines, 0, 0, 0);
      for (int i = 0; i < 8; i++) void'(send(0, lines[i], LOOKUP, 3'd0));
      wait_settled(cycle, 0);
      core_reset(CORE_RESET_CYCLES, 0.4);
      wait_ready();
      void'(send(1, line_in(2'(b ^ 1), 8'd7, fresh_tag()), READ_SHARED, 3'd1));
      wait_settled(cycle, 0);
      foreach (masks[i]) masks[i] = 0;
      masks[8] = b % 2 ? 21'h000001 : 21'h000000;
      masks[9] = b % 2 ? 21'h000000 : 21'h000002;
      model.start_walk(masks[8], masks[9]);
      for (int i = 8; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(masks[i]));
      apb_write(12'h004, 1);
      wait_walk_done(4000);
      model.end_walk();
      tags.delete();
      foreach (lines[i]) tags.push_back(send(i % 2, lines[i], LOOKUP, 3'd2));
      wait_quiet();
      foreach (tags[i]) if (response_word[tags[i]][22]) fail("line held before a core reset came back after a walk");
    end
  endtask

  task automatic test_spill_hold();
    rsp_ready_pct = '{100, 100};
    start_up();
    for (int b = 0; b < 4; b++)
      for (int offset = 0; offset <= 6; offset++) held_eviction_trial(2'(b), 8'(30 + 7 * b + offset), offset);
    for (int offset = 2; offset <= 4; offset++)
      for (int sector = 0; sector < 2; sector++) spill_then_same_line(offset, sector[0]);
    core_reset(CORE_RESET_CYCLES, 0.5);
    credit_enable = 1;
    wait_ready();
    reset_then_walk();
    sweep_tracked();
  endtask

  // directed cases from the protocol models
  bit ptag_used [bit [9:0]];

  // a line with a partial tag of its own, moving under MASK8 = 0x100000 when mover is set
  function automatic bit [30:0] case_line(bit [1:0] bank, bit [7:0] set, bit mover = 0);
    bit [20:0] tag;
    do tag = fresh_tag(21'h100000, mover ? 21'h100000 : 21'h0);
    while (ptag_used.exists(tag[9:0]));
    ptag_used[tag[9:0]] = 1;
    return line_in(bank, set, tag);
  endfunction

  function automatic void image_clear(inout set_image_t image);
    for (int w = 0; w < 10; w++) begin
      image.line[w] = 0;
      image.presence[w] = 0;
      image.state[w] = 0;
    end
    image.plru = 0;
    image.victim_lru = 0;
  endfunction

  // READ_SHARED from chiplet 0, one line at a time
  task automatic image_fill(inout set_image_t image, inout bi_record_t expected [$], input bit [30:0] lines [$]);
    foreach (lines[i]) replace_step(image, expected, lines[i], READ_SHARED, 3'd0, i % 2);
  endtask

  function automatic int bi_count_since(longint since);
    int n = 0;
    foreach (bi_log[i]) if (bi_log[i].edge_number >= since) n++;
    return n;
  endfunction

  // words since an edge against predicted evictions, in any order
  function automatic void expect_words(string name, longint since, bi_record_t expected [$]);
    bit matched [int];
    int n = 0;
    foreach (bi_log[i]) begin
      int k = -1;
      if (bi_log[i].edge_number < since) continue;
      n++;
      foreach (expected[j])
        if (k < 0 && !matched.exists(j) && bi_log[i].word[40:0] == expected[j].word[40:0]) k = j;
      if (k < 0) fail($sformatf("%s: back-invalidation %014x was not expected", name, bi_log[i].word));
      matched[k] = 1;
    end
    if (n != expected.size())
      fail($sformatf("%s: %0d back-invalidations, expected %0d", name, n, expected.size()));
  endfunction

  task automatic lookup_expect(string name, bit [30:0] addr, bit hit, bit victim, bit [7:0] presence,
                               input int port = 0, input bit [2:0] op = LOOKUP, input bit [2:0] src = 3'd0);
    int t = send(port, addr, op, src);
    bit [47:0] r;
    wait_response(t);
    r = response_word[t];
    if (r[22] != hit || (hit && (r[23] != victim || r[19:12] != presence)))
      fail($sformatf("%s: %08x answered hit %0d victim %0d presence %02x, expected hit %0d victim %0d presence %02x",
                     name, addr, r[22], r[23], r[19:12], hit, victim, presence));
  endtask

  // bank 1 and bank 0 spill into victim row 17 with the link stopped, then a request for X, the
  // line that bank 0 evicts, or for a line of its sector
  task automatic spill_then_same_line(int offset, bit sector);
    set_image_t image [2];
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] spill [2];
    bit [30:0] x;
    bit [30:0] target;
    bit [47:0] r;
    longint e;
    longint since;
    longint bi_x;
    int q;
    int late;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();
    for (int b = 0; b < 2; b++) begin
      image_clear(image[b]);
      lines.delete();
      for (int i = 0; i < 10; i++) lines.push_back(case_line(2'(b), 8'd17));
      image_fill(image[b], expected, lines);
    end
    wait_quiet();
    if (expected.size() != 0) fail("spill_then_same_line: filling set 17 evicted a line");

    for (int b = 1; b >= 0; b--) begin
      spill[b] = case_line(2'(b), 8'd17);
      image_step(image[b], evicted, spill[b], READ_SHARED, 3'd0);
    end
    x = evicted[1].word[30:0];
    target = sector ? {x[30:4], x[3:0] ^ 4'h5} : x;
    tick(4);
    since = cycle;
    e = cycle + 4;
    void'(send(1, spill[1], READ_SHARED, 3'd0, e));
    void'(send(0, spill[0], READ_SHARED, 3'd0, e + 1));
    q = send(0, target, READ_SHARED, 3'd1, e + offset);
    // by e+30 the word for X is queued, so a request to its sector must wait for it
    if (sector) late = send(1, {x[30:4], x[3:0] ^ 4'ha}, READ_SHARED, 3'd1, e + 30);
    while (cycle < e + 40) tick();
    if (bi_count_since(since) != 0) fail("spill_then_same_line: back-invalidation before the credits");

    credit_grants = 2;
    wait_response(q);
    if (sector) wait_response(late);
    while (bi_count_since(since) < 2 && cycle < e + 200) tick();
    bi_x = bi_edge_of(x, since);
    if (bi_x < 0) fail($sformatf("spill_then_same_line: no back-invalidation of X %08x", x));
    foreach (bi_log[i])
      if (bi_log[i].edge_number == bi_x && !bi_log[i].word[31])
        fail("spill_then_same_line: the word for X does not list chiplet 0");
    r = response_word[q];
    if (!sector && (r[22] || r[19:12] != 0 || r[21:20] != 0))
      fail($sformatf("spill_then_same_line offset %0d: X answered hit %0d presence %02x state %0d", offset, r[22],
                     r[19:12], r[21:20]));
    // a sector request accepted before the word is queued may pass it
    if (!sector && response_edge[q] < bi_x)
      fail($sformatf("spill_then_same_line offset %0d: response for X at edge %0d, word for X at %0d", offset,
                     response_edge[q], bi_x));
    if (sector) begin
      $display("spill_then_same_line offset %0d: sector request accepted at edge %0d answered at %0d, word for X at %0d",
               offset, accept_edge[q], response_edge[q], bi_x);
      if (response_edge[late] < bi_x)
        fail($sformatf("spill_then_same_line offset %0d: sector request at e+30 answered at edge %0d, word for X at %0d",
                       offset, response_edge[late], bi_x));
    end
    wait_quiet();
  endtask

  // banks 0 and 1 spill over their victim ways of row 17 at 0, 1, 2 and 4 edges apart
  task automatic victim_row_two_banks();
    set_image_t image [2];
    bi_record_t expected [$];
    bit [30:0] lines [$];
    int gaps [4] = '{0, 1, 2, 4};
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.45);
    wait_ready();
    ptag_used.delete();
    for (int b = 0; b < 2; b++) begin
      image_clear(image[b]);
      lines.delete();
      for (int i = 0; i < 10; i++) lines.push_back(case_line(2'(b), 8'd17));
      image_fill(image[b], expected, lines);
    end
    wait_quiet();
    foreach (gaps[g]) begin
      bit [30:0] spilled [2];
      bit [30:0] a [2];
      longint since;
      longint base;
      expected.delete();
      for (int b = 0; b < 2; b++) begin
        a[b] = case_line(2'(b), 8'd17);
        spilled[b] = image[b].line[plru_way(image[b].plru)];
        image_step(image[b], expected, a[b], READ_SHARED, 3'd0);
      end
      tick(4);
      since = cycle;
      base = cycle + 3;
      void'(send(0, a[0], READ_SHARED, 3'd0, base));
      void'(send(1, a[1], READ_SHARED, 3'd0, base + gaps[g]));
      wait_quiet();
      expect_words($sformatf("victim_row_two_banks gap %0d", gaps[g]), since, expected);
      for (int b = 0; b < 2; b++) begin
        bi_record_t none [$];
        lookup_expect($sformatf("victim_row_two_banks gap %0d bank %0d", gaps[g], b), spilled[b], 1, 1, 8'h01, b);
        image_step(image[b], none, spilled[b], LOOKUP, 3'd0);
      end
    end
  endtask

  // evictions of moved entries in walked set 3 and of a mover in set 200 before it is walked
  task automatic walk_evict_moved();
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] movers [$];
    bit [30:0] lines [$];
    bit [30:0] a;
    bit [31:0] status;
    longint since;
    longint start;
    int moved;
    int t;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.4);
    wait_ready();
    ptag_used.delete();
    if (model.masks[8] != 0) fail("walk_evict_moved: MASK8 is not 0 at the start");
    image_clear(image);
    for (int i = 0; i < 10; i++) movers.push_back(case_line(2'd0, 8'd3, 1));
    image_fill(image, expected, movers);
    image_clear(image);
    for (int i = 0; i < 8; i++) lines.push_back(case_line(2'd1, 8'd3, 0));
    image_fill(image, expected, lines);
    image_clear(image);
    lines.delete();
    for (int i = 0; i < 10; i++) lines.push_back(case_line(2'd0, 8'd200, 1));
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);
    since = cycle;

    model.start_walk(21'h100000, 0);
    apb_write(12'h030, 32'h100000);
    apb_write(12'h004, 1);
    do apb_read(12'h008, status);
    while (!status[1] && cycle - since < 2000);
    if (!status[1]) fail("walk_evict_moved: walk_busy did not rise");

    // a mover of set 200, ahead of the pointer
    a = case_line(2'd0, 8'd200, 0);
    image_step(image, evicted, a, READ_SHARED, 3'd0);
    t = send(0, a, READ_SHARED, 3'd0);
    wait_response(t);
    tick(20);
    apb_read(12'h008, status);
    $display("walk_evict_moved: set 200 evicted %08x with walk_set %0d busy %0d", evicted[0].word[30:0],
             status[16:8], status[1]);
    if (bi_edge_of(evicted[0].word[30:0], since) < 0)
      fail($sformatf("walk_evict_moved: no back-invalidation of %08x from set 200", evicted[0].word[30:0]));

    // moved entries of set 3, once the pointer has passed it
    do apb_read(12'h008, status);
    while (status[1] && status[16:8] <= 3);
    if (!status[1]) fail("walk_evict_moved: walk ended before set 3 could be evicted");
    moved = 0;
    start = cycle;
    for (int i = 0; i < 16 && moved < 2; i++) begin
      t = send(i % 2, case_line(2'd1, 8'd3, 0), READ_SHARED, 3'd0);
      wait_response(t);
      tick(30);
      moved = count_bi(start, movers);
    end
    apb_read(12'h008, status);
    $display("walk_evict_moved: %0d moved entries of set 3 evicted, walk_set %0d busy %0d", moved,
             status[16:8], status[1]);
    if (moved < 2) fail("walk_evict_moved: moved entries of set 3 were not evicted");
    wait_walk_done(4000);
    model.end_walk();
    wait_quiet();
    foreach (bi_log[i])
      if (bi_log[i].edge_number >= since && !requested.exists(bi_log[i].word[30:0]))
        fail($sformatf("walk_evict_moved: back-invalidation of %08x, never requested", bi_log[i].word[30:0]));
  endtask

  // both ports send to every set in turn while the walk runs
  task automatic walk_route_held();
    bit [31:0] status;
    bit [30:0] mover;
    longint start;
    int t;
    rsp_ready_pct = '{100, 100};
    mover = case_line(2'd0, 8'd0, 1);
    t = send(0, mover, READ_SHARED, 3'd0);
    wait_response(t);
    wait_quiet();
    model.start_walk(0, 0);
    apb_write(12'h030, 0);
    sweep_set = 0;
    alloc_pct = 25;
    gap_pct = 0;
    generator = GEN_SWEEP;
    start = cycle;
    apb_write(12'h004, 1);
    do begin
      apb_read(12'h008, status);
      // the status is up to 16 APB cycles old
      if (cycle - start > 256 * 40 + 8 * 20) fail("walk_route_held: walk_busy did not fall within 256 x 40 cycles");
    end while (status[1] || status[2]);
    $display("walk_route_held: walk done within %0d cycles", cycle - start);
    generator = GEN_NONE;
    model.end_walk();
    wait_quiet();
    t = send(0, mover, LOOKUP, 3'd0);
    wait_response(t);
    if (!response_word[t][22] && bi_edge_of(mover, start) < 0) fail("walk_route_held: the mover was lost");
  endtask

  // a spill queued ahead of the commit keeps the victim bank busy while bank 1 walks set 0
  task automatic walk_move_spill_victim();
    set_image_t image [2];
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [2][$];
    bit [30:0] all [$];
    bit [30:0] a;
    bit [30:0] g;
    bit [30:0] mover;
    bit [30:0] spilled;
    longint since;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();
    if (model.masks[8] != 0) fail("walk_move_spill_victim: MASK8 is not 0 at the start");
    a = case_line(2'd0, 8'd0, 1);
    lines[0].push_back(a);
    for (int i = 0; i < 7; i++) lines[0].push_back(case_line(2'd0, 8'd0, 0));
    // ways 0 and 4 are spilled by the last two fills
    for (int i = 0; i < 10; i++) lines[1].push_back(case_line(2'd1, 8'd0, i == 0 || i == 4));
    for (int b = 0; b < 2; b++) begin
      image_clear(image[b]);
      image_fill(image[b], expected, lines[b]);
      foreach (lines[b][i]) all.push_back(lines[b][i]);
    end
    wait_quiet();
    if (!image[1].line[8][30] || !image[1].line[9][30])
      fail("walk_move_spill_victim: bank 1 victim ways do not hold the movers");

    g = case_line(2'd1, 8'd0, 0);
    all.push_back(g);
    image_step(image[1], evicted, g, READ_SHARED, 3'd0);
    since = cycle;
    model.start_walk(21'h100000, 0);
    apb_write(12'h030, 32'h100000);
    void'(send(1, g, READ_SHARED, 3'd0));
    apb_write(12'h004, 1);
    while (cycle < since + 100) tick();
    credit_enable = 1;
    wait_walk_done(4000);
    model.end_walk();
    wait_quiet();

    // the walk reads take the movers out, then each is inserted as an allocating miss
    for (int w = 0; w < 10; w++) begin
      if (image[1].presence[w] != 0 && image[1].line[w][30]) begin
        mover = image[1].line[w];
        image[1].presence[w] = 0;
      end
      if (image[0].presence[w] != 0 && image[0].line[w][30]) image[0].presence[w] = 0;
    end
    spilled = image[1].line[plru_way(image[1].plru)];
    image_step(image[1], evicted, a, READ_SHARED, 3'd0);
    image_step(image[0], evicted, mover, READ_SHARED, 3'd0);
    if (evicted.size() != 1) fail("walk_move_spill_victim: the moves were predicted to evict");
    foreach (all[i]) begin
      int w = image_find(image[0], all[i]);
      if (w < 0) w = image_find(image[1], all[i]);
      lookup_expect("walk_move_spill_victim", all[i], w >= 0, w >= 8, 8'h01, i % 2);
    end
    lookup_expect("walk_move_spill_victim spilled entry", spilled, 1, 1, 8'h01, 0, READ_SHARED, 3'd1);
    expect_words("walk_move_spill_victim", since, evicted);
  endtask

  // B waits in the replay queue of bank 0 behind a victim lookup or an unresolved spill of set 0
  // while the commit arrives
  task automatic walk_behind_replay(int offset, bit spill);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] b;
    bit [30:0] p;
    bit [20:0] mask8;
    bit [47:0] r [2];
    longint since;
    longint base;
    int t [2];
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = !spill;
    wait_ready();
    ptag_used.delete();
    for (int i = 0; i < 10; i++) lines.push_back(case_line(2'd0, 8'd0, i == 4));
    b = lines[4];
    image_clear(image);
    image_fill(image, expected, lines);
    wait_settled(cycle, 0);
    if (image.line[9] != b) fail("walk_behind_replay: B is not in victim way 1");
    mask8 = model.masks[8] ^ 21'h100000;
    model.start_walk(mask8, model.masks[9]);
    apb_write(12'h030, 32'(mask8));
    since = cycle;

    // the CTRL write starts at the next APB edge
    apb_wait(1);
    base = cycle + 8 + offset;
    // the spill stays unresolved until the credits return, so it goes well ahead of the commit
    if (spill) begin
      p = case_line(2'd0, 8'd0, 0);
      image_step(image, evicted, p, READ_SHARED, 3'd0);
      if (evicted[0].word[30:0] == b) fail("walk_behind_replay: the spill evicts B");
      void'(send(0, p, READ_SHARED, 3'd2, cycle + 2));
    end
    t[0] = send(spill ? 1 : 0, b, READ_SHARED, 3'd1, base);
    t[1] = send(spill ? 0 : 1, b, READ_SHARED, 3'd0, base + 1);
    apb_write(12'h004, 1);
    if (spill) begin
      while (cycle < base + 100) tick();
      credit_enable = 1;
    end
    wait_walk_done(4000);
    model.end_walk();
    wait_quiet();
    for (int i = 0; i < 2; i++) begin
      r[i] = response_word[t[i]];
      if (!r[i][22] || r[i][19:12] != (i == 0 ? 8'h01 : 8'h03))
        fail($sformatf("walk_behind_replay offset %0d spill %0d: request %0d for B answered hit %0d presence %02x",
                       offset, spill, i, r[i][22], r[i][19:12]));
    end
    $display("walk_behind_replay offset %0d spill %0d: B accepted at %0d and %0d, answered at %0d and %0d", offset, spill,
             accept_edge[t[0]] - base, accept_edge[t[1]] - base, response_edge[t[0]] - base, response_edge[t[1]] - base);
    lookup_expect("walk_behind_replay", b, 1, 0, 8'h03, 1);
    if (bi_edge_of(b, since) >= 0) fail("walk_behind_replay: back-invalidation of B");
    expect_words("walk_behind_replay", since, evicted);
  endtask

  // spills posted around the commit of a walk
  string walk_commit_misses [$];
  int walk_commit_cases = 0;

  function automatic void walk_commit_miss(string name, string message);
    walk_commit_misses.push_back($sformatf("%s: %s", name, message));
    $display("miss at %s: %s", name, message);
  endfunction

  // the first clk edge at or after a time, edge k rising at k - 0.5 periods
  function automatic longint clk_edge_at(realtime at);
    return longint'($ceil(at / period_ns + 0.5));
  endfunction

  // both resets as at power-up, so that the hash is the identity
  task automatic walk_commit_power_up();
    bit [20:0] masks [10];
    fork
      core_reset(CORE_RESET_CYCLES, 0.5);
      apb_reset(4, 0.5);
    join
    wait_ready();
    wait_apb_ready();
    foreach (masks[i]) masks[i] = 0;
    model.set_masks(masks);
    apb_expect(12'h060, 0);
    apb_expect(12'h064, 0);
  endtask

  // a walk to random bank masks that runs to its end
  task automatic walk_commit_earlier_walk();
    bit [20:0] bank_masks [2];
    bit [31:0] status;
    wait_response(send(1, case_line(2'($urandom()), 8'd5), READ_SHARED, 3'd2));
    bank_masks[0] = 21'($urandom());
    bank_masks[1] = 21'($urandom());
    model.start_walk(bank_masks[0], bank_masks[1]);
    apb_write(12'h030, 32'(bank_masks[0]));
    apb_write(12'h034, 32'(bank_masks[1]));
    apb_write(12'h004, 1);
    apb_wait(20);
    apb_read(12'h008, status);
    if (!status[1]) fail("walk_commit_spill: the earlier walk did not start");
    wait_walk_done(4000);
    model.end_walk();
    apb_expect(12'h060, 32'(bank_masks[0]));
    apb_expect(12'h064, 32'(bank_masks[1]));
  endtask

  // the eleventh line of a full set spills over victim way 0 and evicts X, its READ_EXCL accepted
  // offset clk edges from the edge at which the CTRL write that starts the walk completes. the new
  // bank masks move X, but its set is far ahead of the walk, so the word names X itself
  task automatic walk_commit_spill(bit walked, int offset);
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t words [$];
    bit [30:0] lines [$];
    bit [30:0] x;
    bit [30:0] eleventh;
    bit [20:0] masks [10];
    bit [9:0] hashed;
    bit [1:0] bank = 2'(offset);
    bit [7:0] set = 8'($urandom_range(255, 160));
    string name;
    longint since;
    longint predicted;
    longint completed = -1;
    int t;
    if (walked) name = $sformatf("walk_commit_spill after a walk offset %0d", offset);
    else name = $sformatf("walk_commit_spill no walk offset %0d", offset);
    walk_commit_cases++;
    rsp_ready_pct = '{100, 100};
    credit_enable = 1;
    walk_commit_power_up();
    ptag_used.delete();
    if (walked) walk_commit_earlier_walk();

    // eight main ways, then spills into victim ways 0 and 1
    image_clear(image);
    for (int i = 0; i < 10; i++) begin
      lines.push_back(case_line(bank, set));
      replace_step(image, expected, lines[i], READ_SHARED, 3'(i), i % 2);
    end
    x = image.line[8];
    if (expected.size() != 0 || image.presence[9] == 0 || image.victim_lru != 0)
      fail($sformatf("%s: the fill did not leave both victim ways full with the bit on way 0", name));

    // new bank masks that move X
    masks = model.masks;
    do begin
      masks[8] = 21'($urandom());
      masks[9] = 21'($urandom());
      hashed = ksf_ref_model::hash_with(x, masks);
    end while (hashed[9:8] == bank);
    eleventh = case_line(bank, set);
    image_step(image, expected, eleventh, READ_EXCL, 3'd5);
    if (expected.size() != 1 || expected[0].word[30:0] != x)
      fail($sformatf("%s: the eleventh line is not predicted to evict X", name));

    wait_quiet();
    since = cycle;
    for (int i = 0; i < 10; i++) apb_write(12'h010 + 12'(4 * i), 32'(masks[i]));

    // a write started as the last one ends drives its setup 1 ns after that one's apb_clk edge,
    // and with no wait state its access phase completes two apb_clk edges later
    if ($time != apb_last_end) fail($sformatf("%s: the CTRL write does not follow MASK9 at once", name));
    predicted = clk_edge_at($realtime + 19.0);
    t = send(0, eleventh, READ_EXCL, 3'd5, predicted + offset);
    model.start_walk(masks[8], masks[9]);

    // a wrong word would end the run at once, so the model's findings are kept as misses until
    // the case is checked, and the sweep reports every offset
    hold_model_messages = 1;

    // commit, and the clk edge at which its access phase completes
    fork
      apb_write(12'h004, 1);
      begin
        wait (apb_psel && apb_penable && apb_pwrite && apb_paddr == 12'h004);
        do @(negedge apb_clk);
        while (apb_pready !== 1'b1);
        @(posedge apb_clk);
        completed = cycle + 1;
      end
    join
    if (completed != predicted)
      fail($sformatf("%s: the CTRL write completed at edge %0d, predicted %0d", name, completed, predicted));
    wait_response(t);
    if (accept_edge[t] - completed != offset)
      fail($sformatf("%s: READ_EXCL accepted at edge %0d of the CTRL write", name, accept_edge[t] - completed));

    // every word since the fill against the prediction and the model
    while (bi_count_since(since) == 0 && cycle < completed + 300) tick();
    wait_quiet();
    foreach (bi_log[i]) if (bi_log[i].edge_number >= since) words.push_back(bi_log[i]);
    foreach (words[i])
      if (words[i].word[40:0] != expected[0].word[40:0])
        walk_commit_miss(name, $sformatf("back-invalidation %08x presence %02x state %0d, expected %08x presence %02x state %0d",
                                         words[i].word[30:0], words[i].word[38:31], words[i].word[40:39], x,
                                         expected[0].word[38:31], expected[0].word[40:39]));
    if (words.size() != 1) walk_commit_miss(name, $sformatf("%0d back-invalidations, expected 1", words.size()));
    while (model.messages.size() > 0) walk_commit_miss(name, model.messages.pop_front());
    hold_model_messages = 0;
    $display("%s: X %08x of bank %0d set %0d, READ_EXCL at edge %0d of the CTRL write, word %08x", name, x, bank, set,
             accept_edge[t] - completed, words.size() > 0 ? words[0].word[30:0] : 31'h0);
  endtask

  task automatic test_walk_commit_spill();
    rsp_ready_pct = '{100, 100};
    start_up();
    for (int walked = 0; walked < 2; walked++)
      for (int offset = -10; offset <= 6; offset++) walk_commit_spill(walked[0], offset);
    $display("walk_commit_spill: %0d cases, %0d misses", walk_commit_cases, walk_commit_misses.size());
    if (walk_commit_misses.size() > 0)
      fail($sformatf("%0d misses in walk_commit_spill, first %s", walk_commit_misses.size(), walk_commit_misses[0]));
  endtask

  // directed cases for the bank's holds and queues

  function automatic bit directed_answered(int tag, longint since, int limit);
    return response_edge.exists(tag) && response_edge[tag] <= since + limit;
  endfunction

  // spill tag 0 goes to set 60 and tag 1 to set 61, then a LOOKUP of the line that tag 1 evicts
  // reaches the input-queue head as that spill's entry is released, with the link stopped
  task automatic directed_spill_window(bit [1:0] bank, int offset);
    set_image_t image [2];
    set_image_t one;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] spill [2];
    bit [30:0] x;
    longint since;
    longint base;
    longint bi_x;
    int q;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();
    // the simulator can hand an inout a stale copy of an indexed image, so fill through a local
    for (int s = 0; s < 2; s++) begin
      image_clear(one);
      lines.delete();
      for (int i = 0; i < 10; i++) lines.push_back(case_line(bank, 8'(60 + s)));
      image_fill(one, expected, lines);
      image[s] = one;
    end
    wait_quiet();
    if (expected.size() != 0) fail("directed_spill_window: filling sets 60 and 61 evicted a line");

    for (int s = 0; s < 2; s++) begin
      spill[s] = case_line(bank, 8'(60 + s));
      one = image[s];
      image_step(one, evicted, spill[s], READ_SHARED, 3'd0);
    end
    if (evicted.size() != 2) fail("directed_spill_window: the two spills were predicted to evict nothing");
    x = evicted[1].word[30:0];
    tick(4);
    since = cycle;
    base = cycle + 3;
    void'(send(0, spill[0], READ_SHARED, 3'd0, base));
    void'(send(1, spill[1], READ_SHARED, 3'd0, base + 8));
    q = send(offset % 2, x, LOOKUP, 3'd1, base + 8 + offset);
    while (cycle < base + 120) tick();
    if (bi_count_since(since) != 0) fail("directed_spill_window: back-invalidation without credits");
    credit_enable = 1;
    wait_quiet();
    expect_words($sformatf("directed_spill_window offset %0d", offset), since, evicted);
    bi_x = bi_edge_of(x, since);
    if (response_word[q][22] || response_edge[q] < bi_x)
      fail($sformatf("directed_spill_window offset %0d: LOOKUP of the evicted line answered hit %0d at edge %0d, its word left at %0d",
                     offset, response_word[q][22], response_edge[q], bi_x));
  endtask

  // with four spills waiting for the link the bank holds allocating requests and nothing else
  task automatic directed_spill_tags(bit [1:0] bank);
    set_image_t image [5];
    set_image_t step;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] kept [2];
    longint since;
    longint base;
    int first;
    int t [2];
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.4);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();
    first = next_tag;

    // sets 70 to 73 full, set 74 with two lines
    for (int s = 0; s < 5; s++) begin
      image_clear(step);
      lines.delete();
      for (int i = 0; i < (s < 4 ? 10 : 2); i++) lines.push_back(case_line(bank, 8'(70 + s)));
      image_fill(step, expected, lines);
      image[s] = step;
    end
    wait_quiet();
    if (expected.size() != 0) fail("directed_spill_tags: filling sets 70 to 74 evicted a line");
    kept[0] = image[4].line[0];
    kept[1] = image[4].line[1];
    since = cycle;

    // spill tags 0 to 2 wait for the link
    for (int s = 0; s < 3; s++) begin
      step = image[s];
      replace_step(step, evicted, case_line(bank, 8'(70 + s)), READ_SHARED, 3'd0, s % 2);
    end

    // the second of two requests to one line waits in the replay queue behind the first
    base = cycle + 3;
    t[0] = send(0, kept[0], LOOKUP, 3'd1, base);
    t[1] = send(1, kept[0], LOOKUP, 3'd2, base);
    while (cycle < base + 60) tick();
    for (int i = 0; i < 2; i++)
      if (!directed_answered(t[i], base, 60))
        fail($sformatf("directed_spill_tags: LOOKUP %0d of set 74 waited for the link", i));

    // a fourth spill leaves four tags free
    step = image[3];
    replace_step(step, evicted, case_line(bank, 8'd73), READ_SHARED, 3'd0, 1);
    tick(10);
    base = cycle;
    t[0] = send(0, kept[1], RELEASE, 3'd5);
    while (cycle < base + 60) tick();
    if (!directed_answered(t[0], base, 60)) fail("directed_spill_tags: RELEASE on port 0 waited for the link");

    // the next pair lands in input-queue entries 15 and 0, and only the allocating one must wait
    while ((next_tag - first) % 16 != 15) begin
      base = cycle;
      t[0] = send(0, kept[1], LOOKUP, 3'd3);
      while (cycle < base + 30) tick();
      if (!directed_answered(t[0], base, 30)) fail("directed_spill_tags: LOOKUP of set 74 waited for the link");
    end
    base = cycle + 3;
    t[0] = send(0, kept[1], LOOKUP, 3'd4, base);
    t[1] = send(1, case_line(bank, 8'd75), READ_EXCL, 3'd6, base);
    while (cycle < base + 100) tick();
    if (accept_edge[t[0]] != accept_edge[t[1]]) fail("directed_spill_tags: the pair was not accepted at one edge");
    if (!directed_answered(t[0], base, 100)) fail("directed_spill_tags: LOOKUP beside READ_EXCL waited for the link");
    if (response_edge.exists(t[1]))
      fail("directed_spill_tags: READ_EXCL answered while four spills waited for the link");
    if (bi_count_since(since) != 0) fail("directed_spill_tags: back-invalidation without credits");
    credit_enable = 1;
    wait_quiet();
    expect_words("directed_spill_tags", since, evicted);
  endtask

  // victim hits and evicting allocations from banks 0 and 1 at once, so that both queue for victim
  // bank 0 and each bank's victim-request queue runs several entries deep
  task automatic directed_victim_backlog(bit [7:0] first_set, int rounds);
    bit [30:0] lines [2][$];
    bit [30:0] low [$];
    bit [30:0] found [$];
    bit [30:0] victims [2][$];
    int hits [2];
    int allocs [2];
    rsp_ready_pct = '{100, 100};
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 32; s++)
        for (int i = 0; i < 10; i++) begin
          bit [30:0] a = line_in(2'(b), first_set + 8'(s), fresh_tag());
          lines[b].push_back(a);
          void'(send(b, a, READ_SHARED, 3'(i % 7)));
        end
    wait_quiet();
    for (int b = 0; b < 2; b++) begin
      low.delete();
      for (int i = 0; i < 160; i++) low.push_back(lines[b][i]);
      find_victims(low, found);
      if (found.size() != 32)
        fail($sformatf("directed_victim_backlog: bank %0d holds %0d victim lines in 16 full sets", b, found.size()));
      victims[b] = found;
    end

    // chiplet 7 holds none of these lines, so its RELEASE changes nothing but still rewrites the row
    hits = '{0, 0};
    allocs = '{0, 0};
    for (int r = 0; r < rounds; r++)
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 2; i++) begin
          void'(send(b, line_in(2'(b), first_set + 8'(16 + allocs[b] % 16), fresh_tag()), READ_SHARED, 3'($urandom())));
          allocs[b]++;
        end
        for (int i = 0; i < 3; i++) begin
          void'(send(b, victims[b][2 * (hits[b] % 16) + (hits[b] / 16) % 2], RELEASE, 3'd7));
          hits[b]++;
        end
      end
    wait_quiet();
  endtask

  // with credits withheld every bank fills its eight spill tags with evictions, so that the queue
  // holds 32 words and victim bank 0 stops at bank 0's last spill. three victim lookups of bank 0
  // then wait in its victim-request queue, and a main hit must still issue and answer at once
  task automatic victim_queue_room();
    set_image_t image [4][13];
    set_image_t one;
    bi_record_t expected [$];
    bi_record_t evicted [$];
    bit [20:0] tag_of [bit [30:0]];
    bit [30:0] main_line;
    bit [20:0] tag;
    bit [30:0] a;
    longint since;
    longint base;
    int waiting [4];
    int hit;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.3);
    credit_enable = 0;
    wait_ready();
    ptag_used.delete();

    // sets 20 to 27 of every bank and 28 to 31 of banks 0 and 1 full, with both victim ways valid
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < (b < 2 ? 12 : 8); s++) begin
        image_clear(one);
        for (int i = 0; i < 10; i++) begin
          do tag = fresh_tag(21'h100000, 21'h0);
          while (ptag_used.exists(tag[9:0]));
          ptag_used[tag[9:0]] = 1;
          a = line_in(2'(b), 8'(20 + s), tag);
          tag_of[a] = tag;
          image_step(one, expected, a, READ_SHARED, 3'd0);
          void'(send(b % 2, a, READ_SHARED, 3'd0));
        end
        image[b][s] = one;
      end
    main_line = case_line(2'd0, 8'd32);
    void'(send(0, main_line, READ_SHARED, 3'd0));
    wait_quiet();
    if (expected.size() != 0) fail("victim_queue_room: filling the sets evicted a line");
    since = cycle;

    // three evicting spills, then five allocations that miss in the victim bank after a partial-tag
    // match, issued while five tags are free. bank 0 comes last, and bank 1's RELEASEs of victim
    // lines from chiplet 7, which rewrite rows and change nothing, slow victim bank 0 so that the
    // queue fills before bank 0's last spill reaches it
    for (int k = 1; k <= 4; k++) begin
      int b = k % 4;
      for (int s = 0; s < 3; s++) begin
        one = image[b][s];
        a = case_line(2'(b), 8'(20 + s));
        image_step(one, evicted, a, READ_SHARED, 3'd0);
        image[b][s] = one;
        void'(send(b % 2, a, READ_SHARED, 3'd0));
      end
      tick(30);
      if (b == 0)
        for (int r = 0; r < 2; r++)
          for (int s = 8; s < 12; s++)
            for (int v = 8; v < 10; v++) void'(send(1, image[1][s].line[v], RELEASE, 3'd7));
      for (int s = 3; s < 8; s++) begin
        one = image[b][s];
        a = line_in(2'(b), 8'(20 + s), tag_of[one.line[8]] ^ 21'h1000);
        image_step(one, evicted, a, READ_SHARED, 3'd0);
        image[b][s] = one;
        void'(send(b % 2, a, READ_SHARED, 3'd0));
      end
      tick(80);
    end
    if (evicted.size() != 32) fail($sformatf("victim_queue_room: %0d evictions predicted", evicted.size()));

    // three lookups queue behind the stopped spill and a fourth behind it in the victim bank
    base = cycle + 3;
    for (int s = 0; s < 4; s++) waiting[s] = send(0, image[0][8 + s].line[8], LOOKUP, 3'd1, base);
    hit = send(0, main_line, LOOKUP, 3'd2, base + 20);
    while (cycle < base + 80) tick();
    foreach (waiting[s])
      if (response_edge.exists(waiting[s]))
        fail($sformatf("victim_queue_room: victim lookup %0d answered while victim bank 0 waits for the link", s));
    if (!response_edge.exists(hit) || response_edge[hit] - accept_edge[hit] > 10)
      fail("victim_queue_room: main hit not answered within ten edges beside three queued victim requests");
    if (bi_count_since(since) != 0) fail("victim_queue_room: back-invalidation without credits");
    credit_enable = 1;
    wait_quiet();
    expect_words("victim_queue_room", since, evicted);
  endtask

  // credits held by the slice are void after a core reset, and down-link pulses count for nothing
  task automatic credit_reset();
    set_image_t image;
    bi_record_t expected [$];
    bi_record_t queued [$];
    bi_record_t evicted [$];
    bit [30:0] lines [$];
    bit [30:0] a;
    longint since;
    longint base;
    longint link_edge;
    rsp_ready_pct = '{100, 100};
    core_reset(CORE_RESET_CYCLES, 0.6);
    credit_enable = 1;
    wait_ready();
    ptag_used.delete();
    image_clear(image);
    for (int i = 0; i < 10; i++) lines.push_back(case_line(2'd2, 8'd9));
    image_fill(image, expected, lines);
    wait_quiet();
    since = cycle;
    for (int i = 0; i < 5; i++) replace_step(image, expected, case_line(2'd2, 8'd9), READ_SHARED, 3'd0, i % 2);
    wait_quiet();
    expect_words("credit_reset before the reset", since, expected);

    // three evictions on their way when rst_n falls
    base = cycle + 3;
    for (int i = 0; i < 3; i++) begin
      a = case_line(2'd2, 8'd9);
      image_step(image, queued, a, READ_SHARED, 3'd0);
      void'(send(i % 2, a, READ_SHARED, 3'd0, base + i / 2));
    end
    while (cycle < base + 1) tick();
    credit_enable = 0;
    credit_while_down = 1;
    fork
      core_reset(CORE_RESET_CYCLES, 0.5);
      begin
        @(negedge rst_n);
        @(posedge clk);
        #(period_ns * 0.3);
        if (bi_link_up !== 1'b1) fail("credit_reset: bi_link_up fell at the first edge after rst_n fell");
        @(posedge clk);
        #(period_ns * 0.3);
        if (bi_link_up !== 1'b0) fail("credit_reset: bi_link_up still high at the second edge after rst_n fell");
      end
    join
    wait_ready();
    credit_while_down = 0;
    link_edge = link_up_edge;
    foreach (queued[i])
      if (bi_edge_of(queued[i].word[30:0], since) >= 0)
        fail($sformatf("credit_reset: queued back-invalidation of %08x left", queued[i].word[30:0]));

    // one eviction after the link is up, with no credit granted yet
    ptag_used.delete();
    image_clear(image);
    lines.delete();
    for (int i = 0; i < 10; i++) lines.push_back(case_line(2'd1, 8'd9));
    image_fill(image, expected, lines);
    replace_step(image, evicted, case_line(2'd1, 8'd9), READ_SHARED, 3'd0, 0);
    base = cycle;
    while (cycle < base + 50) tick();
    if (bi_count_since(link_edge) != 0) fail("credit_reset: back-invalidation before the first credit");
    credit_grants = 1;
    while (cycle < base + 150) tick();
    expect_words("credit_reset after the reset", link_edge, evicted);
    foreach (bi_log[i])
      if (bi_log[i].edge_number >= link_edge && bi_log[i].word[44:41] != 0)
        fail($sformatf("credit_reset: first word after the reset has seq %0d", bi_log[i].word[44:41]));
    credit_enable = 1;
    wait_quiet();
  endtask

  initial begin : watchdog
    longint limit_ns;
    limit_ns = 300_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail("watchdog expired");
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    next_txid[0] = 0;
    next_txid[1] = 12'h800;
    rsp_ready_pct = '{100, 100};
    max_outstanding = '{0, 0};
    current[0].tag = 0;
    current[1].tag = 0;
    req_data[0] = 0;
    req_data[1] = 0;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "walk": test_walk();
      "bi_queue": test_bi_queue();
      "eviction_order": test_eviction_order();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "replacement": test_replacement();
      "spill_hold": test_spill_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (model.open_requests() != 0) fail("requests left without a response");

    // the walk run goes on with the spills around a commit. the port traces end
    // before them, since the RTL that the traces were taken from fails them
    if (test_name == "walk") begin
      trace_end = 1;
      test_walk_commit_spill();
      wait_quiet();
      if (model.open_requests() != 0) fail("requests left without a response");
    end
    $display("%0d cycles, accepted %0d, back-invalidations %0d, way checks %0d, most eviction placements %0d", cycle,
             model.accepted[0] + model.accepted[1], bi_log.size(), model.location_checks,
             model.max_hypotheses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
