`timescale 1ns/1ps
module x_check_tb;
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = 0;

  logic req0_ready, req1_ready, rsp0_valid, rsp1_valid, bi_valid, bi_link_up;
  logic apb_pready, apb_pslverr;
  logic [47:0] rsp0_data, rsp1_data;
  logic [55:0] bi_data;
  logic [31:0] apb_prdata;
  logic [40:0] scan_out;

  kestrel_sf dut (
    .clk(clk), .rst_n(rst_n),
    .req0_valid(1'b0), .req0_ready(req0_ready), .req0_data(64'd0),
    .req1_valid(1'b0), .req1_ready(req1_ready), .req1_data(64'd0),
    .rsp0_valid(rsp0_valid), .rsp0_ready(1'b1), .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid), .rsp1_ready(1'b1), .rsp1_data(rsp1_data),
    .bi_valid(bi_valid), .bi_data(bi_data), .bi_credit(1'b0), .bi_link_up(bi_link_up),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr), .apb_pwdata(32'd0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(41'd0), .scan_out(scan_out)
  );

  always #0.625 clk = !clk;
  initial begin
    #2.3;
    forever #5.0 apb_clk = !apb_clk;
  end

  // checks start once each reset has reached its port flops
  bit core_checked = 0;
  bit apb_port_checked = 0;
  bit apb_checked = 0;
  int core_samples = 0;
  int apb_samples = 0;

  always @(negedge clk) if (core_checked) begin
    core_samples++;
    if ($isunknown({req0_ready, req1_ready, rsp0_valid, rsp1_valid, bi_valid, bi_link_up}))
      $error("unknown core control at %0t: req_ready %b%b rsp_valid %b%b bi_valid %b bi_link_up %b",
             $time, req0_ready, req1_ready, rsp0_valid, rsp1_valid, bi_valid, bi_link_up);
  end

  // pready comes from the synchronizer, pslverr from the domain reset two edges later
  always @(negedge apb_clk) if (apb_port_checked) begin
    apb_samples++;
    if ($isunknown({apb_pready, apb_checked ? apb_pslverr : 1'b0}))
      $error("unknown apb control at %0t: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
  end

  task automatic core_reset(int cycles);
    rst_n = 0;
    repeat (3) @(posedge clk);
    core_checked = 1;
    repeat (cycles - 3) @(posedge clk);
    #0.2 rst_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    apb_rst_n = 0;
    fork
      begin
        repeat (3) @(posedge apb_clk);
        apb_port_checked = 1;
        repeat (2) @(posedge apb_clk);
        apb_checked = 1;
      end
      begin
        repeat (cycles) @(posedge apb_clk);
        #1 apb_rst_n = 1;
      end
    join
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    #1 apb_psel = 1;
    apb_paddr = address;
    @(posedge apb_clk);
    #1 apb_penable = 1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    #1 apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    // both resets together from an unknown start, at their minimum length
    #3;
    fork
      core_reset(16);
      apb_reset(4);
    join
    repeat (300) @(posedge clk);
    apb_read(12'h000);

    // core reset alone
    core_reset(16);
    repeat (300) @(posedge clk);

    // apb reset alone
    apb_reset(4);
    apb_read(12'h004);
    repeat (20) @(posedge apb_clk);

    if (core_samples < 500 || apb_samples < 20) $error("too few samples: %0d core, %0d apb", core_samples, apb_samples);
    $display("X CHECK PASS: %0d core and %0d apb samples", core_samples, apb_samples);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end
endmodule
