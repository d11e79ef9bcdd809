module ksf_issue_probe #(
  parameter int FLIGHTS = 5
) (
  input logic                     clk,
  input logic [1:0]               bank_id,
  input logic                     init_active,
  input logic                     sel_rq,
  input logic                     sel_iq,
  input logic                     sel_mq,
  input logic [2:0]               free_index,
  input logic [2:0]               rq_class,
  input logic [2:0]               iq_class,
  input logic [50:0]              rq_head,
  input logic [50:0]              iq_head,
  input logic [FLIGHTS-1:0]       flight_valid,
  input logic [FLIGHTS-1:0][7:0]  flight_set
);

  localparam logic [2:0] REQUEST = 3'd0;
  localparam logic [2:0] MOVE = 3'd4;

  int log_file = 0;
  bit opened = 0;
  longint unsigned cycle = 0;

  // class, op and tag of the request that each in-flight entry was issued for
  logic [2:0]  entry_class [FLIGHTS];
  logic [2:0]  entry_op [FLIGHTS];
  logic [20:0] entry_tag [FLIGHTS];

  // lane word: status 50:49, txid 48:37, src 36:34, op 33:31, set 30:23, tag 22:2, port 1, kind 0
  task automatic note(string queue, logic [50:0] head);
    int same = 0;
    int others = 0;
    int line = 0;
    for (int i = 0; i < FLIGHTS; i++) begin
      if (flight_valid[i] && flight_set[i] == head[30:23]) begin
        same++;
        if (entry_class[i] != REQUEST || entry_op[i] != 3'd0) others++;
        if (entry_tag[i] == head[22:2]) line++;
      end
    end
    $fwrite(log_file, "%0d %0d %s %0d %03h %0d %02h %0d %0d %0d\n", cycle, bank_id, queue, head[1], head[48:37],
            head[33:31], head[30:23], same, others, line);
    $fflush(log_file);
  endtask

  // one log for each bank beside the port trace's hash file: every request that issues, with the
  // count of in-flight entries of its set, of those that are no LOOKUP and of those on its line
  always @(posedge clk) begin
    string path;
    if (!opened && $value$plusargs("trace_hashes=%s", path))
      log_file = $fopen($sformatf("%s.issues%0d", path, bank_id), "w");
    opened = 1;
    if (log_file != 0 && !init_active) begin
      if (sel_rq && rq_class == REQUEST) note("replay", rq_head);
      if (sel_iq && iq_class == REQUEST) note("input", iq_head);
    end
    if (sel_rq || sel_iq || sel_mq) begin
      entry_class[free_index] = sel_mq ? MOVE : sel_rq ? rq_class : iq_class;
      entry_op[free_index] = sel_rq ? rq_head[33:31] : iq_head[33:31];
      entry_tag[free_index] = sel_rq ? rq_head[22:2] : iq_head[22:2];
    end
    cycle++;
  end

  final if (log_file != 0) $fclose(log_file);
endmodule

bind ksf_bank ksf_issue_probe u_issue_probe (.*);
