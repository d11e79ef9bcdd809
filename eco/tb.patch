--- tb/kestrel_sf_tb.sv
+++ tb/kestrel_sf_tb.sv
@@ -2965,6 +2965,8 @@
     wait_quiet();
   endtask
 
+  `include "ksf_eco_cases.svh"
+
   initial begin : watchdog
     longint limit_ns;
     limit_ns = 300_000;
@@ -3000,6 +3002,7 @@
       "spill_hold": test_spill_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    lookup_cases();
     wait_quiet();
     if (model.open_requests() != 0) fail("requests left without a response");
 
