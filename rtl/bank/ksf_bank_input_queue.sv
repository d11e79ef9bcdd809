module ksf_bank_input_queue
  import ksf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane0_valid,
  input  bank_lane_t  lane0_data,
  input  logic        lane1_valid,
  input  bank_lane_t  lane1_data,
  input  logic        pop,
  output bank_lane_t  head,
  output logic        nonempty,
  output logic [4:0]  free
);

  localparam int DEPTH = 16;

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic [4:0]  count_next;
  bank_lane_t  entry [DEPTH];
  logic [3:0]  lane1_ptr;
  bank_lane_t  first_write;
  logic        any_write;
  logic        head_load;

  // lane 0 takes the first free entry, lane 1 the one after it
  assign lane1_ptr = lane0_valid ? write_ptr + 4'd1 : write_ptr;
  assign any_write = lane0_valid || lane1_valid;
  assign first_write = lane0_valid ? lane0_data : lane1_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write0;
    logic write1;
    logic entry_clk;
    assign write0 = lane0_valid && write_ptr == 4'(i);
    assign write1 = lane1_valid && lane1_ptr == 4'(i);
    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0 || write1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    bank_lane_t data;
    always_ff @(posedge entry_clk) begin
      data <= write0 ? lane0_data : lane1_data;
    end
    assign entry[i] = data;
  end

  // pop arrives late, so both counts are formed before it selects one
  logic [4:0] count_written;
  logic [4:0] free_written;
  logic [4:0] free_next;
  assign count_written = count + 5'(lane0_valid) + 5'(lane1_valid);
  assign free_written = 5'd16 - count_written;
  assign count_next = pop ? count_written - 5'd1 : count_written;
  assign free_next = pop ? free_written + 5'd1 : free_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      nonempty <= 1'b0;
      free <= 5'd16;
    end else begin
      write_ptr <= write_ptr + 4'(lane0_valid) + 4'(lane1_valid);
      if (pop) read_ptr <= read_ptr + 4'd1;
      count <= count_next;
      nonempty <= pop ? count_written > 5'd1 : count_written != 5'd0;
      free <= free_next;
    end
  end

  // head copy
  bank_lane_t entry_after_head;
  logic  head_clk;
  assign entry_after_head = entry[read_ptr + 4'd1];
  assign head_load = pop ? (count > 5'd1 || any_write) : (!nonempty && any_write);

  ksf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && count > 5'd1) ? entry_after_head : first_write;
  end

endmodule
