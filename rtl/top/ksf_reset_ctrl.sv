module ksf_reset_ctrl (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic port_rst,
  output logic core_rst
);

  logic sync_rst;
  logic stage1;
  logic stage2;

  ksf_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (~reset_n),
    .sync_out (sync_rst)
  );

  always_ff @(posedge clk) begin
    stage1 <= sync_rst;
    stage2 <= stage1;
  end

  // test mode passes the pin straight through so that resets are controllable.
  // the pin enters only through this kept gate, because a mux with a consensus
  // term keeps a path from the pin that case analysis on scan_mode can't cut.
  (* keep *) logic pin_rst;

  assign pin_rst = scan_mode & ~reset_n;
  assign port_rst = pin_rst | (~scan_mode & sync_rst);
  assign core_rst = pin_rst | (~scan_mode & stage2);

endmodule
