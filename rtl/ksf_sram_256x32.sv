module ksf_sram_256x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          test_enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata
);

  // the macro draws its clock energy on every edge, enabled or not, so the
  // clock stops while the macro is idle
  logic ram_clk;

  ksf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
