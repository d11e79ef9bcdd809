module ksf_sram_32x46 (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
