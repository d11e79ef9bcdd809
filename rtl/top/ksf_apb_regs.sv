module ksf_apb_regs (
  input  logic        apb_clk,
  input  logic        port_rst,
  input  logic        core_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // commit handshake
  output logic        commit_req,
  input  logic        commit_ack,
  input  logic        commit_refused,
  output logic [20:0] staged_mask [10],
  input  logic        status_update,

  // core status copy
  input  logic        init_done,
  input  logic        walk_busy,
  input  logic [8:0]  walk_set,
  input  logic [15:0] parity_errors,
  input  logic [15:0] array_errors,
  input  logic [20:0] active_mask [10]
);

  localparam logic [31:0] ID_VALUE = 32'h4B534601;

  logic        commit_busy;
  logic        refused_flag;
  logic        ack_seen;
  logic [1:0]  refresh_count;
  logic        setup;
  logic        setup_seen;
  logic        access;
  logic        write;
  logic        aligned;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_errors;
  logic        is_mask;
  logic        is_active;
  logic [3:0]  mask_index;
  logic [3:0]  active_index;
  logic        error;
  logic [31:0] read_data;

  // busy until a status copy captured after the take has arrived, so that walk_busy is already shown
  assign commit_busy = commit_req | commit_ack | (refresh_count != 2'd0);
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable & apb_pready;
  // an access whose setup phase came before a reset has no effect
  assign write = access & setup_seen & apb_pwrite & ~apb_pslverr;

  // decode
  always_comb begin
    aligned = apb_paddr[1:0] == 2'd0;
    mask_index = apb_paddr[5:2] - 4'd4;
    active_index = apb_paddr[5:2];
    is_id = aligned & (apb_paddr[11:2] == 10'h000);
    is_ctrl = aligned & (apb_paddr[11:2] == 10'h001);
    is_status = aligned & (apb_paddr[11:2] == 10'h002);
    is_errors = aligned & (apb_paddr[11:2] == 10'h003);
    is_mask = aligned & (apb_paddr[11:6] == 6'd0) & (apb_paddr[5:2] >= 4'd4) & (apb_paddr[5:2] <= 4'd13);
    is_active = aligned & (apb_paddr[11:6] == 6'd1) & (apb_paddr[5:2] <= 4'd9);

    if (apb_pwrite) begin
      error = ~(is_status | ((is_ctrl | is_mask) & ~commit_busy));
    end else begin
      error = ~(is_id | is_ctrl | is_status | is_errors | is_mask | is_active);
    end

    read_data = 32'd0;
    if (is_id) read_data = ID_VALUE;
    if (is_status) read_data = {15'd0, walk_set, 4'd0, refused_flag, commit_busy, walk_busy, init_done};
    if (is_errors) read_data = {array_errors, parity_errors};
    for (int i = 0; i < 10; i++) begin
      if (is_mask && mask_index == 4'(i)) read_data = {11'd0, staged_mask[i]};
      if (is_active && active_index == 4'(i)) read_data = {11'd0, active_mask[i]};
    end
  end

  // low from the port reset's edge until the registers leave reset, so that a
  // transfer held through the reset waits for registers that can take it
  assign apb_pready = ~port_rst & ~core_rst;

  // response registered in the setup phase
  always_ff @(posedge apb_clk) begin
    if (core_rst) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_pslverr <= error;
      apb_prdata <= (apb_pwrite | error) ? 32'd0 : read_data;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (core_rst) begin
      setup_seen <= 1'b0;
    end else if (setup) begin
      setup_seen <= 1'b1;
    end else if (access) begin
      setup_seen <= 1'b0;
    end
  end

  // writes
  always_ff @(posedge apb_clk) begin
    if (core_rst) begin
      for (int i = 0; i < 10; i++) staged_mask[i] <= 21'd0;
    end else if (write & is_mask) begin
      for (int i = 0; i < 10; i++) begin
        if (mask_index == 4'(i)) staged_mask[i] <= apb_pwdata[20:0];
      end
    end
  end

  // dropping the request first keeps the masks stable until the core can no longer take them
  always_ff @(posedge apb_clk) begin
    if (port_rst) begin
      commit_req <= 1'b0;
    end else if (write & is_ctrl & apb_pwdata[0]) begin
      commit_req <= 1'b1;
    end else if (commit_ack) begin
      commit_req <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (core_rst) begin
      refused_flag <= 1'b0;
      ack_seen <= 1'b0;
      refresh_count <= 2'd0;
    end else begin
      ack_seen <= commit_ack;
      if (commit_ack & ~ack_seen) refresh_count <= 2'd2;
      else if (status_update & (refresh_count != 2'd0)) refresh_count <= refresh_count - 2'd1;
      if (commit_ack & ~ack_seen & commit_refused) refused_flag <= 1'b1;
      else if (write & is_status & apb_pwdata[3]) refused_flag <= 1'b0;
    end
  end

endmodule
