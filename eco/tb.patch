--- tb/kestrel_sf_tb.sv
+++ tb/kestrel_sf_tb.sv
@@ -2806,6 +2806,8 @@
     wait_quiet();
   endtask
 
+  `include "ksf_eco_cases.svh"
+
   initial begin : watchdog
     longint limit_ns;
     limit_ns = 300_000;
@@ -2841,6 +2843,7 @@
       "spill_hold": test_spill_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    lookup_cases();
     wait_quiet();
     if (model.open_requests() != 0) fail("requests left without a response");
     $display("%0d cycles, accepted %0d, back-invalidations %0d, way checks %0d, most eviction placements %0d", cycle,
