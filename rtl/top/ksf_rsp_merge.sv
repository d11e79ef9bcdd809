module ksf_rsp_merge
  import ksf_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_rst,
  input  logic                  core_rst,
  input  logic                  scan_en,

  input  logic [3:0]            bank_rsp_valid,
  input  logic [BANK_RSP_W-1:0] bank_rsp_data [4],

  output logic [1:0]            rsp_valid,
  output logic [47:0]           rsp_data [2],
  input  logic [1:0]            rsp_ready,
  output logic [1:0]            rsp_done,

  output logic [15:0]           array_errors
);

  localparam int SLOTS = 32;

  bank_rsp_t bank_rsp [4];

  always_comb begin
    for (int j = 0; j < 4; j++) bank_rsp[j] = bank_rsp_data[j];
  end

  assign rsp_done = rsp_valid & rsp_ready;

  for (genvar p = 0; p < 2; p++) begin : g_port
    bank_rsp_t  slot [SLOTS];
    bank_rsp_t  lane [4];
    logic [3:0] arrive;
    logic [1:0] rank [4];
    logic [2:0] arrive_count;
    logic [4:0] tail;
    logic [4:0] head;
    logic [5:0] count;
    logic       send;
    /* verilator lint_off UNUSEDSIGNAL */
    bank_rsp_t  head_rsp;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [46:0] word;
    logic        valid_q;

    // pack arrivals into consecutive slots from the tail
    always_comb begin
      arrive_count = 3'd0;
      for (int j = 0; j < 4; j++) begin
        arrive[j] = bank_rsp_valid[j] & (bank_rsp[j].port == p[0]);
        rank[j] = arrive_count[1:0];
        arrive_count = arrive_count + {2'd0, arrive[j]};
      end
      for (int m = 0; m < 4; m++) begin
        lane[m] = bank_rsp[0];
        for (int j = 3; j >= 0; j--) begin
          if (arrive[j] && tail[1:0] + rank[j] == 2'(m)) lane[m] = bank_rsp[j];
        end
      end
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic [4:0] offset;
      logic       write;
      logic       slot_clk;

      assign offset = 5'(i) - tail;
      assign write = {1'b0, offset} < {3'd0, arrive_count};

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      bank_rsp_t value;

      always_ff @(posedge slot_clk) begin
        value <= lane[i % 4];
      end

      assign slot[i] = value;
    end

    // an empty buffer passes the oldest arrival straight to the output register
    assign head_rsp = (count == 6'd0) ? lane[head[1:0]] : slot[head];
    assign send = ((count != 6'd0) | (arrive_count != 3'd0)) & (~rsp_valid[p] | rsp_ready[p]);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        tail <= 5'd0;
        head <= 5'd0;
        count <= 6'd0;
      end else begin
        tail <= tail + {2'd0, arrive_count};
        if (send) head <= head + 5'd1;
        count <= count + {3'd0, arrive_count} - {5'd0, send};
      end
    end

    // response word, with the line fields cleared on a failed request
    always_comb begin
      word = '0;
      word[11:0] = head_rsp.txid;
      word[25:24] = head_rsp.status;
      word[28:26] = head_rsp.src;
      if (head_rsp.status == STATUS_OK) begin
        word[19:12] = head_rsp.presence;
        word[21:20] = head_rsp.state;
        word[22] = head_rsp.hit;
        word[23] = head_rsp.victim;
      end
    end

    always_ff @(posedge clk) begin
      if (port_rst) begin
        valid_q <= 1'b0;
      end else if (send) begin
        valid_q <= 1'b1;
      end else if (rsp_ready[p]) begin
        valid_q <= 1'b0;
      end
    end

    assign rsp_valid[p] = valid_q & ~port_rst;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        rsp_data[p] <= 48'd0;
      end else if (send) begin
        rsp_data[p] <= {^word, word};
      end
    end
  end

  // array error count
  logic [2:0] error_count;

  always_comb begin
    error_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      if (bank_rsp_valid[j] && bank_rsp[j].status == STATUS_ARRAY_ERROR) error_count = error_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      array_errors <= 16'd0;
    end else if ({1'b0, array_errors} + {14'd0, error_count} > 17'hffff) begin
      array_errors <= 16'hffff;
    end else begin
      array_errors <= array_errors + {13'd0, error_count};
    end
  end

endmodule
