module ksf_route
  import ksf_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,

  // port heads
  input  logic [1:0]         head_valid,
  input  port_req_t          head [2],
  output logic [1:0]         head_take,
  input  logic [1:0]         accepted,

  // bank lanes
  output logic [3:0]         lane0_valid,
  output logic [LANE_W-1:0]  lane0_data [4],
  output logic [3:0]         lane1_valid,
  output logic [LANE_W-1:0]  lane1_data [4],
  input  logic [4:0]         lane_free [4],

  // walk and moves
  output logic [41:0]        move_mask,
  input  logic [3:0]         walk_read_done,
  input  logic [3:0]         move_pending,
  input  logic [3:0]         move_out_valid,
  input  logic [MOVE_OUT_W-1:0] move_out_data [4],
  output logic [3:0]         move_out_ready,
  input  logic [1:0]         victim_move_valid,
  input  logic [MOVE_OUT_W-1:0] victim_move_data [2],
  output logic [1:0]         victim_move_ready,
  output logic [3:0]         move_in_valid,
  output logic [MOVE_IN_W-1:0] move_in_data [4],
  input  logic [2:0]         move_in_free [4],

  // sector table
  input  logic [1:0]         evict_valid,
  input  logic [26:0]        evict_key [2],
  input  logic               bi_leave,

  // masks
  input  logic               commit_valid,
  input  logic [20:0]        commit_mask [10],
  output logic               commit_refused,
  input  logic               mask_clear,
  output logic [20:0]        set_mask [8],
  output logic [20:0]        old_bank_mask [2],
  output logic [20:0]        new_bank_mask [2],

  // status
  output logic               walk_busy,
  output logic [8:0]         walk_set,
  output logic [3:0]         walk_set_done,
  output logic [15:0]        parity_errors
);

  localparam int TABLE_DEPTH = 36;

  typedef struct packed {
    logic [1:0]  raw_bank;
    logic [1:0]  bank_new;
    logic [1:0]  bank_old;
    logic [26:0] key;
    lane_t       lane;
  } route_entry_t;

  route_entry_t       route [2];
  route_entry_t       route_next [2];
  logic [1:0]         route_valid;
  logic [1:0]         route_bank [2];
  logic [1:0]         sector_hit;
  logic [1:0]         walk_hit;
  logic               room_ok;
  logic               advance;

  logic [8:0]         walk_ptr;
  logic               walk_cmd_pending;
  logic               walk_issue;
  logic [3:0]         walk_done_seen;
  logic [1:0]         quiet_count;
  logic               move_busy;
  logic               walk_step;
  logic               pristine;
  logic               walk_start;
  logic [20:0]        next_bank_mask [2];

  // hash at the route register input
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      route_next[p].lane.kind = 1'b0;
      route_next[p].lane.port = p[0];
      route_next[p].lane.tag = head[p].addr[30:10];
      route_next[p].lane.op = head[p].op;
      route_next[p].lane.src = head[p].src;
      route_next[p].lane.txid = head[p].txid;
      route_next[p].lane.status = head[p].status;
      route_next[p].key = head[p].addr[30:4];
      route_next[p].raw_bank = head[p].addr[9:8];
      for (int i = 0; i < 8; i++) begin
        route_next[p].lane.set[i] = hash_bit(head[p].addr[i], head[p].addr[30:10], set_mask[i]);
      end
      for (int i = 0; i < 2; i++) begin
        route_next[p].bank_old[i] = hash_bit(head[p].addr[8+i], head[p].addr[30:10], old_bank_mask[i]);
        route_next[p].bank_new[i] = hash_bit(head[p].addr[8+i], head[p].addr[30:10], next_bank_mask[i]);
      end
      // rejected requests take one slot of bank 0, set 0
      if (head[p].status != STATUS_OK) begin
        route_next[p].lane.set = 8'd0;
        route_next[p].bank_old = 2'd0;
        route_next[p].bank_new = 2'd0;
      end
    end
  end

  // a walk that starts under a held request rehashes its new bank
  assign next_bank_mask[0] = walk_start ? commit_mask[8] : new_bank_mask[0];
  assign next_bank_mask[1] = walk_start ? commit_mask[9] : new_bank_mask[1];

  // route register
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (advance) begin
        route[p] <= route_next[p];
      end else if (walk_start && route[p].lane.status == STATUS_OK) begin
        for (int i = 0; i < 2; i++) begin
          route[p].bank_new[i] <= hash_bit(route[p].raw_bank[i], route[p].lane.tag, commit_mask[8+i]);
        end
      end
    end
  end

  // accept order of the port heads, so that an older head never enters the route register after a younger one
  logic [1:0] order [4];
  logic [1:0] order_write_ptr;
  logic [1:0] order_read_ptr;
  logic [2:0] order_count;
  logic [1:0] order_head;
  logic       order_pop;

  assign order_head = (order_count != 3'd0) ? order[order_read_ptr] : 2'b00;
  assign order_pop = advance & (order_count != 3'd0);

  always_ff @(posedge clk) begin
    if (|accepted) order[order_write_ptr] <= accepted;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      order_write_ptr <= 2'd0;
      order_read_ptr <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (|accepted) order_write_ptr <= order_write_ptr + 2'd1;
      if (order_pop) order_read_ptr <= order_read_ptr + 2'd1;
      order_count <= order_count + {2'd0, |accepted} - {2'd0, order_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      route_valid <= 2'b00;
    end else if (advance) begin
      route_valid <= order_head & head_valid;
    end
  end

  assign head_take = {2{advance}} & order_head & head_valid;

  // sector table
  logic [26:0]            table_key [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [5:0]             table_head;
  logic [5:0]             table_tail;
  logic [5:0]             table_tail_inc;
  logic [26:0]            first_key;
  logic [26:0]            second_key;
  logic                   any_evict;
  logic                   both_evict;

  function automatic logic [5:0] table_inc(input logic [5:0] index);
    return (index == 6'(TABLE_DEPTH - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  assign any_evict = |evict_valid;
  assign both_evict = &evict_valid;
  assign first_key = evict_valid[0] ? evict_key[0] : evict_key[1];
  assign second_key = evict_key[1];
  assign table_tail_inc = table_inc(table_tail);

  // the depth is even, so the first key always lands on the parity of the tail
  logic [26:0] parity_key [2];

  assign parity_key[0] = table_tail[0] ? second_key : first_key;
  assign parity_key[1] = table_tail[0] ? first_key : second_key;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_table
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = any_evict & (table_tail == 6'(i));
    assign write_second = both_evict & (table_tail_inc == 6'(i));

    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [26:0] key;

    always_ff @(posedge entry_clk) begin
      key <= parity_key[i % 2];
    end

    assign table_key[i] = key;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        table_valid[i] <= 1'b0;
      end else if (write_first | write_second) begin
        table_valid[i] <= 1'b1;
      end else if (bi_leave & (table_head == 6'(i))) begin
        table_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      table_head <= 6'd0;
      table_tail <= 6'd0;
    end else begin
      if (bi_leave) table_head <= table_inc(table_head);
      if (both_evict) table_tail <= table_inc(table_tail_inc);
      else if (any_evict) table_tail <= table_tail_inc;
    end
  end

  // hold checks
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sector_hit[p] = 1'b0;
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (table_valid[i] && table_key[i] == route[p].key) sector_hit[p] = 1'b1;
      end
      for (int v = 0; v < 2; v++) begin
        if (evict_valid[v] && evict_key[v] == route[p].key) sector_hit[p] = 1'b1;
      end
      sector_hit[p] = sector_hit[p] & route_valid[p] & (route[p].lane.status == STATUS_OK);
      walk_hit[p] = route_valid[p] & ~walk_ptr[8] & (route[p].lane.set == walk_ptr[7:0]);
      route_bank[p] = ({1'b0, route[p].lane.set} < walk_ptr) ? route[p].bank_new : route[p].bank_old;
    end
  end

  always_comb begin
    room_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] wanted;
      wanted = 2'd0;
      for (int p = 0; p < 2; p++) begin
        if (route_valid[p] && route_bank[p] == 2'(b)) wanted = wanted + 2'd1;
      end
      if ({3'd0, wanted} > lane_free[b]) room_ok = 1'b0;
    end
  end

  assign advance = ~walk_issue & room_ok & ~(|sector_hit) & ~(|walk_hit);

  // lanes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane0_valid[b] = walk_issue | (advance & route_valid[0] & (route_bank[0] == 2'(b)));
      lane1_valid[b] = advance & route_valid[1] & (route_bank[1] == 2'(b));
      lane0_data[b] = route[0].lane;
      lane1_data[b] = route[1].lane;
      if (walk_issue) begin
        lane0_data[b] = '0;
        lane0_data[b][0] = 1'b1;
        lane0_data[b][30:23] = walk_ptr[7:0];
      end
    end
  end

  // parity error count
  logic [1:0] parity_count;

  always_comb begin
    parity_count = 2'd0;
    for (int p = 0; p < 2; p++) begin
      if (advance && route_valid[p] && route[p].lane.status == STATUS_PARITY) parity_count = parity_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      parity_errors <= 16'd0;
    end else if ({1'b0, parity_errors} + {15'd0, parity_count} > 17'hffff) begin
      parity_errors <= 16'hffff;
    end else begin
      parity_errors <= parity_errors + {14'd0, parity_count};
    end
  end

  // move capture
  logic [5:0]             capture_valid;
  logic [MOVE_OUT_W-1:0]  capture_data [6];
  logic [5:0]             source_valid;
  logic [MOVE_OUT_W-1:0]  source_data [6];
  logic [5:0]             granted;
  logic [3:0]             send;
  logic [2:0]             send_source [4];
  logic [3:0]             sent_recent [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source_valid[i] = move_out_valid[i];
      source_data[i] = move_out_data[i];
    end
    for (int i = 0; i < 2; i++) begin
      source_valid[4+i] = victim_move_valid[i];
      source_data[4+i] = victim_move_data[i];
    end
  end

  assign move_out_ready = ~capture_valid[3:0];
  assign victim_move_ready = ~capture_valid[5:4];

  for (genvar i = 0; i < 6; i++) begin : g_capture
    always_ff @(posedge clk) begin
      if (~capture_valid[i]) capture_data[i] <= source_data[i];
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        capture_valid[i] <= 1'b0;
      end else if (~capture_valid[i]) begin
        capture_valid[i] <= source_valid[i];
      end else if (granted[i]) begin
        capture_valid[i] <= 1'b0;
      end
    end
  end

  // move forwarding, one per destination and cycle
  always_comb begin
    granted = '0;
    for (int d = 0; d < 4; d++) begin
      logic [2:0] in_flight;
      send[d] = 1'b0;
      send_source[d] = 3'd0;
      in_flight = {2'd0, sent_recent[0][d]} + {2'd0, sent_recent[1][d]};
      if (walk_done_seen[d] && move_in_free[d] > in_flight) begin
        for (int i = 5; i >= 0; i--) begin
          if (capture_valid[i] && capture_data[i][1:0] == 2'(d)) begin
            send[d] = 1'b1;
            send_source[d] = 3'(i);
          end
        end
      end
      if (send[d]) granted[send_source[d]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      move_in_valid <= 4'd0;
      sent_recent[0] <= 4'd0;
      sent_recent[1] <= 4'd0;
    end else begin
      move_in_valid <= send;
      sent_recent[0] <= send;
      sent_recent[1] <= sent_recent[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (send[d]) move_in_data[d] <= capture_data[send_source[d]][41:2];
    end
  end

  // walk engine
  assign move_busy = (|move_out_valid) | (|victim_move_valid) | (|capture_valid) | (|move_pending)
                   | (|sent_recent[0]) | (|sent_recent[1]);

  always_comb begin
    walk_issue = ~walk_ptr[8] & walk_cmd_pending;
    for (int b = 0; b < 4; b++) begin
      if (lane_free[b] == 5'd0) walk_issue = 1'b0;
    end
  end

  // the bank raises move_pending a cycle or two after a move arrives, so wait for quiet cycles
  assign walk_step = ~walk_ptr[8] & ~walk_cmd_pending & (&walk_done_seen) & ~move_busy & (quiet_count == 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_done_seen <= 4'd0;
      quiet_count <= 2'd0;
    end else begin
      if (walk_issue) walk_done_seen <= 4'd0;
      else walk_done_seen <= walk_done_seen | walk_read_done;
      if (walk_issue | walk_step | ~(&walk_done_seen) | move_busy) quiet_count <= 2'd0;
      else if (quiet_count != 2'd3) quiet_count <= quiet_count + 2'd1;
    end
  end

  // commit decision
  logic set_masks_equal;

  always_comb begin
    set_masks_equal = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (commit_mask[i] != set_mask[i]) set_masks_equal = 1'b0;
    end
    commit_refused = ~pristine & (~set_masks_equal | ~walk_ptr[8]);
  end

  assign walk_start = commit_valid & ~commit_refused & ~pristine;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pristine <= 1'b1;
    end else if (|accepted) begin
      pristine <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_ptr <= 9'd256;
      walk_cmd_pending <= 1'b0;
    end else if (walk_start) begin
      walk_ptr <= 9'd0;
      walk_cmd_pending <= 1'b1;
    end else if (walk_issue) begin
      walk_cmd_pending <= 1'b0;
    end else if (walk_step) begin
      walk_ptr <= walk_ptr + 9'd1;
      walk_cmd_pending <= walk_ptr != 9'd255;
    end
  end

  // masks keep their values through a core reset, unless both domains are in reset
  always_ff @(posedge clk) begin
    if (core_rst & mask_clear) begin
      for (int i = 0; i < 8; i++) set_mask[i] <= 21'd0;
      old_bank_mask[0] <= 21'd0;
      old_bank_mask[1] <= 21'd0;
      new_bank_mask[0] <= 21'd0;
      new_bank_mask[1] <= 21'd0;
    end else if (core_rst) begin
      old_bank_mask <= new_bank_mask;
    end else if (commit_valid & pristine) begin
      for (int i = 0; i < 8; i++) set_mask[i] <= commit_mask[i];
      old_bank_mask[0] <= commit_mask[8];
      old_bank_mask[1] <= commit_mask[9];
      new_bank_mask[0] <= commit_mask[8];
      new_bank_mask[1] <= commit_mask[9];
    end else if (walk_start) begin
      new_bank_mask[0] <= commit_mask[8];
      new_bank_mask[1] <= commit_mask[9];
    end else if (walk_step & (walk_ptr == 9'd255)) begin
      old_bank_mask <= new_bank_mask;
    end
  end

  assign move_mask = {old_bank_mask[1] ^ new_bank_mask[1], old_bank_mask[0] ^ new_bank_mask[0]};
  assign walk_busy = ~walk_ptr[8];
  assign walk_set = walk_ptr;
  assign walk_set_done = walk_done_seen & {4{~walk_cmd_pending}};

endmodule
