module ksf_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        req0_valid,
  input logic        req0_ready,
  input logic [63:0] req0_data,
  input logic        req1_valid,
  input logic        req1_ready,
  input logic [63:0] req1_data,
  input logic        rsp0_valid,
  input logic        rsp0_ready,
  input logic [47:0] rsp0_data,
  input logic        rsp1_valid,
  input logic        rsp1_ready,
  input logic [47:0] rsp1_data,
  input logic        bi_valid,
  input logic [55:0] bi_data,
  input logic        bi_credit,
  input logic        bi_link_up,
  input logic [40:0] scan_out,
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  localparam int CORE_PORTS = 18;
  localparam int APB_PORTS = 9;
  localparam longint unsigned PRIME = 64'h100000001b3;
  localparam longint unsigned START = 64'hcbf29ce484222325;

  int window = 4096;
  int hashes = 0;
  int full = 0;
  longint unsigned core_cycle = 0;
  longint unsigned apb_cycle = 0;
  longint unsigned core_hash [CORE_PORTS];
  longint unsigned apb_hash [APB_PORTS];
  logic [63:0] core_value [CORE_PORTS];
  logic [63:0] apb_value [APB_PORTS];

  function automatic longint unsigned mix(longint unsigned hash, logic [63:0] value);
    hash = (hash ^ longint'(value[31:0])) * PRIME;
    return (hash ^ longint'(value[63:32])) * PRIME;
  endfunction

  function automatic string fold(longint unsigned hash);
    return $sformatf("%08h", hash[63:32] ^ hash[31:0]);
  endfunction

  initial begin
    string path;
    void'($value$plusargs("trace_window=%d", window));
    if ($value$plusargs("trace_hashes=%s", path)) hashes = $fopen(path, "w");
    if ($value$plusargs("trace_full=%s", path)) full = $fopen(path, "w");
    if (hashes == 0) $fatal(1, "trace: no hash file");
    $fwrite(hashes, "ports clk rst_n req0_valid req0_ready req0_data req1_valid req1_ready req1_data rsp0_valid rsp0_ready rsp0_data rsp1_valid rsp1_ready rsp1_data bi_valid bi_data bi_credit bi_link_up scan_out\n");
    $fwrite(hashes, "ports apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr\n");
    foreach (core_hash[port]) core_hash[port] = START;
    foreach (apb_hash[port]) apb_hash[port] = START;
  end

  task automatic write_core;
    string line = $sformatf("clk %0d", core_cycle - 1);
    foreach (core_hash[port]) begin
      line = {line, " ", fold(core_hash[port])};
      core_hash[port] = START;
    end
    $fwrite(hashes, "%s\n", line);
    $fflush(hashes);
  endtask

  task automatic write_apb;
    string line = $sformatf("apb_clk %0d", apb_cycle - 1);
    foreach (apb_hash[port]) begin
      line = {line, " ", fold(apb_hash[port])};
      apb_hash[port] = START;
    end
    $fwrite(hashes, "%s\n", line);
    $fflush(hashes);
  endtask

  // the bench's trace_end closes the trace, and the cycles after it are only counted
  bit closed = 0;
  longint unsigned core_beyond = 0;
  longint unsigned apb_beyond = 0;

  task automatic close_trace;
    if (core_cycle % longint'(window) != 0) write_core();
    if (apb_cycle % longint'(window) != 0) write_apb();
    $fwrite(hashes, "end clk %0d apb_clk %0d\n", core_cycle, apb_cycle);
    $fflush(hashes);
    closed = 1;
  endtask

  // values as they stand at each rising edge
  always @(posedge clk) if (closed) begin
    core_beyond++;
  end else if (kestrel_sf_tb.trace_end) begin
    close_trace();
    core_beyond++;
  end else begin
    core_value = '{64'(rst_n), 64'(req0_valid), 64'(req0_ready), req0_data, 64'(req1_valid), 64'(req1_ready), req1_data,
                   64'(rsp0_valid), 64'(rsp0_ready), 64'(rsp0_data), 64'(rsp1_valid), 64'(rsp1_ready), 64'(rsp1_data),
                   64'(bi_valid), 64'(bi_data), 64'(bi_credit), 64'(bi_link_up), 64'(scan_out)};
    foreach (core_hash[port]) core_hash[port] = mix(core_hash[port], core_value[port]);
    if (full != 0) begin
      $fwrite(full, "c %0d", core_cycle);
      foreach (core_value[port]) $fwrite(full, " %0h", core_value[port]);
      $fwrite(full, "\n");
    end
    core_cycle++;
    if (core_cycle % longint'(window) == 0) write_core();
  end

  always @(posedge apb_clk) if (closed) begin
    apb_beyond++;
  end else if (kestrel_sf_tb.trace_end) begin
    close_trace();
    apb_beyond++;
  end else begin
    apb_value = '{64'(apb_rst_n), 64'(apb_psel), 64'(apb_penable), 64'(apb_pwrite), 64'(apb_paddr), 64'(apb_pwdata),
                  64'(apb_prdata), 64'(apb_pready), 64'(apb_pslverr)};
    foreach (apb_hash[port]) apb_hash[port] = mix(apb_hash[port], apb_value[port]);
    if (full != 0) begin
      $fwrite(full, "a %0d", apb_cycle);
      foreach (apb_value[port]) $fwrite(full, " %0h", apb_value[port]);
      $fwrite(full, "\n");
    end
    apb_cycle++;
    if (apb_cycle % longint'(window) == 0) write_apb();
  end

  final begin
    if (closed) $fwrite(hashes, "beyond clk %0d apb_clk %0d\n", core_beyond, apb_beyond);
    else close_trace();
    $fclose(hashes);
    if (full != 0) $fclose(full);
  end
endmodule

bind kestrel_sf ksf_port_trace u_port_trace (.*);
