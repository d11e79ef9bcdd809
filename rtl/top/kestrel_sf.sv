module kestrel_sf
  import ksf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,

  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [47:0] rsp0_data,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [47:0] rsp1_data,

  output logic        bi_valid,
  output logic [55:0] bi_data,
  input  logic        bi_credit,
  output logic        bi_link_up,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0] scan_out
);

  // resets
  logic port_rst;
  logic core_rst;
  logic apb_port_rst;
  logic apb_core_rst;

  ksf_reset_ctrl u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .port_rst  (port_rst),
    .core_rst  (core_rst)
  );

  ksf_reset_ctrl u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .scan_mode (scan_mode),
    .port_rst  (apb_port_rst),
    .core_rst  (apb_core_rst)
  );

  // bank signals
  logic [3:0]            bank_rst;
  logic [3:0]            lane0_valid;
  logic [LANE_W-1:0]     lane0_data [4];
  logic [3:0]            lane1_valid;
  logic [LANE_W-1:0]     lane1_data [4];
  logic [4:0]            lane_free [4];
  logic [41:0]           move_mask;
  logic [3:0]            move_in_valid;
  logic [MOVE_IN_W-1:0]  move_in_data [4];
  logic [2:0]            move_in_free [4];
  logic [3:0]            move_out_valid;
  logic [MOVE_OUT_W-1:0] move_out_data [4];
  logic [3:0]            move_out_ready;
  logic [3:0]            walk_read_done;
  logic [3:0]            move_pending;
  logic [3:0]            bank_rsp_valid;
  logic [BANK_RSP_W-1:0] bank_rsp_data [4];
  logic [3:0]            vic_req_valid;
  logic [VIC_REQ_W-1:0]  vic_req_data [4];
  logic [3:0]            vic_req_ready;
  logic [3:0]            vic_rsp_valid;
  logic [VIC_RSP_W-1:0]  vic_rsp_data [4];
  logic [3:0]            spill_done_valid;
  logic [2:0]            spill_done_tag [4];
  logic [3:0]            bank_init_done;

  // core-wide signals
  logic            all_init_done;
  logic [1:0]      victim_init_done;
  logic [1:0]      head_valid;
  port_req_t       head [2];
  logic [1:0]      head_take;
  logic [1:0]      accepted;
  logic [1:0]      rsp_done;
  logic [1:0]      evict_valid;
  biq_word_t       evict_word [2];
  logic [26:0]     evict_key [2];
  logic [1:0]      done_valid;
  logic [1:0]      done_bank [2];
  logic [2:0]      done_tag [2];
  logic            spill_room;
  logic            bi_leave;
  logic [1:0]      victim_move_valid;
  logic [MOVE_OUT_W-1:0] victim_move_data [2];
  logic [1:0]      victim_move_ready;
  logic [20:0]     set_mask [8];
  logic [20:0]     old_bank_mask [2];
  logic [20:0]     new_bank_mask [2];
  logic [20:0]     staged_mask [10];
  logic [20:0]     commit_mask [10];
  logic [20:0]     active_mask [10];
  logic            commit_valid;
  logic            commit_refused;
  logic            mask_clear;
  logic            walk_busy;
  logic [8:0]      walk_set;
  logic [3:0]      walk_set_done;
  logic [15:0]     parity_errors;
  logic [15:0]     array_errors;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      all_init_done <= 1'b0;
    end else begin
      all_init_done <= (&bank_init_done) & (&victim_init_done);
    end
  end

  // request ports
  logic [1:0]  req_valid;
  logic [1:0]  req_ready;
  logic [63:0] req_data [2];

  assign req_valid = {req1_valid, req0_valid};
  assign req_data[0] = req0_data;
  assign req_data[1] = req1_data;
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];

  for (genvar p = 0; p < 2; p++) begin : g_port
    ksf_req_port u_port (
      .clk        (clk),
      .port_rst   (port_rst),
      .core_rst   (core_rst),
      .scan_en    (scan_en),
      .req_valid  (req_valid[p]),
      .req_data   (req_data[p]),
      .req_ready  (req_ready[p]),
      .init_done  (all_init_done),
      .rsp_done   (rsp_done[p]),
      .head_valid (head_valid[p]),
      .head       (head[p]),
      .head_take  (head_take[p]),
      .accepted   (accepted[p])
    );
  end

  // route stage
  assign evict_key[0] = evict_word[0].addr[30:4];
  assign evict_key[1] = evict_word[1].addr[30:4];

  ksf_route u_route (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head              (head),
    .head_take         (head_take),
    .accepted          (accepted),
    .lane0_valid       (lane0_valid),
    .lane0_data        (lane0_data),
    .lane1_valid       (lane1_valid),
    .lane1_data        (lane1_data),
    .lane_free         (lane_free),
    .move_mask         (move_mask),
    .walk_read_done    (walk_read_done),
    .move_pending      (move_pending),
    .move_out_valid    (move_out_valid),
    .move_out_data     (move_out_data),
    .move_out_ready    (move_out_ready),
    .victim_move_valid (victim_move_valid),
    .victim_move_data  (victim_move_data),
    .victim_move_ready (victim_move_ready),
    .move_in_valid     (move_in_valid),
    .move_in_data      (move_in_data),
    .move_in_free      (move_in_free),
    .evict_valid       (evict_valid),
    .evict_key         (evict_key),
    .bi_leave          (bi_leave),
    .commit_valid      (commit_valid),
    .commit_mask       (commit_mask),
    .commit_refused    (commit_refused),
    .mask_clear        (mask_clear),
    .set_mask          (set_mask),
    .old_bank_mask     (old_bank_mask),
    .new_bank_mask     (new_bank_mask),
    .walk_busy         (walk_busy),
    .walk_set          (walk_set),
    .walk_set_done     (walk_set_done),
    .parity_errors     (parity_errors)
  );

  // banks
  always_ff @(posedge clk) begin
    bank_rst <= {4{core_rst}};
  end

  ksf_bank u_bank0 (
    .clk              (clk),
    .rst              (bank_rst[0]),
    .bank_id          (2'd0),
    .lane0_valid      (lane0_valid[0]),
    .lane0_data       (lane0_data[0]),
    .lane1_valid      (lane1_valid[0]),
    .lane1_data       (lane1_data[0]),
    .lane_free        (lane_free[0]),
    .move_mask        (move_mask),
    .move_in_valid    (move_in_valid[0]),
    .move_in_data     (move_in_data[0]),
    .move_in_free     (move_in_free[0]),
    .move_out_valid   (move_out_valid[0]),
    .move_out_data    (move_out_data[0]),
    .move_out_ready   (move_out_ready[0]),
    .walk_read_done   (walk_read_done[0]),
    .move_pending     (move_pending[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_data         (bank_rsp_data[0]),
    .vic_req_valid    (vic_req_valid[0]),
    .vic_req_data     (vic_req_data[0]),
    .vic_req_ready    (vic_req_ready[0]),
    .vic_rsp_valid    (vic_rsp_valid[0]),
    .vic_rsp_data     (vic_rsp_data[0]),
    .spill_done_valid (spill_done_valid[0]),
    .spill_done_tag   (spill_done_tag[0]),
    .init_done        (bank_init_done[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  ksf_bank u_bank1 (
    .clk              (clk),
    .rst              (bank_rst[1]),
    .bank_id          (2'd1),
    .lane0_valid      (lane0_valid[1]),
    .lane0_data       (lane0_data[1]),
    .lane1_valid      (lane1_valid[1]),
    .lane1_data       (lane1_data[1]),
    .lane_free        (lane_free[1]),
    .move_mask        (move_mask),
    .move_in_valid    (move_in_valid[1]),
    .move_in_data     (move_in_data[1]),
    .move_in_free     (move_in_free[1]),
    .move_out_valid   (move_out_valid[1]),
    .move_out_data    (move_out_data[1]),
    .move_out_ready   (move_out_ready[1]),
    .walk_read_done   (walk_read_done[1]),
    .move_pending     (move_pending[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_data         (bank_rsp_data[1]),
    .vic_req_valid    (vic_req_valid[1]),
    .vic_req_data     (vic_req_data[1]),
    .vic_req_ready    (vic_req_ready[1]),
    .vic_rsp_valid    (vic_rsp_valid[1]),
    .vic_rsp_data     (vic_rsp_data[1]),
    .spill_done_valid (spill_done_valid[1]),
    .spill_done_tag   (spill_done_tag[1]),
    .init_done        (bank_init_done[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  ksf_bank u_bank2 (
    .clk              (clk),
    .rst              (bank_rst[2]),
    .bank_id          (2'd2),
    .lane0_valid      (lane0_valid[2]),
    .lane0_data       (lane0_data[2]),
    .lane1_valid      (lane1_valid[2]),
    .lane1_data       (lane1_data[2]),
    .lane_free        (lane_free[2]),
    .move_mask        (move_mask),
    .move_in_valid    (move_in_valid[2]),
    .move_in_data     (move_in_data[2]),
    .move_in_free     (move_in_free[2]),
    .move_out_valid   (move_out_valid[2]),
    .move_out_data    (move_out_data[2]),
    .move_out_ready   (move_out_ready[2]),
    .walk_read_done   (walk_read_done[2]),
    .move_pending     (move_pending[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_data         (bank_rsp_data[2]),
    .vic_req_valid    (vic_req_valid[2]),
    .vic_req_data     (vic_req_data[2]),
    .vic_req_ready    (vic_req_ready[2]),
    .vic_rsp_valid    (vic_rsp_valid[2]),
    .vic_rsp_data     (vic_rsp_data[2]),
    .spill_done_valid (spill_done_valid[2]),
    .spill_done_tag   (spill_done_tag[2]),
    .init_done        (bank_init_done[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  ksf_bank u_bank3 (
    .clk              (clk),
    .rst              (bank_rst[3]),
    .bank_id          (2'd3),
    .lane0_valid      (lane0_valid[3]),
    .lane0_data       (lane0_data[3]),
    .lane1_valid      (lane1_valid[3]),
    .lane1_data       (lane1_data[3]),
    .lane_free        (lane_free[3]),
    .move_mask        (move_mask),
    .move_in_valid    (move_in_valid[3]),
    .move_in_data     (move_in_data[3]),
    .move_in_free     (move_in_free[3]),
    .move_out_valid   (move_out_valid[3]),
    .move_out_data    (move_out_data[3]),
    .move_out_ready   (move_out_ready[3]),
    .walk_read_done   (walk_read_done[3]),
    .move_pending     (move_pending[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_data         (bank_rsp_data[3]),
    .vic_req_valid    (vic_req_valid[3]),
    .vic_req_data     (vic_req_data[3]),
    .vic_req_ready    (vic_req_ready[3]),
    .vic_rsp_valid    (vic_rsp_valid[3]),
    .vic_rsp_data     (vic_rsp_data[3]),
    .spill_done_valid (spill_done_valid[3]),
    .spill_done_tag   (spill_done_tag[3]),
    .init_done        (bank_init_done[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // top chains are stitched in layout
  assign scan_out[40:32] = 9'd0;

  // victim banks
  for (genvar v = 0; v < 2; v++) begin : g_victim
    logic [VIC_REQ_W-1:0] pair_req_data [2];
    logic [VIC_RSP_W-1:0] pair_rsp_data [2];

    assign pair_req_data[0] = vic_req_data[2*v];
    assign pair_req_data[1] = vic_req_data[2*v+1];
    assign vic_rsp_data[2*v] = pair_rsp_data[0];
    assign vic_rsp_data[2*v+1] = pair_rsp_data[1];

    ksf_victim #(.VICTIM(v)) u_victim (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .req_valid     (vic_req_valid[2*v+1:2*v]),
      .req_data      (pair_req_data),
      .req_ready     (vic_req_ready[2*v+1:2*v]),
      .rsp_valid     (vic_rsp_valid[2*v+1:2*v]),
      .rsp_data      (pair_rsp_data),
      .set_mask      (set_mask),
      .old_bank_mask (old_bank_mask),
      .new_bank_mask (new_bank_mask),
      .walk_set      (walk_set),
      .walk_set_done (walk_set_done),
      .spill_room    (spill_room),
      .evict_valid   (evict_valid[v]),
      .evict_word    (evict_word[v]),
      .done_valid    (done_valid[v]),
      .done_bank     (done_bank[v]),
      .done_tag      (done_tag[v]),
      .move_valid    (victim_move_valid[v]),
      .move_data     (victim_move_data[v]),
      .move_ready    (victim_move_ready[v]),
      .init_done     (victim_init_done[v])
    );
  end

  // back-invalidation queue
  ksf_bi_queue u_bi_queue (
    .clk              (clk),
    .port_rst         (port_rst),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .evict_valid      (evict_valid),
    .evict_word       (evict_word),
    .done_valid       (done_valid),
    .done_bank        (done_bank),
    .done_tag         (done_tag),
    .spill_room       (spill_room),
    .bi_credit        (bi_credit),
    .bi_valid         (bi_valid),
    .bi_data          (bi_data),
    .bi_link_up       (bi_link_up),
    .leave            (bi_leave),
    .spill_done_valid (spill_done_valid),
    .spill_done_tag   (spill_done_tag)
  );

  // responses
  logic [1:0]  rsp_valid;
  logic [1:0]  rsp_ready;
  logic [47:0] rsp_data [2];

  assign rsp_ready = {rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];

  ksf_rsp_merge u_rsp_merge (
    .clk            (clk),
    .port_rst       (port_rst),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .rsp_done       (rsp_done),
    .array_errors   (array_errors)
  );

  // configuration
  logic        commit_req;
  logic        commit_ack_apb;
  logic        commit_refused_apb;
  logic        init_done_apb;
  logic        walk_busy_apb;
  logic [8:0]  walk_set_apb;
  logic [15:0] parity_errors_apb;
  logic [15:0] array_errors_apb;
  logic [20:0] active_mask_apb [10];
  logic        status_update;

  always_comb begin
    for (int i = 0; i < 8; i++) active_mask[i] = set_mask[i];
    active_mask[8] = new_bank_mask[0];
    active_mask[9] = new_bank_mask[1];
  end

  ksf_cfg_sync u_cfg_sync (
    .clk                (clk),
    .core_rst           (core_rst),
    .apb_clk            (apb_clk),
    .apb_rst            (apb_core_rst),
    .scan_en            (scan_en),
    .commit_req         (commit_req),
    .staged_mask        (staged_mask),
    .commit_ack_apb     (commit_ack_apb),
    .commit_refused_apb (commit_refused_apb),
    .commit_valid       (commit_valid),
    .commit_mask        (commit_mask),
    .commit_refused     (commit_refused),
    .mask_clear         (mask_clear),
    .init_done          (all_init_done),
    .walk_busy          (walk_busy),
    .walk_set           (walk_set),
    .parity_errors      (parity_errors),
    .array_errors       (array_errors),
    .active_mask        (active_mask),
    .status_update      (status_update),
    .init_done_apb      (init_done_apb),
    .walk_busy_apb      (walk_busy_apb),
    .walk_set_apb       (walk_set_apb),
    .parity_errors_apb  (parity_errors_apb),
    .array_errors_apb   (array_errors_apb),
    .active_mask_apb    (active_mask_apb)
  );

  ksf_apb_regs u_apb_regs (
    .apb_clk        (apb_clk),
    .port_rst       (apb_port_rst),
    .core_rst       (apb_core_rst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack_apb),
    .commit_refused (commit_refused_apb),
    .staged_mask    (staged_mask),
    .status_update  (status_update),
    .init_done      (init_done_apb),
    .walk_busy      (walk_busy_apb),
    .walk_set       (walk_set_apb),
    .parity_errors  (parity_errors_apb),
    .array_errors   (array_errors_apb),
    .active_mask    (active_mask_apb)
  );

endmodule
