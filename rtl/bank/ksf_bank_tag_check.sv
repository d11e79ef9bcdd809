module ksf_bank_tag_check
  import ksf_pkg::*;
(
  input  bank_op_t         op,
  input  logic [3:0][63:0] tag_words,
  input  repl_t            repl,
  input  logic [1:0]       bank_id,
  input  logic [41:0]      move_mask,
  output logic [7:0]       way_hit,
  output logic             hit,
  output logic             parity_error,
  output logic             to_victim,
  output logic             allocate,
  output logic [2:0]       target_way,
  output logic             spill,
  output logic             spill_way,
  output logic [4:0]       write_mask,
  output logic             write_back,
  output logic [7:0]       movers,
  output logic [7:0][1:0]  new_bank,
  output logic             walk_victim
);

  entry_t [7:0] ways;
  logic   [7:0] way_valid;
  logic   [8:0] word_error;
  logic         is_request;
  logic         partial_hit;
  logic   [2:0] hit_way;
  logic   [2:0] free_way;
  logic         any_free;
  logic   [9:0] hit_state;
  logic   [9:0] update;
  logic         touch;
  logic         modify;

  assign ways = tag_words;

  logic [2:0] unused_flight;
  assign unused_flight = op.flight;
  logic [31:0] unused_move_entry;
  assign unused_move_entry = op.move_entry;

  // parity and tag compare
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      way_valid[i] = ways[i].state != ST_INVALID;
      way_hit[i] = is_request && way_valid[i] && ways[i].tag == op.lane.tag;
      word_error[i] = ^ways[i];
    end
    word_error[8] = ^repl;
  end

  assign parity_error = |word_error;
  assign hit = |way_hit;
  assign is_request = op.cls == BANK_REQUEST || op.cls == BANK_REREAD;

  always_comb begin
    hit_way = '0;
    hit_state = '0;
    for (int i = 0; i < 8; i++) begin
      if (way_hit[i]) begin
        hit_way = 3'(i);
        hit_state = {ways[i].state, ways[i].presence};
      end
    end
  end

  always_comb begin
    free_way = '0;
    any_free = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (!way_valid[i]) begin
        free_way = 3'(i);
        any_free = 1'b1;
      end
    end
  end

  // victim lookup only on a partial tag match
  assign partial_hit = (repl.victim0_valid && repl.victim0_ptag == op.lane.tag[9:0])
                    || (repl.victim1_valid && repl.victim1_ptag == op.lane.tag[9:0]);
  assign to_victim = op.cls == BANK_REQUEST && !hit && partial_hit && !parity_error;
  assign allocate = (is_request && !hit && !to_victim && allocates(op.lane.op))
                 || op.cls == BANK_MOVE;

  assign target_way = hit ? hit_way : (any_free ? free_way : plru_victim(repl.plru));
  assign spill = allocate && !any_free;
  assign spill_way = !repl.victim0_valid ? 1'b0 : (!repl.victim1_valid ? 1'b1 : repl.victim_lru);

  // a hit writes only when its entry or the pseudo-LRU changes
  assign update = apply_op(op.lane.op, op.lane.src, hit_state[7:0], hit_state[9:8]);
  assign touch = allocates(op.lane.op);
  assign modify = allocate
               || (is_request && hit
                   && (update != hit_state || (touch && plru_touch(repl.plru, hit_way) != repl.plru)));

  // walk movers
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      new_bank[i] = bank_id ^ {^(ways[i].tag & move_mask[41:21]), ^(ways[i].tag & move_mask[20:0])};
      movers[i] = op.cls == BANK_WALK && way_valid[i] && new_bank[i] != bank_id;
    end
  end
  assign walk_victim = repl.victim0_valid || repl.victim1_valid;

  always_comb begin
    write_mask = '0;
    if (modify) begin
      write_mask[{1'b0, target_way[2:1]}] = 1'b1;
      write_mask[4] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (movers[2*k] || movers[2*k+1]) write_mask[k] = 1'b1;
    end
  end

  assign write_back = !parity_error && (modify || |movers);

endmodule
