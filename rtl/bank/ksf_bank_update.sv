module ksf_bank_update
  import ksf_pkg::*;
(
  input  bank_op_t       op,
  input  entry_t [7:0]   ways,
  input  repl_t          repl,
  input  logic [7:0]     way_hit,
  input  logic           allocate,
  input  logic [2:0]     target_way,
  input  logic           spill,
  input  logic           spill_way,
  input  logic [7:0]     movers,
  output entry_t [7:0]   new_ways,
  output repl_t          new_repl,
  output logic [7:0]     hit_presence,
  output logic [1:0]     hit_state,
  output entry_t         spill_entry
);

  entry_t     hit_entry;
  entry_t     target_entry;
  logic [9:0] update;
  logic       touch;

  logic [2:0] unused_flight;
  assign unused_flight = op.flight;

  always_comb begin
    hit_entry = '0;
    for (int i = 0; i < 8; i++) begin
      if (way_hit[i]) hit_entry = hit_entry | ways[i];
    end
  end

  assign hit_presence = hit_entry.presence;
  assign hit_state = hit_entry.state;

  // new entry of the target way
  assign update = apply_op(op.lane.op, op.lane.src, hit_entry.presence, hit_entry.state);
  assign target_entry = op.cls == BANK_MOVE
                      ? op.move_entry
                      : make_entry(op.lane.tag, update[7:0], update[9:8]);
  assign touch = allocate || allocates(op.lane.op);
  assign spill_entry = ways[target_way];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      new_ways[i] = movers[i] ? '0 : ways[i];
    end
    if (op.cls != BANK_WALK) new_ways[target_way] = target_entry;
  end

  // replacement word after the touch and the spill
  always_comb begin
    new_repl = repl;
    if (touch) new_repl.plru = plru_touch(repl.plru, target_way);
    if (spill) begin
      new_repl.overflow = 1'b1;
      new_repl.victim_lru = ~spill_way;
      if (spill_way) begin
        new_repl.victim1_valid = 1'b1;
        new_repl.victim1_ptag = spill_entry.tag[9:0];
      end else begin
        new_repl.victim0_valid = 1'b1;
        new_repl.victim0_ptag = spill_entry.tag[9:0];
      end
    end
    new_repl = seal_repl(new_repl);
  end

endmodule
