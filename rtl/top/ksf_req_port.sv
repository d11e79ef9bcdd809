module ksf_req_port
  import ksf_pkg::*;
(
  input  logic      clk,
  input  logic      port_rst,
  input  logic      core_rst,
  input  logic      scan_en,

  input  logic      req_valid,
  input  logic [63:0] req_data,
  output logic      req_ready,

  input  logic      init_done,
  input  logic      rsp_done,

  output logic      head_valid,
  output port_req_t head,
  input  logic      head_take,
  output logic      accepted
);

  port_req_t entry [2];
  port_req_t incoming;
  logic [1:0] entry_clk;
  logic [1:0] entry_write;
  logic       write_ptr;
  logic       read_ptr;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;
  logic       take;
  logic       ready_q;

  assign accepted = req_valid & req_ready;
  assign take = head_take & head_valid;

  // port checks
  always_comb begin
    incoming.addr = req_data[30:0];
    incoming.op = req_data[33:31];
    incoming.src = req_data[36:34];
    incoming.txid = req_data[48:37];
    if (^req_data) incoming.status = STATUS_PARITY;
    else if (req_data[33]) incoming.status = STATUS_BAD_OP;
    else incoming.status = STATUS_OK;
  end

  // skid entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_write[i] = accepted & (write_ptr == i[0]);

    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    port_req_t value;

    always_ff @(posedge entry_clk[i]) begin
      value <= incoming;
    end

    assign entry[i] = value;
  end

  assign count_next = count + {1'b0, accepted} - {1'b0, take};
  assign outstanding_next = outstanding + {5'd0, accepted} - {5'd0, rsp_done};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      outstanding <= 6'd0;
    end else begin
      if (accepted) write_ptr <= ~write_ptr;
      if (take) read_ptr <= ~read_ptr;
      count <= count_next;
      outstanding <= outstanding_next;
    end
  end

  // registered ready
  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~core_rst & init_done & (count_next <= 2'd1) & (outstanding_next < 6'd32);
    end
  end

  // ready falls with the synchronized reset, two edges before the logic behind it
  assign req_ready = ready_q & ~port_rst;

  assign head_valid = count != 2'd0;
  assign head = entry[read_ptr];

endmodule
