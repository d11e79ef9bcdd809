--- rtl/bank/ksf_bank.sv
+++ rtl/bank/ksf_bank.sv
@@ -154,6 +154,7 @@
 
   // in-flight table
   logic [FLIGHTS-1:0]      flight_valid;
+  logic [FLIGHTS-1:0]      flight_lookup;
   logic [FLIGHTS-1:0][7:0] flight_set;
   logic [FLIGHTS-1:0][2:0] flight_state;
   lane_t                   flight_lane [FLIGHTS];
@@ -211,7 +212,9 @@
 
   // set holds
   function automatic logic set_held(input logic [7:0] set, input logic [2:0] cls,
+                                    input logic lookup,
                                     input logic [FLIGHTS-1:0] valid,
+                                    input logic [FLIGHTS-1:0] lookups,
                                     input logic [FLIGHTS-1:0][7:0] sets,
                                     input logic walking, input logic [7:0] walking_set,
                                     input logic [SPILL_TAGS-1:0] spilling,
@@ -221,7 +224,7 @@
     logic spill_match;
     flight_match = 1'b0;
     for (int i = 0; i < FLIGHTS; i++) begin
-      if (valid[i] && sets[i] == set) flight_match = 1'b1;
+      if (valid[i] && sets[i] == set && !(lookup && lookups[i])) flight_match = 1'b1;
     end
     walk_match = walking && walking_set == set && cls != BANK_WALK && cls != BANK_MOVE;
     spill_match = 1'b0;
@@ -234,6 +237,9 @@
   // slot candidates
   logic [2:0] rq_class;
   logic [2:0] iq_class;
+  logic       rq_lookup;
+  logic       iq_lookup;
+  logic       slot_lookup;
   logic       new_room;
   logic       rq_ready;
   logic       iq_ready;
@@ -258,6 +264,8 @@
   assign iq_head = iq_word.lane;
   assign rq_class = rq_word.cls;
   assign iq_class = iq_word.cls;
+  assign rq_lookup = rq_class == BANK_REQUEST && rq_head.op == OP_LOOKUP;
+  assign iq_lookup = iq_class == BANK_REQUEST && iq_head.op == OP_LOOKUP;
 
   always_comb begin
     free_index = '0;
@@ -275,18 +283,18 @@
   assign new_room = !init_active && !(&flight_valid) && vic_room;
 
   assign rq_ready = new_room
-                 && !set_held(rq_head.set, rq_class, flight_valid, flight_set, walk_active,
-                              walk_set, spill_valid, spill_set)
+                 && !set_held(rq_head.set, rq_class, rq_lookup, flight_valid, flight_lookup,
+                              flight_set, walk_active, walk_set, spill_valid, spill_set)
                  && (spill_room || !rq_word.allocating)
                  && (move_out_room || rq_class != BANK_WALK);
   assign iq_ready = new_room
-                 && !set_held(iq_head.set, iq_class, flight_valid, flight_set, walk_active,
-                              walk_set, spill_valid, spill_set)
+                 && !set_held(iq_head.set, iq_class, iq_lookup, flight_valid, flight_lookup,
+                              flight_set, walk_active, walk_set, spill_valid, spill_set)
                  && (spill_room || !iq_word.allocating)
                  && (move_out_room || iq_class != BANK_WALK);
   assign mq_ready = new_room && spill_room
-                 && !set_held(mq_set, BANK_MOVE, flight_valid, flight_set, walk_active,
-                              walk_set, spill_valid, spill_set);
+                 && !set_held(mq_set, BANK_MOVE, 1'b0, flight_valid, flight_lookup,
+                              flight_set, walk_active, walk_set, spill_valid, spill_set);
 
   // priority: write-back, victim return, replay head, input head, move
   assign wb_now = cmp_valid && cmp_write_back;
@@ -295,6 +303,7 @@
   assign sel_iq = !init_active && !wb_now && !return_any && !rq_nonempty && iq_nonempty && iq_ready;
   assign sel_mq = !init_active && !wb_now && !return_any && !sel_rq && !sel_iq && mq_nonempty && mq_ready;
   assign sel_new = sel_rq || sel_iq || sel_mq;
+  assign slot_lookup = (sel_rq && rq_lookup) || (sel_iq && iq_lookup);
 
   // port errors are answered without reading the arrays
   logic sel_pass;
@@ -716,14 +725,17 @@
   logic      result_answer;
 
   repl_t     wait_repl;
+  logic [7:0] wait_set;
 
   always_comb begin
     result_lane = '0;
     wait_repl = '0;
+    wait_set = '0;
     for (int i = 0; i < FLIGHTS; i++) begin
       if (wait_head == 3'(i)) begin
         result_lane = flight_lane[i];
         wait_repl = flight_repl[i];
+        wait_set = flight_set[i];
       end
     end
   end
@@ -760,6 +772,7 @@
     logic release_entry;
     logic decision_hold;
     logic result_here;
+    logic result_forward;
     logic lane_clk;
     logic repl_clk;
 
@@ -769,6 +782,10 @@
     assign decision_hold = cmp_hold && cmp_op.flight == 3'(e);
     assign result_here = result_valid && wait_head == 3'(e);
 
+    // lookups of one set may write their replacement copies back in any order, so each victim
+    // hit is also loaded into the copies of the others, and every write carries the youngest hit
+    assign result_forward = result_answer && flight_valid[e] && flight_set[e] == wait_set;
+
     always_ff @(posedge clk) begin
       if (rst) begin
         flight_valid[e] <= 1'b0;
@@ -793,6 +810,17 @@
       if (allocate) flight_set[e] <= slot_set;
     end
 
+    // a lookup sent to the victim bank no longer counts as one
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        flight_lookup[e] <= 1'b0;
+      end else if (allocate) begin
+        flight_lookup[e] <= slot_lookup;
+      end else if (decision_hold) begin
+        flight_lookup[e] <= 1'b0;
+      end
+    end
+
     ksf_clock_gate u_lane_gate (
       .clk         (clk),
       .enable      (decision_hold),
@@ -802,7 +830,7 @@
 
     ksf_clock_gate u_repl_gate (
       .clk         (clk),
-      .enable      (decision_hold || result_here),
+      .enable      (decision_hold || result_here || result_forward),
       .test_enable (scan_en),
       .gated_clk   (repl_clk)
     );
