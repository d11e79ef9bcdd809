module ksf_bi_queue
  import ksf_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // evictions and resolved spills from the victim banks
  input  logic [1:0]  evict_valid,
  input  biq_word_t   evict_word [2],
  input  logic [1:0]  done_valid,
  input  logic [1:0]  done_bank [2],
  input  logic [2:0]  done_tag [2],
  output logic        spill_room,

  // link
  input  logic        bi_credit,
  output logic        bi_valid,
  output logic [55:0] bi_data,
  output logic        bi_link_up,
  output logic        leave,

  // spill resolution to the banks
  output logic [3:0]  spill_done_valid,
  output logic [2:0]  spill_done_tag [4]
);

  localparam int STAGE_DEPTH = 4;
  localparam int QUEUE_DEPTH = 32;
  localparam int TABLE_DEPTH = 36;

  // each victim bank can have two spills in its pipeline and issue one more
  localparam int SPILL_RESERVE = 6;

  // staging
  biq_word_t  stage [STAGE_DEPTH];
  logic [1:0] stage_write_ptr;
  logic [1:0] stage_read_ptr;
  logic [2:0] stage_count;
  logic       stage_pop;
  logic [1:0] push_count;
  biq_word_t  first_word;

  assign push_count = {1'b0, evict_valid[0]} + {1'b0, evict_valid[1]};
  assign first_word = evict_valid[0] ? evict_word[0] : evict_word[1];

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = (push_count != 2'd0) & (stage_write_ptr == 2'(i));
    assign write_second = (push_count == 2'd2) & (stage_write_ptr + 2'd1 == 2'(i));

    ksf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    biq_word_t word;

    always_ff @(posedge entry_clk) begin
      word <= write_first ? first_word : evict_word[1];
    end

    assign stage[i] = word;
  end

  // queue memory
  logic [4:0]  queue_write_ptr;
  logic [4:0]  queue_read_ptr;
  logic [5:0]  queue_count;
  logic        queue_read;
  logic [45:0] queue_rdata;
  biq_word_t   head_word;
  logic        read_pending;

  assign stage_pop = (stage_count != 3'd0) & (queue_count != 6'(QUEUE_DEPTH));

  ksf_sram_32x46 u_queue (
    .clk   (clk),
    .read  (queue_read),
    .raddr (queue_read_ptr),
    .rdata (queue_rdata),
    .write (stage_pop),
    .waddr (queue_write_ptr),
    .wdata (stage[stage_read_ptr])
  );

  assign head_word = queue_rdata;

  // credits
  logic       credit_in;
  logic       link_up_seen;
  logic [5:0] credits;
  logic [1:0] up_count;
  logic [3:0] seq;
  logic       link_up_q;
  logic       valid_q;

  always_ff @(posedge clk) begin
    credit_in <= bi_credit;
    link_up_seen <= bi_link_up;
  end

  assign queue_read = (queue_count != 6'd0) & (credits != 6'd0) & bi_link_up;

  always_ff @(posedge clk) begin
    if (core_rst | ~bi_link_up) begin
      credits <= 6'd0;
    end else if (credit_in & link_up_seen & ~queue_read) begin
      if (credits != 6'd32) credits <= credits + 6'd1;
    end else if (~(credit_in & link_up_seen) & queue_read) begin
      credits <= credits - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      up_count <= 2'd0;
    end else if (up_count != 2'd3) begin
      up_count <= up_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= ~core_rst & (up_count == 2'd3);
    end
  end

  assign bi_link_up = link_up_q & ~port_rst;

  // pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_write_ptr <= 2'd0;
      stage_read_ptr <= 2'd0;
      stage_count <= 3'd0;
      queue_write_ptr <= 5'd0;
      queue_read_ptr <= 5'd0;
      queue_count <= 6'd0;
      read_pending <= 1'b0;
      seq <= 4'd0;
    end else begin
      stage_write_ptr <= stage_write_ptr + push_count;
      if (stage_pop) stage_read_ptr <= stage_read_ptr + 2'd1;
      stage_count <= stage_count + {1'b0, push_count} - {2'd0, stage_pop};
      if (stage_pop) queue_write_ptr <= queue_write_ptr + 5'd1;
      if (queue_read) queue_read_ptr <= queue_read_ptr + 5'd1;
      queue_count <= queue_count + {5'd0, stage_pop} - {5'd0, queue_read};
      read_pending <= queue_read;
      if (read_pending) seq <= seq + 4'd1;
    end
  end

  // the sector table holds every word from staging until it leaves
  logic [6:0] occupancy;

  assign occupancy = {4'd0, stage_count} + {1'b0, queue_count} + {6'd0, read_pending};
  assign spill_room = occupancy <= 7'(TABLE_DEPTH - SPILL_RESERVE);

  // link word
  logic [54:0] link_word;

  assign link_word = {10'd0, seq, head_word.state, head_word.presence, head_word.addr};
  assign leave = read_pending;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= read_pending;
    end
  end

  assign bi_valid = valid_q & ~port_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bi_data <= 56'd0;
    end else if (read_pending) begin
      bi_data <= {^link_word, link_word};
    end
  end

  // spill resolution, one tag per bank and cycle
  logic [7:0] pending [4];

  for (genvar b = 0; b < 4; b++) begin : g_done
    logic [7:0] arrive;
    logic [7:0] lowest;

    always_comb begin
      arrive = 8'd0;
      if (read_pending && head_word.bank == 2'(b)) arrive[head_word.spill_tag] = 1'b1;
      for (int v = 0; v < 2; v++) begin
        if (done_valid[v] && done_bank[v] == 2'(b)) arrive[done_tag[v]] = 1'b1;
      end
      lowest = pending[b] & (~pending[b] + 8'd1);
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        pending[b] <= 8'd0;
        spill_done_valid[b] <= 1'b0;
      end else begin
        pending[b] <= (pending[b] & ~lowest) | arrive;
        spill_done_valid[b] <= pending[b] != 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < 8; t++) begin
        if (lowest[t]) spill_done_tag[b] <= 3'(t);
      end
    end
  end

endmodule
