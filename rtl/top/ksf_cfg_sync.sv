module ksf_cfg_sync (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        scan_en,

  // commit, APB side
  input  logic        commit_req,
  input  logic [20:0] staged_mask [10],
  output logic        commit_ack_apb,
  output logic        commit_refused_apb,

  // commit, core side
  output logic        commit_valid,
  output logic [20:0] commit_mask [10],
  input  logic        commit_refused,
  output logic        mask_clear,

  // status, core side
  input  logic        init_done,
  input  logic        walk_busy,
  input  logic [8:0]  walk_set,
  input  logic [15:0] parity_errors,
  input  logic [15:0] array_errors,
  input  logic [20:0] active_mask [10],

  // status, APB side
  output logic        status_update,
  output logic        init_done_apb,
  output logic        walk_busy_apb,
  output logic [8:0]  walk_set_apb,
  output logic [15:0] parity_errors_apb,
  output logic [15:0] array_errors_apb,
  output logic [20:0] active_mask_apb [10]
);

  localparam int STATUS_W = 1 + 9 + 16 + 16 + 210;

  // commit handshake
  logic commit_req_core;
  logic commit_load;
  logic commit_ack;
  logic refused_hold;
  logic mask_clk;

  ksf_sync #(.WIDTH(1)) u_commit_req_sync (
    .clk      (clk),
    .async_in (commit_req),
    .sync_out (commit_req_core)
  );

  // the staged masks are held while the request is high, so they are taken
  // once on the synchronized request and decided on a cycle later
  assign commit_load = commit_req_core & ~commit_ack & ~commit_valid;

  ksf_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    commit_mask <= staged_mask;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_ack <= 1'b0;
    end else if (commit_valid) begin
      commit_ack <= 1'b1;
    end else if (~commit_req_core) begin
      commit_ack <= 1'b0;
    end
  end

  // held with the acknowledge so that the APB side may sample it
  always_ff @(posedge clk) begin
    if (commit_valid) refused_hold <= commit_refused;
  end

  ksf_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk      (apb_clk),
    .async_in (commit_ack),
    .sync_out (commit_ack_apb)
  );

  assign commit_refused_apb = refused_hold;

  ksf_sync #(.WIDTH(1)) u_apb_rst_sync (
    .clk      (clk),
    .async_in (apb_rst),
    .sync_out (mask_clear)
  );

  // a single level, so it crosses alone and without the handshake delay
  ksf_sync #(.WIDTH(1)) u_init_done_sync (
    .clk      (apb_clk),
    .async_in (init_done),
    .sync_out (init_done_apb)
  );

  // status handshake
  logic [STATUS_W-1:0] status_core;
  logic [STATUS_W-1:0] status_hold;
  logic [STATUS_W-1:0] status_copy;
  logic                status_req;
  logic                status_req_apb;
  logic                status_ack;
  logic                status_ack_core;
  logic                capture;
  logic                copy;
  logic                hold_clk;
  logic                copy_clk;

  always_comb begin
    status_core[0] = walk_busy;
    status_core[9:1] = walk_set;
    status_core[25:10] = parity_errors;
    status_core[41:26] = array_errors;
    for (int i = 0; i < 10; i++) status_core[42 + 21*i +: 21] = active_mask[i];
  end

  assign capture = ~status_req & ~status_ack_core & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_req <= 1'b0;
    end else if (capture) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  ksf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= status_core;
  end

  ksf_sync #(.WIDTH(1)) u_status_req_sync (
    .clk      (apb_clk),
    .async_in (status_req),
    .sync_out (status_req_apb)
  );

  ksf_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  assign copy = status_req_apb & ~status_ack;
  assign status_update = copy;

  // the copy keeps running through an APB reset alone, so that STATUS is current when it ends
  logic core_rst_apb;
  logic status_clear;

  ksf_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk      (apb_clk),
    .async_in (core_rst),
    .sync_out (core_rst_apb)
  );

  assign status_clear = apb_rst & core_rst_apb;

  always_ff @(posedge apb_clk) begin
    if (status_clear) begin
      status_ack <= 1'b0;
    end else if (copy) begin
      status_ack <= 1'b1;
    end else if (~status_req_apb) begin
      status_ack <= 1'b0;
    end
  end

  ksf_clock_gate u_copy_gate (
    .clk         (apb_clk),
    .enable      (copy | status_clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (status_clear) begin
      status_copy <= STATUS_W'(1) << 9;
    end else begin
      status_copy <= status_hold;
    end
  end

  always_comb begin
    walk_busy_apb = status_copy[0];
    walk_set_apb = status_copy[9:1];
    parity_errors_apb = status_copy[25:10];
    array_errors_apb = status_copy[41:26];
    for (int i = 0; i < 10; i++) active_mask_apb[i] = status_copy[42 + 21*i +: 21];
  end

endmodule
