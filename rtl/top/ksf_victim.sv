module ksf_victim
  import ksf_pkg::*;
#(
  parameter int VICTIM = 0
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  // banks 2v and 2v+1
  input  logic [1:0]           req_valid,
  input  logic [VIC_REQ_W-1:0] req_data [2],
  output logic [1:0]           req_ready,
  output logic [1:0]           rsp_valid,
  output logic [VIC_RSP_W-1:0] rsp_data [2],

  // masks
  input  logic [20:0]          set_mask [8],
  input  logic [20:0]          old_bank_mask [2],
  input  logic [20:0]          new_bank_mask [2],
  input  logic [8:0]           walk_set,
  input  logic [3:0]           walk_set_done,

  // evictions and resolved spills
  input  logic                 spill_room,
  output logic                 evict_valid,
  output biq_word_t            evict_word,
  output logic                 done_valid,
  output logic [1:0]           done_bank,
  output logic [2:0]           done_tag,

  // walk moves
  output logic                 move_valid,
  output logic [MOVE_OUT_W-1:0] move_data,
  input  logic                 move_ready,

  output logic                 init_done
);

  // clear after reset
  logic [7:0] clear_count;
  logic       clearing;

  assign clearing = ~init_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_count <= 8'd0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) init_done <= 1'b1;
    end
  end

  // request queues
  vic_req_t   queue [2][2];
  logic [1:0] queue_count [2];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [1:0] queue_push;
  logic [1:0] queue_pop;
  vic_req_t   queue_head [2];

  for (genvar j = 0; j < 2; j++) begin : g_queue
    logic [1:0] count_next;

    assign queue_push[j] = req_valid[j] & req_ready[j];
    assign count_next = queue_count[j] + {1'b0, queue_push[j]} - {1'b0, queue_pop[j]};
    assign queue_head[j] = queue[j][queue_read_ptr[j]];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_clk;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[j] & (queue_write_ptr[j] == e[0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      vic_req_t value;

      always_ff @(posedge entry_clk) begin
        value <= req_data[j];
      end

      assign queue[j][e] = value;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        queue_count[j] <= 2'd0;
        queue_write_ptr[j] <= 1'b0;
        queue_read_ptr[j] <= 1'b0;
        req_ready[j] <= 1'b0;
      end else begin
        queue_count[j] <= count_next;
        if (queue_push[j]) queue_write_ptr[j] <= ~queue_write_ptr[j];
        if (queue_pop[j]) queue_read_ptr[j] <= ~queue_read_ptr[j];
        req_ready[j] <= count_next <= 2'd1;
      end
    end
  end

  // pipeline registers
  logic         read_valid;
  logic         read_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  vic_req_t     read_req;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         write_valid;
  logic [7:0]   write_set;
  logic [127:0] write_row;
  logic [127:0] read_row;

  // issue: one read per free port slot, a row stays busy from its read to its write
  logic       prefer;
  logic [1:0] eligible;
  logic       issue;
  logic       issue_bank;
  vic_req_t   issue_req;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      eligible[j] = (queue_count[j] != 2'd0) & ~(read_valid & (read_req.set == queue_head[j].set));
      if (queue_head[j].kind == VIC_SPILL && !spill_room) eligible[j] = 1'b0;
    end
    if (clearing || write_valid) eligible = 2'b00;
    issue = |eligible;
    issue_bank = eligible[prefer] ? prefer : ~prefer;
    issue_req = queue_head[issue_bank];
    queue_pop = 2'b00;
    queue_pop[issue_bank] = issue;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      prefer <= 1'b0;
    end else if (issue) begin
      prefer <= ~issue_bank;
    end
  end

  // victim SRAM
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_addr;

  assign ram_enable = clearing | write_valid | issue;
  assign ram_write = clearing | write_valid;
  assign ram_addr = clearing ? clear_count : (write_valid ? write_set : issue_req.set);

  ksf_sram_256x128 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (clearing ? 128'd0 : write_row),
    .rdata  (read_row)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= issue_bank;
      read_req <= issue_req;
    end
  end

  // merge stage
  logic [63:0]  half;
  entry_t       way_entry [2];
  entry_t       new_way [2];
  logic [1:0]   way_valid;
  logic [1:0]   way_match;
  logic [1:0]   way_moves;
  logic [1:0]   way_new_bank [2];
  logic         changed;
  logic         hit;
  logic         hit_way;
  entry_t       old_entry;
  logic [9:0]   applied;
  logic [1:0]   bank_index;
  logic [2:0]   op;
  logic [2:0]   src;
  logic         evicts;
  biq_word_t    eviction;
  logic [1:0]   valid_after;
  logic [127:0] merged_row;
  vic_rsp_t     result;
  logic [20:0]  evict_bank_mask [2];

  assign bank_index = {VICTIM[0], read_bank};
  assign half = read_bank ? read_row[127:64] : read_row[63:0];
  assign op = read_req.entry.presence[7:5];
  assign src = read_req.entry.presence[4:2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_entry[w] = half[32*w +: 32];
      way_valid[w] = way_entry[w].state != ST_INVALID;
      way_match[w] = way_valid[w] & (way_entry[w].tag == read_req.entry.tag);
      way_new_bank[w][0] = bank_index[0] ^ (^(way_entry[w].tag & (old_bank_mask[0] ^ new_bank_mask[0])));
      way_new_bank[w][1] = bank_index[1] ^ (^(way_entry[w].tag & (old_bank_mask[1] ^ new_bank_mask[1])));
      way_moves[w] = way_valid[w] & (way_new_bank[w] != bank_index);
    end

    hit = 1'b0;
    hit_way = 1'b0;
    old_entry = '0;
    applied = '0;
    evicts = 1'b0;
    new_way = way_entry;

    case (read_req.kind)
      VIC_LOOKUP: begin
        hit = |way_match;
        hit_way = way_match[1] & ~way_match[0];
        if (hit) begin
          old_entry = way_entry[hit_way];
          applied = apply_op(op, src, old_entry.presence, old_entry.state);
          if (applied[7:0] == 8'd0) new_way[hit_way] = '0;
          else new_way[hit_way] = make_entry(old_entry.tag, applied[7:0], applied[9:8]);
        end
      end
      VIC_SPILL: begin
        hit_way = read_req.way;
        old_entry = way_entry[read_req.way];
        evicts = way_valid[read_req.way];
        new_way[read_req.way] = read_req.entry;
      end
      VIC_WALK_READ: begin
        for (int w = 0; w < 2; w++) begin
          if (way_moves[w]) new_way[w] = '0;
        end
      end
      default: ;
    endcase

    // decided from the kind and the compare alone, to keep the wide comparison off the path
    case (read_req.kind)
      VIC_LOOKUP: changed = hit & (op != OP_LOOKUP);
      VIC_SPILL: changed = 1'b1;
      VIC_WALK_READ: changed = |way_moves;
      default: changed = 1'b0;
    endcase
    valid_after[0] = new_way[0].state != ST_INVALID;
    valid_after[1] = new_way[1].state != ST_INVALID;
    merged_row = read_bank ? {new_way[1], new_way[0], read_row[63:0]} : {read_row[127:64], new_way[1], new_way[0]};

    result.kind = read_req.kind;
    result.valid_after = valid_after;
    result.old_entry = old_entry;
    result.way = hit_way;
    result.hit = hit;
  end

  // masks of the evicted line, chosen as the spill is merged, since a spill can
  // wait in the queues while the route stage replaces the masks. sets that the
  // bank has walked in the running walk hold lines under the new masks. a spill
  // waiting ahead of its set's walk read keeps that walk from finishing, so a
  // bank done with the set has no older spill to it left.
  logic walked;
  assign walked = ~walk_set[8] & ((read_req.set < walk_set[7:0])
                | ((read_req.set == walk_set[7:0]) & walk_set_done[bank_index]));

  // address of the evicted line
  always_comb begin
    evict_bank_mask[0] = walked ? new_bank_mask[0] : old_bank_mask[0];
    evict_bank_mask[1] = walked ? new_bank_mask[1] : old_bank_mask[1];
    eviction.addr[30:10] = old_entry.tag;
    for (int i = 0; i < 8; i++) begin
      eviction.addr[i] = hash_bit(read_req.set[i], old_entry.tag, set_mask[i]);
    end
    for (int i = 0; i < 2; i++) begin
      eviction.addr[8+i] = hash_bit(bank_index[i], old_entry.tag, evict_bank_mask[i]);
    end
    eviction.presence = old_entry.presence;
    eviction.state = old_entry.state;
    eviction.bank = bank_index;
    eviction.spill_tag = read_req.spill_tag;
  end

  // result stage
  logic     result_valid;
  logic     result_bank;
  vic_rsp_t result_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      result_valid <= 1'b0;
      evict_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      write_valid <= read_valid & changed;
      result_valid <= read_valid & (read_req.kind != VIC_SPILL);
      evict_valid <= read_valid & (read_req.kind == VIC_SPILL) & evicts;
      done_valid <= read_valid & (read_req.kind == VIC_SPILL) & ~evicts;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_set <= read_req.set;
      write_row <= merged_row;
      result_bank <= read_bank;
      result_word <= result;
      evict_word <= eviction;
      done_bank <= bank_index;
      done_tag <= read_req.spill_tag;
    end
  end

  assign rsp_valid[0] = result_valid & ~result_bank;
  assign rsp_valid[1] = result_valid & result_bank;
  assign rsp_data[0] = result_word;
  assign rsp_data[1] = result_word;

  // moves of both banks' walk reads of one set, since the walk waits for all of them
  logic [MOVE_OUT_W-1:0] move_entry [4];
  logic [1:0]            move_write_ptr;
  logic [1:0]            move_read_ptr;
  logic [2:0]            move_count;
  logic [1:0]            move_push;
  logic                  move_pop;
  logic [MOVE_OUT_W-1:0] move_first;
  logic [MOVE_OUT_W-1:0] move_second;

  always_comb begin
    move_push = 2'd0;
    if (read_valid && read_req.kind == VIC_WALK_READ) begin
      move_push = {1'b0, way_moves[0]} + {1'b0, way_moves[1]};
    end
    move_first = way_moves[0] ? {way_entry[0], read_req.set, way_new_bank[0]} : {way_entry[1], read_req.set, way_new_bank[1]};
    move_second = {way_entry[1], read_req.set, way_new_bank[1]};
  end

  assign move_pop = move_valid & move_ready;

  for (genvar e = 0; e < 4; e++) begin : g_move
    logic write_first;
    logic write_second;
    logic entry_clk;
    logic [MOVE_OUT_W-1:0] value;

    assign write_first = (move_push != 2'd0) & (move_write_ptr == 2'(e));
    assign write_second = (move_push == 2'd2) & (move_write_ptr + 2'd1 == 2'(e));

    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_first ? move_first : move_second;
    end

    assign move_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      move_write_ptr <= 2'd0;
      move_read_ptr <= 2'd0;
      move_count <= 3'd0;
    end else begin
      move_write_ptr <= move_write_ptr + move_push;
      if (move_pop) move_read_ptr <= move_read_ptr + 2'd1;
      move_count <= move_count + {1'b0, move_push} - {2'd0, move_pop};
    end
  end

  assign move_valid = move_count != 3'd0;
  assign move_data = move_entry[move_read_ptr];

endmodule
