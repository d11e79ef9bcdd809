module ksf_bank_move_out
  import ksf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [7:0]            push,
  input  logic [7:0][MOVE_OUT_W-1:0] push_data,
  input  logic                  ready,
  output logic                  valid,
  output logic [MOVE_OUT_W-1:0] head,
  output logic                  room,
  output logic                  nonempty
);

  localparam int DEPTH = 10;

  logic [3:0] write_ptr;
  logic [3:0] read_next;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] push_count;
  logic [7:0][3:0] rank;
  logic [DEPTH-1:0][3:0] offset;
  logic [MOVE_OUT_W-1:0] entry [DEPTH];
  logic [MOVE_OUT_W-1:0] first_push;
  logic pop;

  function automatic logic [3:0] wrap_add(input logic [3:0] ptr, input logic [3:0] step);
    logic [4:0] sum;
    sum = 5'(ptr) + 5'(step);
    return (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  // each mover takes the next slot after the movers below it
  always_comb begin
    push_count = '0;
    first_push = '0;
    for (int i = 7; i >= 0; i--) begin
      if (push[i]) first_push = push_data[i];
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = push_count;
      push_count = push_count + 4'(push[i]);
    end
  end

  // distance of each entry from the write pointer, formed from registers only
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      offset[e] = (4'(e) >= write_ptr) ? 4'(e) - write_ptr : 4'(e) + 4'(DEPTH) - write_ptr;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [7:0] hit;
    logic [MOVE_OUT_W-1:0] data;
    logic entry_clk;
    always_comb begin
      data = '0;
      for (int i = 0; i < 8; i++) begin
        hit[i] = push[i] && rank[i] == offset[e];
        if (hit[i]) data = data | push_data[i];
      end
    end
    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    logic [MOVE_OUT_W-1:0] stored;
    always_ff @(posedge entry_clk) begin
      stored <= data;
    end
    assign entry[e] = stored;
  end

  assign pop = valid && ready;
  assign count_next = count + push_count - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_next <= 4'd1;
      count <= '0;
      valid <= 1'b0;
      room <= 1'b1;
    end else begin
      write_ptr <= wrap_add(write_ptr, push_count);
      if (pop) begin
        read_next <= wrap_add(read_next, 4'd1);
      end
      count <= count_next;
      valid <= count_next != '0;
      room <= count_next <= 4'(DEPTH - 8);
    end
  end

  assign nonempty = valid;

  // head copy drives the port
  logic [MOVE_OUT_W-1:0] entry_after_head;
  always_comb begin
    entry_after_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_next == 4'(i)) entry_after_head = entry[i];
    end
  end

  logic head_load;
  logic head_clk;
  assign head_load = pop ? (count > 4'd1 || push_count != '0) : (!valid && push_count != '0);

  ksf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && count > 4'd1) ? entry_after_head : first_push;
  end

endmodule
