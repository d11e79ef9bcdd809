module ksf_bank_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               nonempty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_next;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] entry_after_head;
  logic             head_load;
  logic [COUNT_W-1:0] count_next;


  function automatic logic [PTR_W-1:0] wrap_inc(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // storage entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end
    assign entry[i] = data;
  end

  // push and pop arrive late, so every result is formed for each case first
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;
  logic               nonempty_next;
  logic               full_next;
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_next = (push == pop) ? count : (push ? count_up : count_down);
  assign nonempty_next = push || count > COUNT_W'(1) || (count == COUNT_W'(1) && !pop);
  assign full_next = (push && !pop) ? count_up == COUNT_W'(DEPTH) : (full && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_next <= PTR_W'(1 % DEPTH);
      count <= '0;
      nonempty <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) write_ptr <= wrap_inc(write_ptr);
      if (pop) read_next <= wrap_inc(read_next);
      count <= count_next;
      nonempty <= nonempty_next;
      full <= full_next;
    end
  end

  // head copy, so that the head is a flop output
  always_comb begin
    entry_after_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_next == PTR_W'(i)) entry_after_head = entry[i];
    end
  end

  assign head_load = pop ? (count > COUNT_W'(1) || push) : (!nonempty && push);

  logic head_clk;
  ksf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && count > COUNT_W'(1)) ? entry_after_head : push_data;
  end

endmodule
