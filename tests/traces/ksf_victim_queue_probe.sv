// deepest victim-request queue of each bank after its first reset, printed at the end of a run
module ksf_victim_queue_probe (
  input logic       clk,
  input logic       rst,
  input logic [1:0] bank_id,
  input logic [3:0] count
);
  int peak = 0;
  bit reset_seen = 0;

  // the count is random until the first reset in runs that start from a random state
  always @(posedge clk) begin
    if (rst) reset_seen = 1;
    else if (reset_seen && count > peak) peak = count;
  end

  final $display("victim queue peak bank %0d: %0d", bank_id, peak);
endmodule

bind ksf_bank ksf_victim_queue_probe u_victim_queue_probe (.clk(clk), .rst(rst), .bank_id(bank_id), .count(vic_count));
