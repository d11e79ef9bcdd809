module ksf_bank
  import ksf_pkg::*;
#(
  parameter int REPLAY_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  bank_id,
  input  logic        lane0_valid,
  input  logic [50:0] lane0_data,
  input  logic        lane1_valid,
  input  logic [50:0] lane1_data,
  output logic [4:0]  lane_free,
  input  logic [41:0] move_mask,
  input  logic        move_in_valid,
  input  logic [39:0] move_in_data,
  output logic [2:0]  move_in_free,
  output logic        move_out_valid,
  output logic [41:0] move_out_data,
  input  logic        move_out_ready,
  output logic        walk_read_done,
  output logic        move_pending,
  output logic        rsp_valid,
  output logic [29:0] rsp_data,
  output logic        vic_req_valid,
  output logic [51:0] vic_req_data,
  input  logic        vic_req_ready,
  input  logic        vic_rsp_valid,
  input  logic [37:0] vic_rsp_data,
  input  logic        spill_done_valid,
  input  logic [2:0]  spill_done_tag,
  output logic        init_done,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int FLIGHTS = 5;
  localparam int SPILL_TAGS = 8;
  localparam int VIC_DEPTH = 8;
  localparam int RSP_DEPTH = 6;

  // in-flight entry states
  localparam logic [2:0] FLIGHT_RUN       = 3'd0;
  localparam logic [2:0] FLIGHT_WAIT      = 3'd1;
  localparam logic [2:0] FLIGHT_MISS      = 3'd2;
  localparam logic [2:0] FLIGHT_HIT       = 3'd3;
  localparam logic [2:0] FLIGHT_WALK_DONE = 3'd4;

  if (REPLAY_DEPTH < 16 || REPLAY_DEPTH > 32) begin : g_depth_check
    $error("REPLAY_DEPTH must lie between 16 and 32");
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  // clear after reset
  logic       init_active;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // input queue
  bank_lane_t iq_word;
  lane_t      iq_head;
  logic       iq_nonempty;
  logic       iq_pop;

  ksf_bank_input_queue u_input_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lane0_valid (lane0_valid),
    .lane0_data  (classify_lane(lane0_data)),
    .lane1_valid (lane1_valid),
    .lane1_data  (classify_lane(lane1_data)),
    .pop         (iq_pop),
    .head        (iq_word),
    .nonempty    (iq_nonempty),
    .free        (lane_free)
  );

  // replay queue
  localparam int REPLAY_COUNT_W = $clog2(REPLAY_DEPTH + 1);

  bank_lane_t rq_word;
  lane_t      rq_head;
  logic       rq_nonempty;
  logic       rq_full;
  logic       rq_push;
  logic       rq_pop;
  logic [REPLAY_COUNT_W-1:0] unused_rq_count;

  ksf_bank_fifo #(
    .DEPTH (REPLAY_DEPTH),
    .WIDTH ($bits(bank_lane_t))
  ) u_replay_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (rq_push),
    .push_data (iq_word),
    .pop       (rq_pop),
    .head      (rq_word),
    .nonempty  (rq_nonempty),
    .full      (rq_full),
    .count     (unused_rq_count)
  );

  // move-in queue
  logic [39:0] mq_head;
  logic        mq_nonempty;
  logic        unused_mq_full;
  logic        mq_pop;
  logic [2:0]  mq_count;

  ksf_bank_fifo #(
    .DEPTH (4),
    .WIDTH (MOVE_IN_W)
  ) u_move_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (move_in_valid),
    .push_data (move_in_data),
    .pop       (mq_pop),
    .head      (mq_head),
    .nonempty  (mq_nonempty),
    .full      (unused_mq_full),
    .count     (mq_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      move_in_free <= 3'd4;
    end else begin
      move_in_free <= 3'd4 - (mq_count + 3'(move_in_valid) - 3'(mq_pop));
    end
  end

  // in-flight table
  logic [FLIGHTS-1:0]      flight_valid;
  logic [FLIGHTS-1:0][7:0] flight_set;
  logic [FLIGHTS-1:0][2:0] flight_state;
  lane_t                   flight_lane [FLIGHTS];
  repl_t                   flight_repl [FLIGHTS];

  // spill tags
  logic [SPILL_TAGS-1:0]      spill_valid;
  logic [SPILL_TAGS-1:0][7:0] spill_set;
  logic                       spill_room;

  // walk state
  logic       walk_active;
  logic [7:0] walk_set;
  logic [8:0] walked_set;
  logic       walked_done;

  // room flags for the victim request and move-out buffers
  logic vic_room;
  logic move_out_room;

  // compare stage results
  logic            cmp_valid;
  bank_op_t        cmp_op;
  entry_t [7:0]    cmp_ways;
  repl_t           cmp_repl;
  logic [7:0]      cmp_way_hit;
  logic            cmp_hit;
  logic            cmp_parity_error;
  logic            cmp_allocate;
  logic [2:0]      cmp_target_way;
  logic            cmp_spill;
  logic            cmp_spill_way;
  logic [4:0]      cmp_write_mask;
  logic [7:0]      cmp_movers;
  logic [7:0][1:0] cmp_new_bank;

  // new set contents for the write-back
  entry_t [7:0]    upd_ways;
  repl_t           upd_repl;
  logic [7:0]      upd_hit_presence;
  logic [1:0]      upd_hit_state;
  entry_t          upd_spill_entry;

  // decision flags, formed one cycle early
  logic            cmp_write_back;
  logic            cmp_answer;
  logic            cmp_lookup;
  logic            cmp_spill_now;
  logic            cmp_walk_read;
  logic            cmp_walk_finish;
  logic            cmp_hold;
  logic            cmp_release;
  logic [7:0]      cmp_move_push;
  logic            cmp_move;

  // set holds
  function automatic logic set_held(input logic [7:0] set, input logic [2:0] cls,
                                    input logic [FLIGHTS-1:0] valid,
                                    input logic [FLIGHTS-1:0][7:0] sets,
                                    input logic walking, input logic [7:0] walking_set,
                                    input logic [SPILL_TAGS-1:0] spilling,
                                    input logic [SPILL_TAGS-1:0][7:0] spill_sets);
    logic flight_match;
    logic walk_match;
    logic spill_match;
    flight_match = 1'b0;
    for (int i = 0; i < FLIGHTS; i++) begin
      if (valid[i] && sets[i] == set) flight_match = 1'b1;
    end
    walk_match = walking && walking_set == set && cls != BANK_WALK && cls != BANK_MOVE;
    spill_match = 1'b0;
    for (int i = 0; i < SPILL_TAGS; i++) begin
      if (spilling[i] && spill_sets[i] == set) spill_match = 1'b1;
    end
    return cls != BANK_PASS && (flight_match || walk_match || (spill_match && cls != BANK_MOVE));
  endfunction

  // slot candidates
  logic [2:0] rq_class;
  logic [2:0] iq_class;
  logic       new_room;
  logic       rq_ready;
  logic       iq_ready;
  logic       mq_ready;
  logic       wb_now;
  logic [FLIGHTS-1:0] return_ready;
  logic       return_any;
  logic [2:0] return_index;
  logic [2:0] free_index;
  logic       sel_return;
  logic       sel_rq;
  logic       sel_iq;
  logic       sel_mq;
  logic       sel_new;
  logic       transfer;
  entry_t     mq_entry;
  logic [7:0] mq_set;

  assign mq_set = mq_head[7:0];
  assign mq_entry = mq_head[39:8];
  assign rq_head = rq_word.lane;
  assign iq_head = iq_word.lane;
  assign rq_class = rq_word.cls;
  assign iq_class = iq_word.cls;

  always_comb begin
    free_index = '0;
    for (int i = FLIGHTS - 1; i >= 0; i--) begin
      if (!flight_valid[i]) free_index = 3'(i);
    end
    return_index = '0;
    for (int i = FLIGHTS - 1; i >= 0; i--) begin
      return_ready[i] = flight_valid[i] && flight_state[i] >= FLIGHT_MISS;
      if (return_ready[i]) return_index = 3'(i);
    end
  end

  assign return_any = |return_ready;
  assign new_room = !init_active && !(&flight_valid) && vic_room;

  assign rq_ready = new_room
                 && !set_held(rq_head.set, rq_class, flight_valid, flight_set, walk_active,
                              walk_set, spill_valid, spill_set)
                 && (spill_room || !rq_word.allocating)
                 && (move_out_room || rq_class != BANK_WALK);
  assign iq_ready = new_room
                 && !set_held(iq_head.set, iq_class, flight_valid, flight_set, walk_active,
                              walk_set, spill_valid, spill_set)
                 && (spill_room || !iq_word.allocating)
                 && (move_out_room || iq_class != BANK_WALK);
  assign mq_ready = new_room && spill_room
                 && !set_held(mq_set, BANK_MOVE, flight_valid, flight_set, walk_active,
                              walk_set, spill_valid, spill_set);

  // priority: write-back, victim return, replay head, input head, move
  assign wb_now = cmp_valid && cmp_write_back;
  assign sel_return = !init_active && !wb_now && return_any;
  assign sel_rq = !init_active && !wb_now && !return_any && rq_nonempty && rq_ready;
  assign sel_iq = !init_active && !wb_now && !return_any && !rq_nonempty && iq_nonempty && iq_ready;
  assign sel_mq = !init_active && !wb_now && !return_any && !sel_rq && !sel_iq && mq_nonempty && mq_ready;
  assign sel_new = sel_rq || sel_iq || sel_mq;

  // port errors are answered without reading the arrays
  logic sel_pass;
  assign sel_pass = (sel_rq && rq_class == BANK_PASS) || (sel_iq && iq_class == BANK_PASS);

  assign transfer = iq_nonempty && !rq_full && (rq_nonempty || !iq_ready);
  assign iq_pop = sel_iq || transfer;
  assign rq_push = transfer;
  assign rq_pop = sel_rq;
  assign mq_pop = sel_mq;

  logic       return_write;
  logic       return_reread;
  lane_t      return_lane;
  repl_t      return_repl;
  logic [7:0] return_set;

  logic [2:0] return_state;

  always_comb begin
    return_lane = '0;
    return_repl = '0;
    return_set = '0;
    return_state = '0;
    for (int i = 0; i < FLIGHTS; i++) begin
      if (return_index == 3'(i)) begin
        return_lane = flight_lane[i];
        return_repl = flight_repl[i];
        return_set = flight_set[i];
        return_state = flight_state[i];
      end
    end
  end

  assign return_write = sel_return && return_state != FLIGHT_MISS;
  assign return_reread = sel_return && return_state == FLIGHT_MISS;

  // slot register, SRAM copy
  logic             sram_enable;
  logic [4:0]       sram_write;
  logic [7:0]       sram_addr;
  logic [3:0][63:0] sram_wdata;
  repl_t            sram_wrepl;
  logic [3:0][63:0] sram_rdata;
  logic [31:0]      sram_rrepl;

  logic [7:0] slot_set;

  always_comb begin
    slot_set = iq_head.set;
    if (sel_rq) slot_set = rq_head.set;
    if (sel_mq) slot_set = mq_set;
    if (sel_return) slot_set = return_set;
    if (wb_now) slot_set = cmp_op.lane.set;
    if (init_active) slot_set = init_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= '0;
    end else begin
      sram_enable <= init_active || wb_now || sel_return || (sel_new && !sel_pass);
      sram_write <= init_active ? 5'b11111
                  : wb_now ? cmp_write_mask
                  : return_write ? 5'b10000
                  : 5'b00000;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= slot_set;
  end

  // write data flops load only for writes
  logic tag_data_load;
  logic repl_data_load;
  logic tag_data_clk;
  logic repl_data_clk;
  assign tag_data_load = init_active || wb_now;
  assign repl_data_load = init_active || wb_now || return_write;

  ksf_clock_gate u_tag_data_gate (
    .clk         (clk),
    .enable      (tag_data_load),
    .test_enable (scan_en),
    .gated_clk   (tag_data_clk)
  );

  ksf_clock_gate u_repl_data_gate (
    .clk         (clk),
    .enable      (repl_data_load),
    .test_enable (scan_en),
    .gated_clk   (repl_data_clk)
  );

  always_ff @(posedge tag_data_clk) begin
    sram_wdata <= init_active ? '0 : upd_ways;
  end

  always_ff @(posedge repl_data_clk) begin
    sram_wrepl <= init_active ? '0 : (wb_now ? upd_repl : return_repl);
  end

  // tag SRAMs and the replacement word
  for (genvar k = 0; k < 4; k++) begin : g_tag_sram
    ksf_sram_256x64 u_sram (
      .clk         (clk),
      .enable      (sram_enable),
      .test_enable (scan_en),
      .write       (sram_write[k]),
      .addr        (sram_addr),
      .wdata       (sram_wdata[k]),
      .rdata       (sram_rdata[k])
    );
  end

  ksf_sram_256x32 u_repl_sram (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .write       (sram_write[4]),
    .addr        (sram_addr),
    .wdata       (sram_wrepl),
    .rdata       (sram_rrepl)
  );

  // slot register, pipeline copy
  logic     slot_valid;
  bank_op_t slot_op;
  bank_op_t slot_op_next;

  always_comb begin
    slot_op_next.cls = iq_class;
    slot_op_next.flight = free_index;
    slot_op_next.move_entry = mq_entry;
    slot_op_next.lane = iq_head;
    if (sel_rq) begin
      slot_op_next.cls = rq_class;
      slot_op_next.lane = rq_head;
    end
    if (sel_mq) begin
      slot_op_next.cls = BANK_MOVE;
      slot_op_next.lane = '0;
      slot_op_next.lane.set = mq_set;
    end
    if (return_reread) begin
      slot_op_next.cls = BANK_REREAD;
      slot_op_next.flight = return_index;
      slot_op_next.lane = return_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= sel_new || return_reread;
    end
  end

  always_ff @(posedge clk) begin
    slot_op <= slot_op_next;
  end

  // access stage
  logic     access_valid;
  bank_op_t access_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_op <= slot_op;
  end

  // read data check and compare
  logic [7:0]      chk_way_hit;
  logic            chk_hit;
  logic            chk_parity_error;
  logic            chk_to_victim;
  logic            chk_allocate;
  logic [2:0]      chk_target_way;
  logic            chk_spill;
  logic            chk_spill_way;
  logic [4:0]      chk_write_mask;
  logic            chk_write_back;
  logic [7:0]      chk_movers;
  logic [7:0][1:0] chk_new_bank;
  logic            chk_walk_victim;

  ksf_bank_tag_check u_tag_check (
    .op           (access_op),
    .tag_words    (sram_rdata),
    .repl         (sram_rrepl),
    .bank_id      (bank_id),
    .move_mask    (move_mask),
    .way_hit      (chk_way_hit),
    .hit          (chk_hit),
    .parity_error (chk_parity_error),
    .to_victim    (chk_to_victim),
    .allocate     (chk_allocate),
    .target_way   (chk_target_way),
    .spill        (chk_spill),
    .spill_way    (chk_spill_way),
    .write_mask   (chk_write_mask),
    .write_back   (chk_write_back),
    .movers       (chk_movers),
    .new_bank     (chk_new_bank),
    .walk_victim  (chk_walk_victim)
  );

  logic chk_request;
  logic chk_walk;
  logic chk_walk_read;
  assign chk_request = access_op.cls == BANK_REQUEST || access_op.cls == BANK_REREAD;
  assign chk_walk = access_op.cls == BANK_WALK;
  assign chk_walk_read = chk_walk && !chk_parity_error && chk_walk_victim;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
      cmp_write_back <= 1'b0;
      cmp_answer <= 1'b0;
      cmp_lookup <= 1'b0;
      cmp_spill_now <= 1'b0;
      cmp_walk_read <= 1'b0;
      cmp_walk_finish <= 1'b0;
      cmp_hold <= 1'b0;
      cmp_release <= 1'b0;
      cmp_move_push <= '0;
      cmp_move <= 1'b0;
    end else begin
      cmp_valid <= access_valid;
      cmp_write_back <= access_valid && chk_write_back && access_op.cls != BANK_PASS;
      cmp_answer <= access_valid && (access_op.cls == BANK_PASS || (chk_request && !chk_to_victim));
      cmp_lookup <= access_valid && chk_to_victim;
      cmp_spill_now <= access_valid && chk_write_back && chk_spill && access_op.cls != BANK_PASS;
      cmp_walk_read <= access_valid && chk_walk_read;
      cmp_walk_finish <= access_valid && chk_walk && !chk_walk_read;
      cmp_hold <= access_valid && (chk_to_victim || chk_walk_read);
      cmp_release <= access_valid && !(chk_to_victim || chk_walk_read);
      cmp_move_push <= (access_valid && chk_walk && !chk_parity_error) ? chk_movers : 8'd0;
      cmp_move <= access_valid && access_op.cls == BANK_MOVE;
    end
  end

  // the read data is captured only after a read, because the macro output is unknown otherwise
  logic compare_clk;
  ksf_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    cmp_op <= access_op;
    cmp_ways <= sram_rdata;
    cmp_repl <= sram_rrepl;
    cmp_way_hit <= chk_way_hit;
    cmp_hit <= chk_hit;
    cmp_parity_error <= chk_parity_error;
    cmp_allocate <= chk_allocate;
    cmp_target_way <= chk_target_way;
    cmp_spill <= chk_spill;
    cmp_spill_way <= chk_spill_way;
    cmp_write_mask <= chk_write_mask;
    cmp_movers <= chk_movers;
    cmp_new_bank <= chk_new_bank;
  end

  // new set contents for the write-back
  ksf_bank_update u_update (
    .op           (cmp_op),
    .ways         (cmp_ways),
    .repl         (cmp_repl),
    .way_hit      (cmp_way_hit),
    .allocate     (cmp_allocate),
    .target_way   (cmp_target_way),
    .spill        (cmp_spill),
    .spill_way    (cmp_spill_way),
    .movers       (cmp_movers),
    .new_ways     (upd_ways),
    .new_repl     (upd_repl),
    .hit_presence (upd_hit_presence),
    .hit_state    (upd_hit_state),
    .spill_entry  (upd_spill_entry)
  );

  // decision
  bank_rsp_t dec_rsp;

  always_comb begin
    dec_rsp = '0;
    dec_rsp.port = cmp_op.lane.port;
    dec_rsp.txid = cmp_op.lane.txid;
    dec_rsp.src = cmp_op.lane.src;
    if (cmp_op.cls == BANK_PASS) begin
      dec_rsp.status = cmp_op.lane.status;
    end else if (cmp_parity_error) begin
      dec_rsp.status = STATUS_ARRAY_ERROR;
    end else begin
      dec_rsp.status = STATUS_OK;
      dec_rsp.hit = cmp_hit;
      dec_rsp.presence = upd_hit_presence;
      dec_rsp.state = upd_hit_state;
    end
  end

  // spill tag for a spill at this edge
  logic [2:0] spill_index;
  always_comb begin
    spill_index = '0;
    for (int i = SPILL_TAGS - 1; i >= 0; i--) begin
      if (!spill_valid[i]) spill_index = 3'(i);
    end
  end

  // mask select: sets already walked use the new masks
  logic mask_select;
  assign mask_select = walked_set[8]
                    || {1'b0, cmp_op.lane.set} < walked_set
                    || ({1'b0, cmp_op.lane.set} == walked_set && walked_done);

  // victim requests
  vic_req_t    vic_next;
  logic        vic_push;
  logic        vic_nonempty;
  logic        unused_vic_full;
  logic [3:0]  vic_count;
  logic [51:0] vic_head;

  always_comb begin
    vic_next = '0;
    vic_next.set = cmp_op.lane.set;
    if (cmp_spill_now) begin
      vic_next.kind = VIC_SPILL;
      vic_next.entry = upd_spill_entry;
      vic_next.way = cmp_spill_way;
      vic_next.spill_tag = spill_index;
      vic_next.mask_select = mask_select;
    end else if (cmp_walk_read) begin
      vic_next.kind = VIC_WALK_READ;
    end else begin
      vic_next.kind = VIC_LOOKUP;
      vic_next.entry.tag = cmp_op.lane.tag;
      vic_next.entry[28:26] = cmp_op.lane.op;
      vic_next.entry[25:23] = cmp_op.lane.src;
    end
  end

  assign vic_push = cmp_spill_now || cmp_lookup || cmp_walk_read;

  ksf_bank_fifo #(
    .DEPTH (VIC_DEPTH),
    .WIDTH (VIC_REQ_W)
  ) u_vic_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (vic_push),
    .push_data (vic_next),
    .pop       (vic_req_valid && vic_req_ready),
    .head      (vic_head),
    .nonempty  (vic_nonempty),
    .full      (unused_vic_full),
    .count     (vic_count)
  );

  assign vic_req_valid = vic_nonempty;
  assign vic_req_data = vic_head;

  // every in-flight operation can still post one request
  always_ff @(posedge clk) begin
    if (rst) begin
      vic_room <= 1'b1;
    end else begin
      vic_room <= (vic_count + 4'(vic_push) - 4'(vic_req_valid && vic_req_ready))
                  <= 4'(VIC_DEPTH - FLIGHTS);
    end
  end

  // victim results return in request order
  logic [2:0] wait_head;
  logic       unused_wait_nonempty;
  logic       unused_wait_full;
  logic [2:0] unused_wait_count;
  vic_rsp_t   vic_result;
  logic       result_valid;

  assign vic_result = vic_rsp_data;
  assign result_valid = vic_rsp_valid && (vic_result.kind == VIC_LOOKUP || vic_result.kind == VIC_WALK_READ);

  ksf_bank_fifo #(
    .DEPTH (FLIGHTS),
    .WIDTH (3)
  ) u_wait_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (cmp_hold),
    .push_data (cmp_op.flight),
    .pop       (result_valid),
    .head      (wait_head),
    .nonempty  (unused_wait_nonempty),
    .full      (unused_wait_full),
    .count     (unused_wait_count)
  );

  lane_t     result_lane;
  repl_t     result_repl;
  bank_rsp_t result_rsp;
  logic      result_answer;

  repl_t     wait_repl;

  always_comb begin
    result_lane = '0;
    wait_repl = '0;
    for (int i = 0; i < FLIGHTS; i++) begin
      if (wait_head == 3'(i)) begin
        result_lane = flight_lane[i];
        wait_repl = flight_repl[i];
      end
    end
  end

  logic [34:0] unused_result_lane;
  assign unused_result_lane = {result_lane.status, result_lane.op, result_lane.set, result_lane.tag, result_lane.kind};


  assign result_answer = result_valid && vic_result.kind == VIC_LOOKUP && vic_result.hit;

  always_comb begin
    result_repl = wait_repl;
    if (vic_result.kind == VIC_LOOKUP) result_repl.victim_lru = ~vic_result.way;
    result_repl.victim0_valid = vic_result.valid_after[0];
    result_repl.victim1_valid = vic_result.valid_after[1];
    result_repl = seal_repl(result_repl);
  end

  always_comb begin
    result_rsp = '0;
    result_rsp.port = result_lane.port;
    result_rsp.txid = result_lane.txid;
    result_rsp.src = result_lane.src;
    result_rsp.status = STATUS_OK;
    result_rsp.hit = 1'b1;
    result_rsp.victim = 1'b1;
    result_rsp.presence = vic_result.old_entry.presence;
    result_rsp.state = vic_result.old_entry.state;
  end

  // in-flight table update
  for (genvar e = 0; e < FLIGHTS; e++) begin : g_flight
    logic allocate;
    logic release_entry;
    logic decision_hold;
    logic result_here;
    logic lane_clk;
    logic repl_clk;

    assign allocate = sel_new && free_index == 3'(e);
    assign release_entry = (cmp_release && cmp_op.flight == 3'(e))
                        || (return_write && return_index == 3'(e));
    assign decision_hold = cmp_hold && cmp_op.flight == 3'(e);
    assign result_here = result_valid && wait_head == 3'(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid[e] <= 1'b0;
        flight_state[e] <= FLIGHT_RUN;
      end else begin
        if (allocate) begin
          flight_valid[e] <= 1'b1;
          flight_state[e] <= FLIGHT_RUN;
        end
        if (release_entry) flight_valid[e] <= 1'b0;
        if (decision_hold) flight_state[e] <= FLIGHT_WAIT;
        if (result_here) begin
          flight_state[e] <= vic_result.kind == VIC_WALK_READ ? FLIGHT_WALK_DONE
                           : vic_result.hit ? FLIGHT_HIT
                           : FLIGHT_MISS;
        end
        if (return_reread && return_index == 3'(e)) flight_state[e] <= FLIGHT_RUN;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) flight_set[e] <= slot_set;
    end

    ksf_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (decision_hold),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    ksf_clock_gate u_repl_gate (
      .clk         (clk),
      .enable      (decision_hold || result_here),
      .test_enable (scan_en),
      .gated_clk   (repl_clk)
    );

    lane_t lane_data;
    repl_t repl_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= cmp_op.lane;
    end

    always_ff @(posedge repl_clk) begin
      repl_data <= decision_hold ? cmp_repl : result_repl;
    end

    assign flight_lane[e] = lane_data;
    assign flight_repl[e] = repl_data;
  end

  // spill tags are set at the spill and cleared by spill_done
  logic [SPILL_TAGS-1:0] spill_valid_next;
  always_comb begin
    spill_valid_next = spill_valid;
    for (int i = 0; i < SPILL_TAGS; i++) begin
      if (cmp_spill_now && spill_index == 3'(i)) spill_valid_next[i] = 1'b1;
      if (spill_done_valid && spill_done_tag == 3'(i)) spill_valid_next[i] = 1'b0;
    end
  end

  // free tag count, with the room flag formed for each case before the late spill decision
  logic [3:0] spill_free;
  logic [3:0] spill_free_next;
  logic       spill_room_next;
  always_comb begin
    case ({cmp_spill_now, spill_done_valid})
      2'b10: begin
        spill_free_next = spill_free - 4'd1;
        spill_room_next = spill_free >= 4'd6;
      end
      2'b01: begin
        spill_free_next = spill_free + 4'd1;
        spill_room_next = spill_free >= 4'd4;
      end
      default: begin
        spill_free_next = spill_free;
        spill_room_next = spill_free >= 4'd5;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_valid <= '0;
      spill_free <= 4'(SPILL_TAGS);
      spill_room <= 1'b1;
    end else begin
      spill_valid <= spill_valid_next;
      spill_free <= spill_free_next;
      spill_room <= spill_room_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SPILL_TAGS; i++) begin
      if (cmp_spill_now && spill_index == 3'(i)) spill_set[i] <= cmp_op.lane.set;
    end
  end

  // walk state and the done pulse
  logic walk_start;
  logic walk_finish;
  assign walk_start = (sel_rq && rq_class == BANK_WALK) || (sel_iq && iq_class == BANK_WALK);
  assign walk_finish = cmp_walk_finish
                    || (return_write && return_state == FLIGHT_WALK_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walked_set <= 9'd256;
      walked_done <= 1'b1;
      walk_read_done <= 1'b0;
    end else begin
      walk_read_done <= walk_finish;
      if (walk_finish) begin
        walk_active <= 1'b0;
        walked_done <= 1'b1;
      end
      if (walk_start) begin
        walk_active <= 1'b1;
        walked_set <= {1'b0, slot_set};
        walked_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) walk_set <= slot_set;
  end

  // move-out buffer
  logic [7:0][MOVE_OUT_W-1:0] move_out_next;
  logic move_out_nonempty;
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      move_out_next[i] = {cmp_ways[i], cmp_op.lane.set, cmp_new_bank[i]};
    end
  end

  ksf_bank_move_out u_move_out (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (cmp_move_push),
    .push_data(move_out_next),
    .ready    (move_out_ready),
    .valid    (move_out_valid),
    .head     (move_out_data),
    .room     (move_out_room),
    .nonempty (move_out_nonempty)
  );

  // moves still held by this bank
  logic move_in_pipe;
  assign move_in_pipe = (slot_valid && slot_op.cls == BANK_MOVE)
                     || (access_valid && access_op.cls == BANK_MOVE)
                     || cmp_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= move_in_valid || mq_nonempty || move_in_pipe
                   || move_out_nonempty || cmp_move_push != 8'd0;
    end
  end

  // responses: a victim result takes the register, others wait in the buffer
  logic      rsp_buffer_push;
  logic      rsp_buffer_pop;
  logic      rsp_buffer_nonempty;
  logic      unused_rsp_full;
  logic [2:0] unused_rsp_count;
  logic [29:0] rsp_buffer_head;

  assign rsp_buffer_push = cmp_answer && (result_answer || rsp_buffer_nonempty);
  assign rsp_buffer_pop = rsp_buffer_nonempty && !result_answer;

  ksf_bank_fifo #(
    .DEPTH (RSP_DEPTH),
    .WIDTH (BANK_RSP_W)
  ) u_rsp_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (rsp_buffer_push),
    .push_data (dec_rsp),
    .pop       (rsp_buffer_pop),
    .head      (rsp_buffer_head),
    .nonempty  (rsp_buffer_nonempty),
    .full      (unused_rsp_full),
    .count     (unused_rsp_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= result_answer || rsp_buffer_nonempty || cmp_answer;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= result_answer ? result_rsp : (rsp_buffer_nonempty ? rsp_buffer_head : dec_rsp);
  end

endmodule
